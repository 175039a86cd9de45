Held route with the router's checker between rounds
===================================================

The held route of eco-l put 309 delay cells ahead of the hold endpoints
under 12 ps and routed only their 618 nets, with every other wire held, but
sign-off's routing check found 41 corner-spacing and end-of-line markers
at those nets and its deck 13 M2.S.6 and M3.S.6 markers at the same places
(signoff-j, runs/13_held_wire_eco.rst). The detailed router had reported
none, because it does not apply those rules between its own wires and the
held special shapes. This record covers the rounds that find such markers
with the router's checker and route the nets at them again.

The checker on the finished route
---------------------------------

A probe session read the ECO database of eco-l, with every net regular
again, and ran ``drt::check_drc`` over the whole die at eight threads
(5 min 15 s, 41 GB at its peak). It reported 1,587 markers. 46 of them name
a net that the ECO routed: 38 corner-spacing markers on M2 and M3 and 4
end-of-line markers on M5, at the places of sign-off's 41, and 4 markers on
the single net ``eco_hold_net_20332645`` that sign-off did not report
(false markers at the checker's tiles' edges, which sign-off drops). The
other 1,541 lie between untouched wires and are the same in every check
below. The markers therefore show, before sign-off, which places a further
round must mend. One of the 41 pairs names a net that the ECO routed and a
net that it held, for example ``u_state.u_sta.ram_wdata[9]`` (new, with a
router patch at its M2 line end) and ``_000957_`` (held) at (116.52,
173.43) um, 18 nm apart diagonally against 20 nm.

Tries before the rule of the committed stage
--------------------------------------------

These ran on the working tree, so they have no rows in runs/runs.csv.

1. Each marker released the held net that it names, and each later round
   routed every net of the ECO afresh. Round 2 routed 655 nets and the
   checker then found 30 markers, most at new places, so the run was
   stopped.
2. Each later round routed only the nets that the last check named, both
   sides of each marker, with every other net held, the ECO's clean nets
   included. The checker found 42, 30, 18, 13 and 11 markers after rounds
   1 to 5. Each round moved the held neighbour as well, which then met
   other held nets, so the markers wandered and fell by only a quarter a
   round.
3. Rounds 6 and 7 of a probe on that state routed only the ECO's own side
   of each marker, with a blockage on the marker's box. The router left a
   short at one blockage, which the release of the held net beside it
   mended in the next round.

The committed stage (flow/eco_check.tcl and flow/eco_route.tcl) routes only
the last round's nets that a marker names, keeps them off the marker's box
by a blockage grown by 10 nm, and keeps every blockage for the later rounds.
Two gaps showed up in its first run (eco-m) and were fixed in place:

- Round 2 left five M2 end-of-line keep-out markers between line ends and
  their own blockages, which the stage took for markers between new nets
  and stopped on (FLW-0062). Such markers are now left to the checker,
  since the blockages go before the route is saved (commit e1f753e).
- The check after round 4 found three markers at exactly the boxes of the
  first check: the blockage could not move a wire end that its pin binds.
  A marker at the place of an earlier one now sends the net beside it too
  (commit 8f74e76).

Neither fix changes a decision of an earlier round: no marker of round 2 or
3 named a blockage apart from those five, and no marker of the check after
round 3 lay at the box of an earlier one. The run was therefore resumed
with the fixed scripts from the point where each fix first acts (the check
of round 3, then the check of round 4) on the saved files of its rounds,
each round in a session of its own as the stage runs them. A from-scratch
run of the final commit was not made in this session.

Rounds of eco-m
---------------

``make eco ECO_DELAY_CELLS=1`` on route-c, commits 0931b07 (rounds 1 to 3),
e1f753e (the check of round 3), 8f74e76 (rounds 4 to 8) and e811174
(rounds 9 and 10), at eight threads. The swaps and the 309 delay cells are
those of eco-l, and round 1 repeats eco-l's route exactly.

=====  ===========  ==========  =========================  ==========================
Round  Nets routed  Route time  Router's markers           Checker's markers at a
                                (more at a blockage)       net of the ECO (again)
=====  ===========  ==========  =========================  ==========================
1      618          748 s       0                          42
2      34           429 s       2 shorts (5)               not run; 2 held nets released
3      36           383 s       0 (5)                      8
4      7            167 s       0 (11)                     3 (3)
5      6            146 s       0 (16)                     3 (1)
6      3            97 s        1 (4)                      not run; 1 held net released
7      4            100 s       0 (4)                      6
8      2            129 s       1 (4)                      not run; 1 held net released
9      3            103 s       0 (3)                      1 (1)
10     2            102 s       0 (6)                      0
=====  ===========  ==========  =========================  ==========================

Each check took 266 to 371 s, and each found the same 4 markers on
``eco_hold_net_20332645`` alone and 1,541 between untouched wires (1,542
after round 2 of the stopped try). The rounds and checks took about 82
minutes together, against 12 for eco-l's single round. Round 7 shows the
cost of a long net: ``net19677``, sent in round 6 as the neighbour of a
pin-bound wire end, met six held nets on its new path, and two more rounds
took it back off them.

The stage ends with 626 nets routed again (the 618 of the delay cells and 8
neighbours), 63 blockages listed, setup +15.3 ps and hold +11.7 ps on its
own extraction, and the held-wire check passing:

.. code-block:: text

   compare_wires: 626 nets listed as changed
   compare_wires: 111793 of 111793 untouched nets keep their wires
   compare_wires: 117035 components checked, 0 moved, 309 added
   compare_wires: PASS

Sign-off of eco-m (signoff-k)
-----------------------------

``make signoff ECO_DELAY_CELLS=1`` on the flow of commit e811174, from the
ECO database of eco-m (flow to GDS and views 600 s, sign-off 1,692 s, 3,944 s
in all with the own steps): signoff 1.6d ends SIGNOFF OPEN with 26 checks
passing, and power and ir open on the refusal of the limits' 0 mW SRAM
entries, as in signoff-h. The lock check was not applicable in the work
tree, as in a fresh clone.

=============================  ==============  ==============
Figure                         signoff-h       signoff-k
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
own drop map, VDD and VSS      2.03%, 1.65%    2.03%, 1.65%
utilization                    59.3%           59.35%
=============================  ==============  ==============

The worst hold path at FF is now a scan hop from
``u_egress.seed_data[158]`` to the SI of ``u_egress.seed_data[110]``. All
17 own steps passed, the held-wire check among them. The 41 routing markers
and 13 deck markers of signoff-j are gone.

What this run does not settle: the ECO of eco-m was resumed with fixed
scripts, so its database has not yet been made by one run of the final
scripts from the start, and the default ECO stays swaps only until it has.
eco-h stays the final design, and runs/signoff.csv keeps signoff-h.
