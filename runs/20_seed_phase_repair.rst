Seed phase with a word in every cycle, and the power window's end
==================================================================

With the frequency detector of run record 19, the seed's carrier phase at
w0 + 63 was more than 21 degrees off in about 6 % of bursts at 15 dB when a
word arrives in every cycle, and some payloads were tracked a quadrant off.
The detector is now built again in three parts, and a bench run,
``seed_phase``, holds 64 such seeds and their updates. The power window of
sign-off's power and ir checks now ends with the last burst word at
``smp_in``. A rehearsal of the route on the RTL before this repair gave
the first power and drop figures on a routed database. The repaired RTL
is not laid out yet.

Cause
-----

``tests/unit/track/block_seeds.py`` runs the block model, with the solver
in the loop, through segments of sixteen back-to-back bursts at D = 256,
15 dB and no gap cycles, as the bench's ``tracking`` run does. Traces of
the failing bursts showed three faults of the detector and one of the
phase loop:

- The detector stepped by half, then a quarter, of each measure while two
  earlier steps had not yet reached the words that it measured. It
  therefore overshot by up to 30 % and then crept back with the small
  gears, and at w0 + 63 the frequency was still 1e-3 to 2e-3 rad a symbol
  off, which the phase loop follows with a lag of 20 to 30 degrees.
- The cross product of two block phasors scales with their magnitude,
  which follows the gain of M (0.85 to 1.25 at the seed), while the added
  turn of the derotation is exact. While the phase loop made its 22.5
  degree steps, the difference read as a frequency error of up to 3e-3
  rad a symbol.
- A far block (beyond 90 degrees) stepped in the direction of the sign of
  ``quad``, which near 180 degrees is noise, so the phase could stay near
  180 degrees for up to nine blocks.

Repair
------

- The detector measures against the F of the block's own words and takes
  off the steps that those words did not see, from the F slices that the
  block accumulator now keeps. It takes the whole measure for its first
  five steps, and halves the gear from there.
- The previous phasor is turned by the derotation's own turn before the
  cross product (by the lanes' sine table, on the cross and dot products),
  so the measure is small and neither the magnitude nor the sine bends it.
  The half bin that the table's centred entries turn too far goes in
  linearly.
- A far training block keeps the direction of the previous far block, and
  the training step saturates at 45 degrees a block instead of 22.5.

The first RTL of this repair did the table lookup and both products of the
turn in the capture's first cycle. Placement of it read -388.2 ps on that
path, with -139 ps on the cross product and -117 ps on the step, and the
run was stopped after the clock tree (-410.1 ps). The detector now runs in
four stages after the capture: the cross and dot products in U1, the turn
by the table on them in U2 (a carry-save product sum with its add), the
step in U3 with 217 as shift-adds, and ``f_base`` in U4 as before. A fifth
stage, tried in the model, let the phase reach 55.9 degrees at w0 + 63 in
one burst of 1,600, so it was not kept. ``tests/unit/track/synth_track.sh``
(the loop alone, SS, 941 ps) now gives a worst slack of -220 ps on the turn
against -207 ps on the lanes, which the block flow closes.

``tests/unit/track/run_unit.py`` gives 0 mismatches between RTL and model
(40 bursts at seed 7, and 150 bursts at seeds 7, 8 and 9 with the solver's
frequency error in the channel bursts). The loop's pair proof holds the new
stages equal and passes in 124 s, and its idle-phase mutant still fails.

Results
-------

``block_seeds.py --plans 200`` (3,200 bursts, 15 dB, no gaps), on the RTL
of the last commit before this work (7c4e128, seeds-a) and after it
(seeds-b):

=====================================  ========  ========
Figure                                 seeds-a   seeds-b
=====================================  ========  ========
bursts found and seeded                3,157     3,157
median at w0 + 63, degrees             8.4       2.6
95 %                                   22.0      7.4
99 %                                   31.9      9.8
worst                                  157.6     28.7
seeds over 21 degrees                  203       4
seeds at 45 degrees or more            20        0
updates over 10 degrees                14        0
updates at 45 degrees or more          4         0
=====================================  ========  ========

At 20 dB (50 plans) the worst seed is 6.9 degrees, with 2 % gap cycles 1 of
781 seeds is over 21 (24.1 degrees), and with 64-unit payloads the worst is
13.9 degrees and no update is over 10 degrees. 43 of the 3,200 bursts are
found in no window on either RTL. That lies in the search, not in the loop,
and was not looked into.

The bench passes its 15 runs and ``signoff run signoff/typhoon_acq.toml
--only lock,design,bench,coverage,mutants`` passes design, bench (16 of 16),
coverage (100 % of 1,572 lines and 777 branches) and mutants (28 of 30 and
19 of 20, the same survivors as before) on commit d20dd43 (func-a). On the
RTL before the repair ``seed_phase`` fails 3 of its 64 seeds (22.30, 21.41
and 21.04 degrees), ``tracking`` fails burst 8 at 26.56 degrees and
``delay`` its partial start at 67.33 degrees. ``make bench-case`` shows that
the 15 dB update check fails a payload turned by 90 degrees.

The starting utilization is 55.5 % of the frozen core (24,659 um2 of
synthesis with the SRAMs, place-j). The floorplan check and the layout
measurement now list it as a miss up to 56 %.

Power window
------------

The workload run prints ``FIGURE smp_out_burst_start_ns 3248.802`` and
``FIGURE smp_in_burst_end_ns 8774.354``, the first burst word at
``smp_out`` and the end of the last at ``smp_in``, and ``[power]`` in
signoff/typhoon_acq.toml takes them as from_ns and to_ns. ``make
power-span`` compares both, and its bad case, one cycle short at the end,
fails.

Rehearsal route and the first power and drop figures
----------------------------------------------------

The detailed route of the RTL of commit fb8f587 (before this repair) ran
on fourteen threads in 3,176 s (route-e). Its own extraction read setup
WNS -24.2 ps (TNS -0.23 ns) and hold WNS +5.7 ps, with 0 violations after
the last pass and no antenna fault. The ECO was stopped when this repair
began. ``signoff run ... -D final=../../rehearsal/5_route --only power,ir``
on that database, with the power window that then ended at 9256.146 ns:

.. code-block:: text

   figures: power_mw=91.642
   VDD  Worstcase IR drop: 1.14e-02 V  Percentage drop  : 1.63 %
   VSS  Worstcase IR drop: 1.22e-02 V  Percentage drop  : 1.75 %

Both checks passed every item but their pending rows (power-b and ir-b),
so the grid meets sign-off's 2.4 % at 1.0 times on that route. The rows
stay pending until the checks run on the final layout.

Layout of the repaired RTL
--------------------------

``make route`` from synthesis on commit 58145b7 gave setup WNS -45.3 ps at
placement (place-j), -82.0 ps after the tree and its repair (cts-k) and
-88.6 ps (TNS -1.15 ns) at global route with no overflow (grt-g). Hold is
+12.0 ps there. The worst paths are not the detector's. They run from the
core reset's last synchronizer stage ``rst_core_stage[1]`` through about
eight levels of the output sequencer to ``trk_start``, and from there
through the selection of the phase and frequency of the word on the input
and lane 1's 12-bit phase sum into the sine table and the lane's phase
register:

.. code-block:: text

   Startpoint: rst_core_stage[1]$_DFF_P_
   Endpoint: u_track.g_lane[1].u_lane.phase_cos[3]$_DFF_P_
                   rst_core (net)
                   trk_start (net)
                   u_track.g_lane[1].lane_phase[9] (net)
                   u_track.g_lane[1].u_lane.cosine[3] (net)
           -88.6   slack (VIOLATED)

The tree clocks the reset stage 75 ps later than the loop's gated
registers. The ECO's swaps to SLVT cannot mend this, because the path's
cells are SLVT already. Commit fdae7c3 therefore forms the lane phase of a
start (``trk_f0`` alone) and that of a running loop, and the derotation's
turn of both, and lets ``trk_start`` select after the sums rather than
ahead of them. That takes the sums off the path of ``trk_start`` and
changes no value: ``run_unit.py`` gives 0 mismatches over 60 bursts, the
pair proof passes in 151 s and the bench passes its 15 runs. The layout of
58145b7 went on as a rehearsal of the sign-off, with the ECO's swaps alone
(``ECO_DELAY_CELLS=0``), and a layout of fdae7c3 was started from
synthesis beside it.

Not done
--------

The repaired RTL has not been laid out past the runs named in runs.csv, so
no timing, power or drop figure of it is signed off, and the README's
layout figures are still those of eco-n.
