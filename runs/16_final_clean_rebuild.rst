Final design rebuilt from a clean clone at the final commit
===========================================================

The stages up to route-c had last been rebuilt from an empty build folder on
commit 9036270 (signoff-i, runs/12_final_rebuild.rst), and the final ECO
(eco-n) had run from route-c in a copy of an older build folder
(runs/15_default_held_eco.rst). This record covers the whole flow run once
from an empty build folder on the final commit (signoff-m), the power check
tried again, and twelve further draws of sign-off's deck.

Rebuild from a clean clone (signoff-m)
--------------------------------------

A fresh clone of commit 534d6e6, placed beside the project's own checkout so
that sign-off's lock check compares it, with an empty build folder, ran
``SIGNOFF_RECORD=1 make signoff`` in a bare environment (only ``PATH``,
``HOME`` set to an empty folder, ``PDK_ROOT`` and ``PYTHON_EXE``). Its flow,
constraints, RTL and scripts are those of eco-n (commit e8bbfa7) and
signoff-l (commit 5909c66); later commits change only documents, run
records and ``scripts/drc_windows.py``.

The run took 3 h 30 min to the GDS, at the pinned thread counts (four, and
eight in detailed routing and the ECO):

=============================  ========  ======================================
Stage                          Time      Outputs against the earlier run
=============================  ========  ======================================
synthesis to scan insertion    5.5 min   netlist, floorplan and scan databases
                                         equal byte for byte to those of eco-n's
                                         build folder
placement                      7.3 min   equal byte for byte
clock tree                     11.3 min  equal byte for byte (cts-h)
global route                   25.4 min  equal byte for byte (grt-e)
detailed route                 69.0 min  equal byte for byte (route-c): setup
                                         -5.1 ps, TNS -31.8 ps, hold +4.5 ps
ECO (swaps and ten rounds)     90.8 min  swap lists, every round's net and
                                         marker lists, the DEF after the
                                         rounds and the ECO database equal
                                         byte for byte to eco-n's
finish and GDS                 1.1 min   database, DEF and netlist equal byte
                                         for byte; SDC and GDS differ only in
                                         their dates
=============================  ========  ======================================

The ECO took 12 minutes longer than eco-n's 79; its first route round took
917 s against 769 s, while a deck draw (seed 21) ran beside it, and the
next draw was stopped by its memory guard once less than 4 GB was free. It
ended as eco-n did:

.. code-block:: text

   flow: after the delay cells, setup WNS 15.3 ps, hold WNS 11.7 ps
   compare_wires: 626 nets listed as changed
   compare_wires: 111793 of 111793 untouched nets keep their wires
   compare_wires: 117035 components checked, 0 moved, 309 added
   compare_wires: PASS

The GDS has the same 19,175,634 records as that of eco-n, and only the 234
date records of the library's and the structures' headers differ (counted
by a record-by-record comparison script that the project does not keep).
The views were written afresh, since the clone held none. The abstract, both netlists, the
three timing models and both mode constraints are equal byte for byte to
the views of eco-n, and the three SPEF files differ only in their date
lines.

Detailed routing took 69 minutes against 61 in signoff-i. Five deck draws
of the section below (seeds 16 to 20) ran beside the stages up to detailed
routing, and a sixth was stopped by hand when the router's memory left too
little room for it; it was drawn again later.

Sign-off of the rebuild
~~~~~~~~~~~~~~~~~~~~~~~

The views took 8 minutes and sign-off about 30 minutes at eight jobs.
signoff 1.6d ends SIGNOFF OPEN with 26 checks passing, and power and ir
open on their 'tool:' rows. The lock check ran and passed in the clone
(2 of 2 items), which signoff-i could not show, since its clone lay where
sign-off found no locked limits.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        45 of 45 items passed, 594 s
   PASS  drc          3 of 3 items passed, 1125 s
   PASS  routing      6 of 6 items passed, 1780 s
   OPEN  power        0 of 1 items passed, 619 s
   OPEN  ir           0 of 1 items passed, 619 s
   SIGNOFF OPEN typhoon_acq (not signed off): 26 passed; open: power, ir;
     not applicable: frozen, antenna, rebuilt, levels, faults, record

Of the 78 figures in sign-off's report, 77 equal those of signoff-l, among
them setup +15.284 ps at SS, hold +11.654 ps at FF, +16.058 ps at TT and
+18.707 ps at SS, clock-pin slew 57.317 ps, port skew 45.6 ps (the shift
mode's; 33.7 ps in func), 0 router markers, 51,957 stock deck markers and no
other, 97,113 synthesized and 111,092 placed cells, 55,378 timed endpoints
and 812,351 um of wire. The one that differs is the RTL simulation's run
time. ``SIGNOFF_RECORD=1`` wrote runs/signoff.csv again, equal byte for byte
to the committed file.

Own checks of the rebuild
~~~~~~~~~~~~~~~~~~~~~~~~~

All 17 own steps of ``make signoff`` passed, with the figures of signoff-l:
the held-wire check, utilization 59.35% and 2,079 of 3,611 M7 tracks free
(57.57%), clock arrivals at SS (``clk_core`` registers: mean 343.5 ps, skew
74.6 ps; port registers within -14.0 to +18.4 ps of their mean) and at FF
(mean 203.8 ps, skew 53.7 ps), the SLVT share 4.8% (5,339 cells), the own
drop map at 1.25 times the power (14.24 mV or 2.03% on VDD, 11.52 mV or
1.65% on VSS), scan shift through 16 of 16 chains (13,057 scan flops), the
four-state reset simulation, the memory BIST of all nine SRAMs on the final
netlist, and each bad case failing as it must. The eighteenth step, the
sign-off run, counts as failed, because only SIGNOFF PASS passes it. The
whole ``make signoff`` took 4 h 35 min.

The tool rows
-------------

``signoff run signoff/typhoon_acq.toml --only power`` on the final database
of eco-n, before the rebuild began, stopped as before (370 s), and the
rebuild's sign-off stopped the same way in both checks:

.. code-block:: text

   OPEN  power        0 of 1 items passed, 370 s
           error run: power.macro_mw: fakeram_256x64 must be a macro of the
           layout, with a power above zero

So power and ir stay open on their 'tool:' rows, and the own drop map
stands in.

Further deck draws
------------------

``signoff run signoff/typhoon_acq.toml --only drc --seed N -j 4`` ran with
further seeds on the GDS of eco-m, whose records the GDS of eco-n and of
this rebuild repeat but for their dates, in the same build folder as the
draws of runs/15_default_held_eco.rst. ``scripts/drc_windows.py`` counts the
windows over the default draw and every seed from 2 on.

=========  =======  ==========================  ===========  ==============
Draw       Time     Stock markers (rules)       New windows  Windows so far
=========  =======  ==========================  ===========  ==============
seed 16    955 s    54,750 (17)                 3            367
seed 17    974 s    51,925 (18)                 5            372
seed 18    932 s    54,549 (18)                 1            373
seed 19    948 s    54,020 (18)                 6            379
seed 20    1,040 s  51,503 (17)                 2            381
seed 21    1,056 s  53,428 (18)                 3            384
seed 22    1,048 s  54,125 (17)                 2            386
seed 23    972 s    51,712 (17)                 3            389
seed 24    827 s    51,617 (17)                 3            392
seed 26    1,047 s  53,827 (17)                 0            392
seed 27    988 s    51,085 (18)                 0            392
seed 28    854 s    51,220 (16)                 2            394
=========  =======  ==========================  ===========  ==============

Every draw passed (3 of 3 items), with no marker of a class beyond stock
blocks. Seeds 26 to 28 ran beside seeds 22 to 24, two draws at a time once
the rebuild's sign-off had ended. A draw with seed 25 was stopped by hand
before its end, for the time left, and is not counted. The draws of seeds
21 and 22, stopped for memory beside the rebuild, were drawn again to the
end. With the default draw and seeds 2 to 24 and 26 to 28 the deck has
now run on 394 of the 480 windows (82.1%). The last six draws added 10
windows between them, so the draws were stopped there, and the other 86
windows were not checked:

.. code-block:: text

   drc_windows: 394 of 480 windows checked (82.1%)
   drc_windows: 9 macros; of 86 unchecked windows, 73 lie at least half
     over a macro (of 135 on the die), 0 partly, and 13 over none, 13 of
     those along the die's edges
