Checked held route as the default ECO
=====================================

Run eco-m reached hold +11.7 ps at FF with every untouched wire kept, and
its sign-off (signoff-k) passed routing and DRC, but rounds 4 to 10 of that
ECO had run on scripts fixed during the run (runs/14_checked_held_route.rst).
This record covers one run of the final scripts from the start, the change
of the default that it allowed, and the sign-off and release of the new
final design.

A run of the final scripts (eco-n)
----------------------------------

``make eco ECO_DELAY_CELLS=1`` on commit e8bbfa7, from a copy of the build
folder of eco-m with every ECO output, the final database and the ECO and
finish stamps removed, so that the stage started from route-c. It took 79
minutes at eight threads.

=====  =============  =============  ==========================  ==========================
Round  Route, eco-m   Route, eco-n   Router's markers            Checker's markers at a
                                     (more at a blockage)        net of the ECO (again)
=====  =============  =============  ==========================  ==========================
1      748 s          769 s          0                           42
2      429 s          305 s          2 (5)                       not run
3      383 s          310 s          0 (5)                       8
4      167 s          138 s          0 (11)                      3 (3)
5      146 s          116 s          0 (16)                      3 (1)
6      97 s           77 s           1 (4)                       not run
7      100 s          78 s           0 (4)                       6
8      129 s          104 s          1 (4)                       not run
9      103 s          74 s           0 (3)                       1 (1)
10     102 s          75 s           0 (6)                       0
=====  =============  =============  ==========================  ==========================

The marker counts of every round are those of eco-m, and so is the end of
the stage:

.. code-block:: text

   flow: after the delay cells, setup WNS 15.3 ps, hold WNS 11.7 ps
   compare_wires: 626 nets listed as changed
   compare_wires: 111793 of 111793 untouched nets keep their wires
   compare_wires: 117035 components checked, 0 moved, 309 added
   compare_wires: PASS

``5_2_eco_after.def``, ``5_2_eco_blockages.txt`` and
``5_2_eco_changed_nets.txt`` are equal byte for byte to those of eco-m, and
so are the final DEF and netlist that the finish stage wrote from them. The
GDS differs only in its header's date. Only the route times differ, by up
to 30%.

The checks after the rounds took 225 to 284 s each. So the stage gives
eco-m's layout from route-c in one run of the committed scripts, and commit
5909c66 makes the delay cells part of the default ECO
(``ECO_DELAY_CELLS=1``). The ECO's stamp already held the value 1, so the
ECO did not run again on the change of default.

Sign-off of eco-n (signoff-l)
-----------------------------

``SIGNOFF_RECORD=1 make signoff`` on commit 5909c66, in the build folder of
eco-n (3,389 s in all; the fill and GDS took 53 s, sign-off 1,792 s at eight
jobs). The finish stage wrote a database, DEF and netlist equal byte for
byte to those of eco-m, so the views stage kept the views that it had
written from that database in signoff-k. signoff 1.6d ends SIGNOFF OPEN
with 26 checks passing, lock among them, and power and ir open on the
refusal of the limits' 0 mW SRAM entries. Every figure below equals
signoff-k's.

=============================  ==============  ==============
Figure                         signoff-h       signoff-l
=============================  ==============  ==============
setup at SS                    +15.3 ps        +15.3 ps
hold at FF                     +8.0 ps         +11.7 ps
hold at TT                     +14.1 ps        +16.1 ps
hold at SS                     +16.9 ps        +18.7 ps
removal in shift, FF           +30.8 ps        +31.1 ps
clock-pin slew at TT           57.3 ps         57.3 ps
port skew, func SS             33.7 ps         33.7 ps
port skew, shift SS            45.6 ps         45.6 ps
router's markers               0               0
deck, classes beyond stock     none            none
cell area                      15,284 um2      15,302 um2
own drop map, VDD and VSS      2.03%, 1.65%    2.03%, 1.65%
utilization                    59.3%           59.35%
=============================  ==============  ==============

.. code-block:: text

   PASS  slack        45 of 45 items passed, 750 s
   PASS  drc          3 of 3 items passed, 1038 s
   PASS  routing      6 of 6 items passed, 1779 s
   SIGNOFF OPEN typhoon_acq (not signed off): 26 passed; open: power, ir;
     not applicable: frozen, antenna, rebuilt, levels, faults, record

All 17 own steps passed: the held-wire check, utilization and M7 tracks,
clock arrivals at SS and FF, the SLVT share (4.8%), the own drop map, scan
shift through all 16 chains, the four-state reset and the memory BIST on
the final netlist, and the bad case of each. runs/signoff.csv now holds the
figures of signoff-l (commit 87491b1).

Other windows of the deck
-------------------------

Sign-off's deck runs on 96 of the die's 480 windows of 10 um, drawn the
same way in every run. ``signoff run signoff/typhoon_acq.toml --only drc
--seed N -j 4`` draws other windows. It ran with seeds 2 to 15 on the GDS of
eco-m, whose DEF the GDS of eco-n repeats, while the other runs of this
record went on. ``scripts/drc_windows.py`` places each window on the grid of
24 by 20 from the centre of its via shapes in the window files that
sign-off keeps, and counts the windows over several draws. It fails on a
folder without window files or listing. The default draw of signoff-l is the
same 96 windows as that of signoff-k.

=========  =======  ==========================  ===========  ==============
Draw       Time     Stock markers (rules)       New windows  Windows so far
=========  =======  ==========================  ===========  ==============
default    1,038 s  51,957 (18)                 96           96
seed 2     962 s    51,522 (16)                 71           167
seed 3     941 s    51,850 (17)                 44           211
seed 4     924 s    55,009 (18)                 28           239
seed 5     833 s    53,043 (17)                 33           272
seed 6     790 s    52,065 (17)                 23           295
seed 7     972 s    51,770 (18)                 19           314
seed 8     987 s    53,703 (17)                 13           327
seed 9     942 s    53,332 (17)                 8            335
seed 10    941 s    52,556 (17)                 7            342
seed 11    989 s    51,280 (17)                 6            348
seed 12    905 s    54,481 (18)                 6            354
seed 13    951 s    53,044 (18)                 6            360
seed 14    934 s    54,925 (18)                 2            362
seed 15    979 s    51,752 (17)                 2            364
=========  =======  ==========================  ===========  ==============

Every draw passed (3 of 3 items), with no marker of a class beyond stock
blocks. The fifteen draws cover 364 of the 480 windows (75.8%). The new
windows per draw fell from 71 to 2, well below the 96 x 116/480 = 23 that
uniform draws would still find, so the draw favours some windows. Of the
116 windows that no draw reached, 94 lie at least half over an SRAM (of 135
such windows on the die) and 22 hold no SRAM, 18 of them along the die's
edges (``--def`` with the final DEF and ``--lef`` with the SRAMs' LEFs
gives that split). The further draws were stopped there, and those 116
windows were not checked.

.. code-block:: text

   drc_windows: 364 of 480 windows checked (75.8%)
   drc_windows: 9 macros; of 116 unchecked windows, 94 lie at least half
     over a macro (of 135 on the die), 0 partly, and 22 over none, 18 of
     those along the die's edges

The tool rows
-------------

``signoff run signoff/typhoon_acq.toml --only power`` on the final database
of eco-h, at the start of this work, stopped as before (317 s):

.. code-block:: text

   OPEN  power        0 of 1 items passed, 317 s
           error run: power.macro_mw: fakeram_256x64 must be a macro of the
           layout, with a power above zero

So power and ir stay open on their 'tool:' rows, and the own drop map
stands in.

Release 1.4
-----------

``signoff run signoff/typhoon_acq.toml --release -j 8`` on commit 87491b1,
which holds the figures of signoff-l in runs/signoff.csv, in the same build
folder, beside the own steps of signoff-l (about 26 minutes). It ends
SIGNOFF FAIL with 27 checks passing, lock and record among them (the record
matches runs/signoff.csv in all 15 items), and only power and ir failing,
on the same refusal, since a release accepts no open item.

.. code-block:: text

   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF FAIL typhoon_acq (not signed off): 27 passed; failed: power, ir;
     not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.4 therefore carries the views of eco-n and goes out not signed
off, as releases 1.0 to 1.3 did.
