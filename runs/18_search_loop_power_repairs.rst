Search after a missed window, loop frequency tracking and the power window
==========================================================================

Three defects were mended in the RTL, the model and sign-off's
configuration. No layout of the repaired RTL was built: on this machine the
flow from synthesis to sign-off takes about eight hours (run record 17), so
the layout figures of the README remain those of eco-n.

Search after a missed window
----------------------------

The input sequencer found a miss in S_SEARCH on the word that closed the
window, then went through S_IDLE, S_BASE, S_END and S_ARM before it tested
a word for the next descriptor. A window that opened less than five cycles
after a missed one therefore lost its first words. With A's window missed
and B's window directly behind it, a burst whose last sync word was sampled
0 to 4 edges into B's window was not found.

The sequencer now works out the queue head's window while it searches, so
on a miss it switches to the head in the same cycle and tests the closing
word against the new window. The model follows cycle for cycle. The change
costs 473 cells in the unit's synthesis (1,506 to 1,979, slack +139.1 ps
at SS). The new bench run ``missed_window`` puts the burst 0 to 7, 31 and
63 edges into the window behind a silent one. On the old RTL it fails
(5 hits and 15 misses read back against 10 and 10), and on the new RTL it
passes. The unit bench's new chain fails with 618 errors on the old RTL and
passes 71,925 checks on the new. The sequencer's pair proof (``ctl_pair``)
needed invariants for the staging registers before it closed again.

Loop frequency tracking
-----------------------

The loop moved its integrator only under lock (phase error under about 7
degrees), and the phase loop alone follows a frequency error dF with a lag
of 48 dF / K. For seed errors above about 1.2e-3 rad a symbol the lag kept
the loop out of lock, so the error stayed for the whole burst. The solver's
frequency word is off by 9.3e-3 rad a symbol rms at 15 dB with two
estimator lanes, so this was the common case.

The loop now has a frequency detector. It compares each block's phasor
with the previous block's, adds back the turn of its own derotation over
the four words between them, and moves ``f_base`` by that error, with a
step of 1/2 at the first block and down to 1/64 from block 64 on. In
training the phase step is doubled and the steps still on their way to the
block are taken off it, and the integrator now moves whenever the block is
not far. ``f_base`` is written three cycles after the capture, inside the
bound of 8 (Loop arithmetic, sections Training step and Frequency
detector). The unit check ``run_unit.py`` holds the RTL to the model with 0
mismatches and fails on one-unit changes of the step and of the detector's
scale.

``converge.py`` now draws each seed's frequency error with the solver's
rms, and it can start the loop late (``--first-word``). Over 480 bursts
(``--payload 300 --seed 1`` to ``12``), against the same draw of seed
errors on the loop before the repair:

=======================================  ==============  ==============
Figure                                   Before          After
=======================================  ==============  ==============
phase at w0 + 63 over 21 degrees         337 of 480      1 of 480
median phase at w0 + 63                  40.7 degrees    3.3 degrees
worst phase at w0 + 63                   179.3 degrees   25.2 degrees
payload phase over 10 degrees            429 of 480      1 of 480
=======================================  ==============  ==============

Three versions of the detector were modelled before this one. One scaled
the turn by the seed frequency instead of the present F, one rotated the
previous phasor by the turn before the product, and one moved ``f_base``
toward an absolute estimate. All three did worse on the same bursts (5 to
32 of 480 over 21 degrees, depending on the gear limits). Each extra cycle between the capture and
``f_base`` let the next blocks see the old F and count the same error
again. The gear limits (2, 7, 16, 32, 64) were chosen among four candidates
on the same bursts and on the two sweeps over the start error. A
normalization of the product by the phasors' power, modelled with a
128-entry table, cured the partial starts without frequency error but not
the two bench misses below, so it was left out.

The bench's ``tracking`` run passes its 8 long bursts at 25 dB (every
update within 10 degrees and 1e-4 rad a symbol after 1,024 words), and 15
of its 16 seeds at 15 dB. Burst 8 ends training 26.6 degrees off, with its
frequency still 1.85e-3 rad a symbol off. The ``delay`` run's partial start
(loop from w0 + 21) ends 67.3 degrees off against the case's 60, where the
old loop stayed inside. The product reads the sine of the turn times the
phasors' power, so while the phase loop pulls in with large steps the
detector sees a share of those steps as frequency, and a late start leaves
too few blocks to take it out again. Both misses stay in the bench and are
listed in signoff/pending.

The first version of the detector worked on 12-bit phasors and a 20-bit
turn. In CI's flow through placement (run ci-s) it grew the die by one
grid step on each side, because the floorplan sized the core from each
synthesis, and setup at placement fell to -137.7 ps (``detect_cross``,
``fll_step``, ``predict_raw``, ``f_base``, and the older paths around
them). The detector now works on 8-bit phasors and a 12-bit turn, and the
scale of the turn is registered beside the product. In the unit's
synthesis (``synth_track.sh``) the loop takes 4,316 um2 against 3,881 before
the repair (33,581 cells against 30,202), and its worst slack before
placement is -207.4 ps, the same path as before the repair
(``u_lane.rot``). The floorplan now keeps the core of the outline fixed at
RTL freeze (231.12 x 192.24 um) instead of sizing it again.

Power window and the specification's limits
-------------------------------------------

The power check averaged the whole workload run from 0 ns, including
power-up, BIST and register reads. The workload now prints the two ends of
its steady traffic (``FIGURE steady_from_ns`` and ``steady_to_ns``), which
are the ends of its throughput window, and ``[power]`` sets from_ns =
3248.802 and to_ns = 9256.146. ``make power-span`` fails when the two
disagree and fails on ``tests/cases/power_span_bad.toml``. The limits file
is the specification's again, without the two 0 mW SRAM entries. The drop
map is now drawn from sign-off's own ir solution at 1.25 times, and the
project's own solver is retired.

On the clock-tree database of cts-i (the old RTL, figures equal to cts-h)
both checks stop before a figure (runs power-a and ir-a):

.. code-block:: text

   OPEN  power  0 of 1 items passed, 245 s
   error run: extraction found no routed net

Note that the window includes the last D cycles of output after the input
has stopped. The window over which both sides carry traffic would end at
8774.354 ns.

Not run
-------

- No layout of the repaired RTL: synthesis, placement, routing, the ECO,
  the views and the whole sign-off run. Sign-off's power and ir checks
  have therefore not run on a routed database with the new limits.
- Gate-level simulation of the new RTL, and sign-off's coverage and mutant
  checks, which cannot run while bench runs fail.
- The timing of the repaired RTL beyond placement (CI's flow stops there).
