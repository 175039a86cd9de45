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
rms. Over 480 bursts (``--payload 300 --seed 1`` to ``12``), against the same
draw of seed errors on the loop before the repair:

=======================================  ==============  ==============
Figure                                   Before          After
=======================================  ==============  ==============
phase at w0 + 63 over 21 degrees         most bursts     1 of 480
worst phase at w0 + 63                   near 180        25.2 degrees
payload phase over 10 degrees            most bursts     1 of 480
=======================================  ==============  ==============

The figures after the repair are those of the committed model (gear limits
2, 7, 16, 32, 64). The gear limits were chosen among four candidates on
the same 480 bursts and the two sweeps over the start error. Bursts without
gaps are the hardest case, because the loop's delay is then longest in
words. The bench's ``tracking`` run passes its 8 long bursts at 25 dB
(every update within 10 degrees and 1e-4 rad a symbol after 1,024 words),
and 15 of its 16 seeds at 15 dB. Burst 8 ends training 27.1 degrees off,
with its frequency still 1.9e-3 rad a symbol off. The ``delay`` run's
partial start (loop from w0 + 21) ends 66.8 degrees off against the case's
60, where the old loop stayed inside. Both stay in the bench as misses and
are listed in signoff/pending.

The loop grows in synthesis: the unit's synthesis (``synth_track.sh``)
gives 34,994 cells against 30,202, and its slack before placement is
-323.7 ps against -207.4 ps. The new worst paths are the detector's
product and step (``detect_cross``, ``fll_step``), ``f_base`` and the
training step into ``phase_step``. The training prediction was split into
two registers after the first synthesis, which moved it off the top of the
list. Whether the flow closes these paths is not known until the next
layout.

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
- The timing of the new loop paths beyond the unit's synthesis.
