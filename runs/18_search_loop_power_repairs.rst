Search after a missed window, loop frequency tracking and the power window
==========================================================================

Two of three defects were mended in the RTL, the model and sign-off's
configuration: the search after a missed window and the window of the
power and drop checks. The third, the loop's frequency tracking, has a
repair that works in the model but does not fit the frozen core, so it is
kept as a patch (18_loop_frequency_detector.patch) and the RTL still has
the defect. The patch was applied to the RTL in run record 19 and removed
from the tree. No layout of the RTL was built beyond CI's placement: on this
machine the flow from synthesis to sign-off takes about eight hours (run
record 17), so the layout figures of the README remain those of eco-n.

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

Loop frequency tracking (not in the RTL)
----------------------------------------

The loop moves its integrator only under lock (phase error under about 7
degrees), and the phase loop alone follows a frequency error dF with a lag
of 48 dF / K. For seed errors above about 1.2e-3 rad a symbol the lag keeps
the loop out of lock, so the error stays for the whole burst. The solver's
frequency word is off by 9.3e-3 rad a symbol rms at 15 dB with two
estimator lanes, so this is the common case.

The patch adds a frequency detector. It compares each block's phasor with
the previous block's, adds back the turn of the loop's own derotation over
the four words between them, and moves ``f_base`` by that error, with a
step of 1/2 at the first block and down to 1/64 from block 64 on. In
training the phase step is doubled and the steps still on their way to the
block are taken off it, and the integrator moves whenever the block is not
far. ``f_base`` is written three cycles after the capture, inside the bound
of 8. The patch carries the RTL, the bit-exact model, the loop's pair proof,
the mutant table's line for the loop and the Loop arithmetic sections
(Training step, Frequency detector, Phase pull-in). It applies with ``git
apply`` to the tree in which it was committed, after which the cases must
be generated again (``tests/cases/gen_cases.py``). With it, ``run_unit.py`` holds the RTL to the model with 0
mismatches and fails on one-unit changes of the step and of the detector's
scale, and ``track_pair`` passes in 74 s.

``converge.py`` now draws each seed's frequency error with the solver's
rms, and it can start the loop late (``--first-word``). Over 480 bursts
(``--payload 300 --seed 1`` to ``12``):

=======================================  ==============  ==============
Figure                                   RTL             With the patch
=======================================  ==============  ==============
phase at w0 + 63 over 21 degrees         337 of 480      1 of 480
median phase at w0 + 63                  40.7 degrees    3.4 degrees
worst phase at w0 + 63                   179.3 degrees   25.2 degrees
payload phase over 10 degrees            429 of 480      1 of 480
=======================================  ==============  ==============

With the patch the bench passes 12 of its 14 runs. ``tracking`` keeps one
seed at 26.6 degrees (limit 21), and the ``delay`` case's partial start
from w0 + 21 ends 67.3 degrees off against its limit of 60, which the RTL
meets. The detector's product reads the sine of the turn times the
phasors' power, so while the phase loop pulls in with large steps part of
those steps reads as frequency, and a late start leaves too few blocks to
take it out. Three other forms of the detector were modelled and did worse
on the same bursts (5 to 32 of 480 over 21 degrees). A normalization of the
product by the phasors' power mended the partial starts without frequency
error but not the two bench misses.

The patch does not fit the floorplan. Its first form, on 12-bit phasors,
grew the die by one grid step each way in CI's flow (run ci-s), because
the floorplan sized the core again from each synthesis, and setup at
placement fell from -35.7 to -137.7 ps. The floorplan now keeps the core of
the outline fixed at RTL freeze, and the detector works on 8-bit phasors.
The unit's synthesis then gives the loop 4,316 um2 against 3,881 and the
same worst slack as before (-207.4 ps, ``u_lane.rot``), but the whole
design synthesizes to 24,249 um2 with the SRAMs, 54.6 % of the frozen
core against 53 % planned, and setup at placement is -141.8 ps (run ci-t):

.. code-block:: text

   flow: cells 13364 um2, macros 10885 um2, core 231.12 x 192.24 um, die 235.44 x 196.56 um, utilization 54.6%
   check: FAIL  starting utilization 54.6% of the synthesized 24249 um2
   flow: setup WNS -141.8 ps, TNS -24463.9 ps

The RTL without the patch synthesizes to 23,540 um2 (53.0 %). Landing the
detector needs about 256 um2 less of it, or a new plan for the outline.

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

CI of the landed tree
---------------------

``.ci/run`` in a fresh clone of the landed tree (run ci-u) passed 11 of 11
steps in 998 s. The sign-off function group ends PARTIAL with bench,
coverage and mutants open on their pending rows, the 47 mutant proofs pass
and their 15 bad cases fail, and the flow through placement keeps the
frozen outline at a starting utilization of 53.6 %:

.. code-block:: text

   flow: cells 12932 um2, macros 10885 um2, core 231.12 x 192.24 um, die 235.44 x 196.56 um, utilization 53.6%
   flow: setup WNS -21.9 ps, TNS -108.3 ps
   ci: 11 passed, 0 failed in 998 s

Not run
-------

- No layout of the repaired RTL beyond CI's placement: clock tree,
  routing, the ECO, the views and the whole sign-off run. Sign-off's power and ir checks
  have therefore not run on a routed database with the new limits.
- Gate-level simulation of the new RTL, and sign-off's coverage and mutant
  checks, which cannot run while bench runs fail.
- The loop's repair in the RTL (see above).
