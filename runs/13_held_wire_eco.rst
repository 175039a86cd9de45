ECO with delay cells and held wires
===================================

The flavour swaps of eco-h leave hold at +8.0 ps at FF, exactly at their
aim, and the worst endpoints are scan hops from one flop's QN straight to
the next SI, which no swap can slow (run eco-i). Only a delay cell on the SI
net widens that margin, and every earlier ECO that added cells either routed
the whole design again (eco-g: the new wires cost more than the cells
gained, and a clock pin went over 60 ps) or could not finish a route that
resumed from the routed wires (eco-f). This record covers an ECO that routes
only the new cells' nets and holds every other wire exactly as it was.

How the held route works
------------------------

The detailed router rips up regular nets near any new wire, but it never
touches a special net, whose shapes it treats as fixed. So for the route
every net except the new ones is made special: its wire is detached
unchanged, a copy of its shapes is made into special wiring, and its guides
are set aside. The router then routes only the new nets. Afterwards the
special copies are removed and every held net gets its own wire and guides
back. ``scripts/compare_wires.py`` then compares the DEF before and after
the ECO net by net.

Tries before the stage was committed (eco-j, eco-k)
---------------------------------------------------

A one-off session on the database of eco-h, whose script was not kept,
placed an ``HB1xp67`` ahead of each of the 296 endpoints under 12 ps of
hold (eco-j). The first attempt stopped in the router's guide processing
(DRT-0229, then DRT-0218), because the router reads the guides of special
nets too, and the held nets still had the route's guides. With the guides
set aside, 111,812 nets were held (1,992,496 shapes, 33 s), global routing
of the new nets took 2 s, and the router went from 429 markers after its
first pass (4 min 49 s) to 4 M2 shorts after five passes. It stayed at 4 to
its 64th pass (24.6 min in all) and then crashed as it wrote its access
points:

.. code-block:: text

   2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
   3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)

The swaps leave their cells without stored pin access beside the access
points that the route stored, and the writer fails on that mix. Clearing
the stored pin access of every cell before the route lets the router
compute all of it afresh.

The first tries of ``make eco ECO_DELAY_CELLS=1`` (eco-k) ran on the
working tree before the stage was committed, so they have no row in
runs/runs.csv. The first two ended round 1 with the same 4 shorts and
released the three held nets that the markers named, but a second router
call in the same session stopped with DRT-0218 on exactly those nets. The
router keeps its copy of the design between calls in one session and never
sees a net turn from special to regular. Each round therefore runs in a
session of its own (``flow/eco_route.tcl``). The next try reached 0 markers
in its second round, but setup fell to -116.8 ps:

.. code-block:: text

   1   15.1  360.6  209.4 1270.9 ^ eco_hold_10632564/Y (HB1xp67_ASAP7_75t_R)
             276.6   31.7 1302.6 ^ u_dly.u_mem[1].u_ram/wd_in[114] (fakeram_256x128)

The delay cell of an SRAM pin had been placed at the SRAM's origin, up to
60 um from the pin, and drove the long wire in 209 ps at SS. The cells are
now placed beside the endpoint pin. The held-wire check of that try also
failed on both supply nets, because the new cells' supply pins were not yet
connected and the DEF then lists every pin of the supply nets. The stage now
connects them, and the check compares the supply nets' wiring, not their
pin lists.

The committed stage (eco-l)
---------------------------

``make eco ECO_DELAY_CELLS=1`` on commit ba6bb70 (31 min at eight threads).
The swaps are those of eco-h (483), so setup stays at +15.3 ps, and 309
endpoints under the 12 ps delay margin get a cell. None was left out for
lack of setup slack. Placement with every other cell locked moved no cell.

============================  ==============================================
Step                          Result
============================  ==============================================
nets routed again             618 (309 split nets and 309 new ones)
nets held                     111,799, in 30 s
router, round 1               456 markers after the first pass, 0 after
                              the sixth; 11 min 49 s, 26.5 GB peak
rounds                        1 (no held net released)
antenna faults                0
held-wire check               111,801 untouched nets keep their wires,
                              117,035 placed cells unmoved, 309 added: PASS
============================  ==============================================

On the stage's own extraction:

=============================  ==========  ==========
Database                       Setup (ps)  Hold (ps)
=============================  ==========  ==========
eco-h (swaps only)             +15.3       +8.0
eco-l (swaps and 309 cells)    +15.3       +11.7
=============================  ==========  ==========

The worst hold path is now the scan hop from ``u_egress.seed_data[158]`` to
``u_egress.seed_data[110]``, which was above 12 ps before the ECO and got no
cell. The next ones sit at 12.0 ps.

The pins of the held nets keep no stored access points after the route,
since the router writes them only for the nets that it routes. Only a later
detailed route would read them, and it computes them again.

Sign-off of the held route (signoff-j)
--------------------------------------

``SIGNOFF_RECORD=1 make signoff`` on commit 24a1572, with the build folder
of eco-l (finish, GDS and views 10 min, sign-off 37 min at eight jobs).
Sign-off ends SIGNOFF FAIL with 24 checks passing. Beside power and ir,
which stop on the limits' SRAM entries as before, two checks fail:

- routing: 17 Corner_Spacing markers on M2 and 20 on M3, and 4 end-of-line
  markers on M5 between ``clknet_leaf_55_clk_io`` and ``net24577``, a net
  that the ECO routed again;
- drc: 5 M2.S.6 and 8 M3.S.6 markers (corner-to-corner spacing of 20 nm) in
  the 96 of 480 windows that the deck sampled, all within 5.3 um of a new
  delay cell.

Each of the 41 routing markers names a net that the ECO routed, and each
deck marker lies within 5.3 um of a new delay cell.
The first M2.S.6 marker (98.770 to 98.785 um, 89.260 to 89.282 um), for
example, lies between the corner of a new VIA23 on ``eco_hold_net_332445``
and the end of the held M2 wire of ``_051556_``, whose corners stand 13 nm
apart in each direction there. The detailed router reported no marker in the held route,
so it apparently does not apply the corner-spacing and end-of-line rules
between its own wires and the held shapes, which it takes as fixed special
wiring, while the check of the finished design, with every net regular
again, does. The route of eco-h has no such
marker in either check (signoff-h).

Timing and the rest pass on this layout:

=============================  ==============  ==============
Figure                         signoff-h       signoff-j
=============================  ==============  ==============
setup at SS                    +15.3 ps        +15.3 ps
hold at FF                     +8.0 ps         +11.7 ps
hold at TT                     +14.1 ps        +16.1 ps
hold at SS                     +16.9 ps        +18.7 ps
clock-pin slew at TT           57.3 ps         57.3 ps
port skew, func SS             33.7 ps         33.7 ps
port skew, shift SS            45.6 ps         45.6 ps
utilization                    59.3%           59.35%
=============================  ==============  ==============

The port skew is unchanged. Sign-off's port_skew_ns figure is the largest over
both modes, and in both runs it is the shift mode's 45.6 ps at SS
(u_state.host_rdata[37], limit 500 ps in that mode); the func mode's figure
at SS is 33.7 ps in both (limit 47 ps). An earlier version of this record
set the first against the second and read it as a rise.

The swaps-only ECO therefore stays the default (``ECO_DELAY_CELLS=0``) and
eco-h stays the final design. With that default, ``make eco`` on the
committed flow reproduced the ECO database of eco-h exactly (its DEF equal
apart from the header), with the held-wire check passing on 0 changed nets.

Rounds that run the router's own check on the finished route and route the
nets at its markers again are recorded in runs/14_checked_held_route.rst
(run eco-m).
