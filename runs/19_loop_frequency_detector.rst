Loop frequency detector in the RTL
==================================

The tracking loop's frequency detector and its predicted training step,
kept as a patch in run record 18 because they did not fit the core fixed at
RTL freeze, are now in the RTL, the bit-exact model, the loop's pair proof
and the Loop arithmetic sections. The loop therefore removes a seed
frequency error of the size that the solver delivers. The price is a
starting utilization of 54.6 % against the target of 53 %, which the
floorplan check now reports as a listed miss. No layout of the repaired RTL
was built beyond CI's placement (run ci-v).

Why the detector went in at 54.6 %
----------------------------------

The outline and its core are fixed at RTL freeze (235.44 x 196.56 um die,
231.12 x 192.24 um core), and the design started at 53.0 % there. The
detector adds about 430 um2 to the loop, which gives 54.6 %. Three ways to
keep 53 +- 1 % were looked at, and none holds:

- Synthesis with prefix adders of the smaller kind. The flow maps every
  adder as Kogge-Stone. Synthesized with the detector in the RTL, the
  design gives 24,028 um2 with the SRAMs as it is mapped today, 23,919 um2
  with Kogge-Stone in the loop only, and 23,796 um2 with no Kogge-Stone at
  all (``flow/synth.tcl`` edited in a scratch copy, synthesis only). The
  floorplan counts about 220 um2 more than synthesis does (24,249 against
  24,028), so even the last is about 54.1 % of the frozen core, still above
  the band, and it gives up the fast adders on the critical paths of the
  loop. The flow is unchanged.
- A smaller detector. Its flops alone (the turn pipeline, the previous
  phasor, the prediction and the step) come to about 270, and its
  products and the 32-bit add to ``f_base`` make up the rest. A saving of
  about 256 um2 would need a different detector, with its own model, proof
  and convergence runs, which run record 18 found worse in three forms.
- A larger core inside the same die. The margin between core and die is
  2.16 um, which is 8 rows and 45 M4 tracks, so that macros flush with a
  core edge keep their M4 pins on the track grid. The next step down is no
  margin at all on a side, which moves pins, straps and the bump feed
  points of the grid and needs a new floorplan review. It was not done.

The detector is the mend that the loop needs, and the outline may not
grow, so the utilization target is missed and written down as such.
``scripts/check_floorplan.tcl`` reports

.. code-block:: text

   check: MISS  starting utilization 54.6% of the synthesized 24249 um2, target 53 +- 1% (listed miss)
   check: 0 failures, 1 listed misses

on the placed database of run ci-t, and it fails when the starting
utilization is above 55 %. Its bad case now also records a synthesized
area of 60 % of the core and fails on it (5 failures, 0 listed misses).
``make measure-layout`` holds the floorplan stage to 53 +- 1 % as well and
lists no miss, so on the next layout it will fail there until the same
listing is made in it.

What was run
------------

- ``tests/unit/track/run_unit.py --jobs 4``: 40 bursts, 11,628 cycles,
  6,337 matrix changes, 0 mismatches between RTL and model.
- ``tests/cases/gen_cases.py``: the cases are generated again with the
  model of the detector. They equal those of run ci-t byte for byte. The
  generator prints two misses of the model against the specification:
  ``tracking`` (one seed 26.56 degrees off at w0 + 63, limit 21) and
  ``delay`` (the partial start of burst 4, 67.33 degrees, limit 60). The
  delay case is therefore no longer strict, like the tracking case, so the
  generator writes it and the bench fails there.
- ``converge.py`` in the rows of the Loop convergence table of the
  verification document, and ``converge.py --payload 300 --bursts 40
  --seed N`` for N = 1 to 12 (see below).
- The mutant table's line for ``track_idle_phase`` moved from 601 to 790,
  where the detector put the ``f12`` statement. In run ci-t the stale line
  made the proofs' bad cases fail.

Convergence over 480 bursts
---------------------------

``converge.py --payload 300 --bursts 40 --seed N`` for N = 1 to 12 draws
each seed's frequency error with the solver's 9.3e-3 rad a symbol rms:

=======================================  ==============  ==============
Figure                                   Before          Now
=======================================  ==============  ==============
phase at w0 + 63 over 21 degrees         337 of 480      1 of 480
median phase at w0 + 63                  40.7 degrees    3.4 degrees
95 % and 99 % of the phase at w0 + 63    not recorded    11.2, 14.2
worst phase at w0 + 63                   179.3 degrees   25.2 degrees
payload phase over 10 degrees            429 of 480      1 of 480
=======================================  ==============  ==============

The column Before is that of run record 18. The burst at 25.2 degrees
(seed 11, burst 34) has a seed 28.9e-3 rad a symbol off and starts 176.4
degrees off; the payload miss (seed 8, burst 12) reaches 10.14 degrees.
The worst rotation at w0 + 63 is 5.89 degrees against 11. The sweeps of
the Loop convergence table each miss one burst of 72.

CI of the tree
--------------

``.ci/run`` in a fresh clone of commit fb8f587 (run ci-v) passed 11 of 11
steps in 1284 s. Sign-off's function group ends PARTIAL with bench (14 of
16 items), coverage and mutants open on their pending rows, the 47 mutant
proofs pass in 620 s and their bad cases fail, and the flow through
placement gives:

.. code-block:: text

   flow: cells 13364 um2, macros 10885 um2, core 231.12 x 192.24 um, die 235.44 x 196.56 um, utilization 54.6%
   flow: setup WNS -141.8 ps, TNS -24463.9 ps
   check: MISS  starting utilization 54.6% of the synthesized 24249 um2, target 53 +- 1% (listed miss)
   check: 0 failures, 1 listed misses
   ci: 11 passed, 0 failed in 1284 s

The placement figures equal those of run ci-t. The worst path runs from
the lane outputs of the loop to the word sums (``u_track.word_kappa_im``),
logic that the detector does not touch. It was at -21.9 ps in run ci-u
without the detector. The report keeps the five worst paths of clk_core,
all on the word sums, so the slack of the detector's own paths was not read.
The clock tree and the routing ECO have closed larger placement misses
before (run record 17), but that is not yet shown for this RTL.

Not run
-------

- No layout of the repaired RTL beyond CI's placement, so no clock tree,
  route, ECO, views or sign-off, and no power or drop figure.
- Gate-level simulation of the repaired RTL, and sign-off's coverage and
  mutant checks, which cannot run while the tracking and delay cases fail.
- No further form of the detector; the two bench misses stay on their
  pending rows.
