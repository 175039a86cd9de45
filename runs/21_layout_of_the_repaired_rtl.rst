Layout and sign-off of the repaired RTL
=======================================

The repairs of run records 18 to 20 (the search after a missed window, the
loop's frequency tracking, the seed's carrier phase with a word in every
cycle and the power window) are laid out here for the first time, from
synthesis of commit fdae7c3 to GDS, views and the whole sign-off. The
layout of the RTL before the last timing fix (58145b7) went through the
same steps first as a rehearsal.

Rehearsal on 58145b7 (route-f, eco-o, signoff-n)
------------------------------------------------

The detailed route of grt-g took 3,276 s on fourteen threads with 0
violations and read setup WNS -85.2 ps (route-f). ``make eco
ECO_DELAY_CELLS=0`` swapped 952 cells to SLVT and 128 one flavour slower,
which left setup at -85.2 ps on the start path that no swap can mend and
hold at +6.4 ps (eco-o). ``signoff run`` on its fill, GDS and views
(signoff-n, 2,445 s at eight jobs) ended SIGNOFF FAIL with 24 checks
passing. It failed slack (-85.2 ps, ``rst_core_stage[1]`` to
``u_track.g_lane[1].u_lane.phase_cos[4]``, 15 endpoints), routing (one
Corner_Spacing marker on M3), record (figures that runs/signoff.csv did
not yet hold), and power and ir only on their pending rows:

.. code-block:: text

   power  total  94 mW on the run test=workload, mode func, corner TT
   ir     drop/VDD  1.9866 % (at most 2.4), 13.9 mV at clkbuf_3_4__f_clk_corr
   ir     drop/VSS  1.6907 % (at most 2.4), 11.8 mV at wire31228

So the grid met sign-off's 2.4 % at 1.0 times with the power window on
the workload's traffic on both sides, and the pending rows were taken out
for the final layout.

Layout of fdae7c3 (place-k to route-g)
--------------------------------------

``make route`` from synthesis in a second build folder, at the pinned
thread counts:

========  ==========================  ===================================
Run       Setup WNS (hold WNS)        Note
========  ==========================  ===================================
place-k   -33.9 ps                    TNS -3.18 ns; 55.5 % at the
                                      floorplan stage, 104,207 cells
cts-l     -13.2 ps (+9.7 ps)          -174.3 ps and -73.1 ps before the
                                      tree's repair
grt-h     -0.0 ps (+12.0 ps)          no overflow, 27.75 % of the
                                      resources; -45.6 ps before repair
route-g   -20.9 ps (+2.9 ps)          3,242 s, 0 violations, no antenna
                                      fault
========  ==========================  ===================================

Taking ``trk_start`` off the sums moved the worst path from the start path
(-88.6 ps at grt-g) to the data paths of the differential stage and the
loop, whose cells were still RVT and LVT, so the ECO's swaps could reach
them.

Two slew misses on route-g
--------------------------

The ECO as committed at fdae7c3 (eco-p) found two misses that its swaps
could not mend, and was stopped in the second round of its held route:

- The leaf ``clkbuf_leaf_81_clk_track`` drives 30 registers of lanes 0
  and 1 over 16 um. Its farthest pin read 62.9 ps at TT as BUFx8 LVT and
  60.6 ps as BUFx8 SLVT, over the 60 ps limit. On the same wires BUFx10
  SLVT gives 57.3 ps, BUFx12f 54.9 ps and BUFx16f 53.2 ps.
- A BUFx10 (``place30531``) drives 102 loads of one select of the delay
  line's capture over 88 um of M2 to M4. Its 37 far loads read up to
  354 ps at SS against Liberty's 320 ps, with 120 ps at the driver. As
  SLVT it still left 35 over and as BUFx24 SLVT 28: the wire, not the
  driver, makes the slew. Those paths keep 315 ps of setup slack.

``flow/eco_clock.tcl`` now makes a clock buffer that is already SLVT and
still leaves a pin over 57 ps the first larger SLVT size that brings every
clock pin of its net under 57 ps. ``flow/eco.tcl`` lists the loads over
their slew limit, each with room for a buffer in its setup slack, and
``flow/eco_apply.tcl`` puts a BUFx6f SLVT at the centre of each group,
places the resized cell again, and hands the nets of both to the held
route (commit 7051cf5).

ECO of route-g (eco-q)
----------------------

``make eco`` on route-g with those scripts, 79 minutes:

.. code-block:: text

   flow: ... its driver clkbuf_leaf_81_clk_track becomes BUFx12f_ASAP7_75t_SL, 54.9 ps
   flow: routed, before the ECO, setup WNS -23.3 ps, TNS -165.7 ps, hold WNS 0.0 ps, TNS 0.0 ps
   flow: 37 pins over their slew limit
   flow: round 1 of Vt swaps, 836 cells to SLVT, setup WNS 3.5 ps, TNS 0.0 ps, hold WNS 0.1 ps
   flow: round 1 of hold swaps, 46 cells one flavour slower, setup WNS 3.5 ps, TNS 0.0 ps, hold WNS -0.7 ps
   flow: 328 hold endpoints for delay cells listed in build/typhoon_acq/5_route_hold_cells.txt
   flow: 37 loads of net30515 over their slew limit go onto a buffer of their own
   flow: 883 swaps applied to 5_route, 1 of them to another width
   flow: 328 delay cells, 1 slew buffers and 1 resized cells placed
   flow: after the delay cells, setup WNS 3.8 ps, hold WNS 5.6 ps
   compare_wires: 121601 of 121601 untouched nets keep their wires
   compare_wires: 126852 components checked, 0 moved, 329 added
   compare_wires: PASS

The larger leaf clocks lane 1's phase registers earlier, which took hold
at their scan hops to -0.7 ps before the delay cells; those hops are among
the 328 endpoints that got one. The second round of Vt swaps found no LVT
or RVT cell left on a path within 15 ps of its setup, so setup ends at
+3.8 ps on the stage's own extraction, short of the ECO's 15 ps aim.

=====  ======  ================  ===================================
Round  Route   Router's markers  Checker's markers at a net of the
               (at a blockage)   ECO (again)
=====  ======  ================  ===================================
1      849 s   4 (0)             not run
2      697 s   0 (0)             70 (0)
3      426 s   5 (3)             not run
4      389 s   0 (1)             6 (0)
5      91 s    0 (3)             1 (1)
6      47 s    0 (6)             0
=====  ======  ================  ===================================

Each check took 272 to 313 s and also listed 9 markers on one ECO net
alone and 1,306 between untouched nets, the same in every round.

Sign-off of eco-q (signoff-o)
-----------------------------

``SIGNOFF_RECORD=1 make signoff`` on eco-q (commit 79999c6) ended SIGNOFF
FAIL with 27 checks passing, slack the only failure:

.. code-block:: text

   FAIL  slack  44 of 45 items passed
         fail setup/func/SS: -0.008077 ns (at least 0), dsc_data[5] to
         u_burst_in.u_dsc.port_data[5]$_DFF_P_/D; 1 of 28204 endpoints miss

Power (94.82 mW), ir (1.68 % on VDD, 2.07 % on VSS at 1.0 times),
routing, drc, electrical and clocks (worst clock pin 57.3 ps at TT)
passed on it, and so did the project's own checks that ran before the
layout changed under them (below).

The failing path runs from the input port through two HB4xp67 RVT that the
hold repair had put there, with 77 to 87 ps of hold slack at SS on the stage's own
extraction. The ECO had read
it at +3.5 ps after its swaps. Both the ECO's timing and the timing at its
end read the SDC before the routed parasitics, and the port budgets of the
SDC count from the mean clock arrival at the registers at the time they
are read, so they took the placement's clock estimates. A session on
eco-q's database that read the SPEF first gave -8.4 ps, the one that read
the SDC first +3.5 ps. The ECO's swaps also left delay cells alone.

Commit 0b8efac reads the constraints after the extraction in
``flow/eco.tcl`` and ``flow/eco_check.tcl``, and lets a delay cell on a
setup path go faster where its output keeps the hold margin. The edit was
made while signoff-o's own bad cases still ran, and the reset bad case,
which needs the final database, ran the ECO again on the edited scripts
(eco-r) before it failed its bad netlist as it must.

ECO with the constraints after the extraction (eco-r)
-----------------------------------------------------

.. code-block:: text

   flow: routed, before the ECO, setup WNS -23.3 ps, TNS -205.1 ps, hold WNS 0.0 ps, TNS 0.0 ps
   flow: round 1 of Vt swaps, 875 cells to SLVT, setup WNS 15.9 ps, TNS 0.0 ps, hold WNS 0.1 ps
   flow: round 1 of hold swaps, 46 cells one flavour slower, setup WNS 15.9 ps, TNS 0.0 ps, hold WNS -0.7 ps
   flow: 329 hold endpoints for delay cells listed in build/typhoon_acq/5_route_hold_cells.txt
   flow: 329 delay cells, 1 slew buffers and 1 resized cells placed
   flow: after the delay cells, setup WNS 10.1 ps, hold WNS 5.6 ps
   compare_wires: 121600 of 121600 untouched nets keep their wires
   compare_wires: 126852 components checked, 0 moved, 330 added
   compare_wires: PASS

The held route took six rounds again (753, 662, 421, 293, 95 and 45 s),
with 68, 6, 1 and 0 checker markers at ECO nets after rounds 2, 4, 5 and 6.

Sign-off of eco-r (signoff-p)
-----------------------------

``SIGNOFF_RECORD=1 make signoff`` on commit 0b8efac, with the pending list
emptied (fill, GDS and views 593 s, ``signoff run`` at eight jobs 2,262 s):

.. code-block:: text

   SIGNOFF PASS typhoon_acq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=94.822 period_ns=0.941 setup_slack_ns=0.010117 hold_slack_ns=0.005587 ...

==============================  =====================  =====================
Figure                          signoff-o (eco-q)      signoff-p (eco-r)
==============================  =====================  =====================
Setup at SS                     -8.1 ps (dsc_data[5])  +10.1 ps (loop, lane 1)
Hold, worst corner (FF)         +5.6 ps                +5.6 ps
Clock-pin slew at TT            57.3 ps                57.3 ps
Power at TT                     94.82 mW               94.82 mW
Static drop, VDD and VSS        1.68 and 2.07 %        1.68 and 2.07 %
Routing markers                 0                      0
==============================  =====================  =====================

The project's own checks in the same run: ``make measure-layout`` gives
62.0 % of the core in the final layout and 1,940 of 3,611 M7 tracks free
(53.7 %, none of the 43 bands used); ``make measure-clocks`` keeps every
port register within 22.4 ps of its interface's mean at SS and 16.4 ps at
FF; ``make counts`` gives 6.2 % SLVT (7,549 of 120,930 cells); ``make
ir-picture`` reads 2.09 % on VDD and 2.58 % on VSS at 1.25 times the
workload's power, under the specification's 3 %.
Scan shift (16 of 16 chains, 13,632 flops), the four-state reset
simulation, the memory BIST on the final netlist and the held-wire check
pass, and every bad case fails as it must (``make signoff``: 20 of 20 steps
in 4,325 s).

Not checked
-----------

The further DRC draws with other seeds that covered 394 of the 480 windows
of the earlier layout were not repeated, so the deck ran on the 96 windows
of sign-off's own draw. Setup at SS (+10.1 ps) and hold at FF (+5.6 ps)
end short of the ECO's aims of 15 and 8 ps.
