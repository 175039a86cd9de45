Typhoon-ACQ verification
========================

The top-level testbench ``typhoon_acq_tb`` drives ``typhoon_acq`` through its
ports only and checks every output against a bit-exact, cycle-accurate model
of the block. The model (model/typhoon_acq.py) is written from the
specification and composed from the unit models of the correlator
(model/corr.py), the estimators (model/estimators.py), the solver
(model/seed.py) and the tracking loop (model/track.py). The lane counts and
the latencies that the units set are read from ``acq_pkg``. The stimulus comes from a burst and channel
generator (model/channel.py), which also gives the physical truth of every
burst, so that a fault shared by the model and the RTL cannot hide.

Running the bench
-----------------

The cases are generated once and kept in tests/cases/, one folder a run:

.. code-block:: sh

   python3 tests/cases/gen_cases.py            # every run
   python3 tests/cases/gen_cases.py workload   # one run
   tb/run_bench.sh                             # build, run all, summary
   tb/run_bench.sh gaps disable                # selected runs
   tb/run_bench.sh reset_reg+reset_min         # two cases in one simulation

The model reads ``E``, ``T``, ``L_CORR``, ``L_EST`` and ``L_SOLVE`` from
rtl/acq_pkg.sv, so you must generate the cases again when one of them or a
unit model changes. The generator uses three processes by default
(``--jobs``).

``tb/run_bench.sh`` builds the bench with ``verilator --binary --timing``
into build/verif/, runs each case from the project root with
``+test=<run> +period_ns=0.941`` and prints one line a run and a summary. A
run passes when its last line is ``BENCH PASS`` and no line holds
``BENCH FAIL``. Each run prints a line for every step of its script as it
goes.

A run can join cases with ``+``, and the bench then runs them one after the
other in one simulation, each from both resets. Sign-off takes twelve runs
at most, so design.json joins ``reset_reg`` with ``reset_min``,
``ordering`` with ``disable`` and ``missed_window`` with ``tracking``.
``tb/run_bench.sh`` runs every case on its own.

Case files
----------

Every file starts with a line that names the generator. All are read with
``$readmemh``.

==============  ===========================================================
File            Content, one line each
==============  ===========================================================
``script.hex``  register-side operations: writes, reads with the expected
                value, polls, resets, segment starts and waits
``seg.hex``     one segment of traffic: where its cycles, messages and
                descriptors start in the other files, the workload
                measurement window, the checker mode after it and the
                cycle in which the workload's bursts end at ``smp_in``
``smp.hex``     ``smp_in_valid`` and ``smp_in_data`` for one cycle
``exp.hex``     ``smp_out_valid``, ``smp_out_first``, ``smp_out_lane`` and
                ``smp_out_data`` expected in one cycle
``seed.hex``    one seed bus message and the cycle in which it is expected
``dsc.hex``     one descriptor, the cycle from which the MAC offers it and
                the last cycle in which it may transfer
``truth.hex``   one event that the specification fixes: its segment and
                cycle, the burst and its ONU, and either the lane of a
                first-payload marker or a seed or update with the channel
                matrix and carrier phase at its word, the channel's
                frequency and the limits
==============  ===========================================================

Time base
---------

A segment is the traffic of one enable of the engine. Its cycle 0 is the
first rising edge of ``clk_core`` at which ``dsc_ready`` is sampled high
after ``CTRL.enable`` is written to 1, since the register bridge makes the
exact enable cycle unknown at the ports. All inputs of the segment are given
and all outputs expected at cycles counted from there. The bench drives
inputs and samples outputs at the falling edge before each rising edge, so it
sees the port timing of the interface document exactly. The first sample
word of a segment comes at cycle 24 and the first descriptor is offered at
cycle 4, so neither depends on the cycle in which the ingress and the
descriptor queue start.

The first descriptor's window start is counted from its transfer edge,
which the bench checks is cycle 4. Every later window start is counted from
the previous one. The MAC of the bench offers each descriptor from the cycle
that the case gives and holds ``dsc_valid`` high until it transfers. The
model predicts ``dsc_ready`` in every cycle from the queue rules of the
control unit (the ready flop follows the count of held entries, and the
input sequencer takes the next entry once the previous burst's first payload
marker or missed window has passed), so every transfer edge is exact as
well.

Checks
------

==========================  ================================================
Item                        Check
==========================  ================================================
``smp_out_*``               equal to the model in every cycle of a segment,
                            and 0 in every cycle outside one
``seed_valid``,             equal to the model in every cycle, so content
``seed_data``               and cycle of every seed and update are exact
seed bus order and lead     an update carries the ONU of the last seed and
                            comes after the burst's first payload word; the
                            first payload word is the next valid word after
                            the seed's word, or the one after it when its
                            lane is 0 (p = 11)
markers, seeds and updates  see `Physical truth`_
against the specification
``dsc_ready``               equal to the model in every cycle of a segment, 0
                            while the engine is disabled and while the core
                            is in reset; every descriptor transfers exactly
                            once, in order and before its window opens
register reads              equal to the model, or one of two values where
                            the interface document allows either
``reg_ack``, ``reg_rdata``  ``reg_rdata`` is 0 while ``reg_ack`` is 0 and
                            stable while it is 1; ``reg_ack`` rises only while
                            ``reg_req`` is 1 and stays 1 while a slow host
                            holds ``reg_req``; it is 0 in a register-port
                            reset and at the end of a core reset, also when
                            the host holds an acknowledged request through
                            the core reset
reset flags                 ``dsc_ready``, ``smp_out_valid`` and
                            ``seed_valid`` are 0 from the instant the core
                            reset is asserted, ``reg_ack`` from the instant
                            the register-port reset is asserted
==========================  ================================================

The workload run prints ``FIGURE symbols_per_cycle N``: 12 times the number of
valid words at ``smp_out`` over the steady part of the workload, divided by
its length in cycles. The steady part runs from the first to the last input
word of the back-to-back bursts, shifted by D, with ``smp_in_valid`` high in
every cycle. The goal is at least 12.
It also prints the simulation times of the first burst word at ``smp_out``
and of the end of the last burst word at ``smp_in`` as
``FIGURE smp_out_burst_start_ns`` and ``FIGURE smp_in_burst_end_ns``. Both
sides carry bursts between them, and sign-off's power window must equal them
(``make power-span``).

Physical truth
--------------

Each case also gives the events that the specification fixes for every
burst that must be found, at cycles that follow from the stream and D
alone: the first-payload marker at ``smp_out`` with its lane in the cycle of
word F, the seed in the cycle of word w0 + 63 and, where the case asks for
them, the updates in the cycles of tracked words 32, 64 and so on. The bench
checks each event in its cycle without the model, so a fault that the model
and the RTL share still fails. A failure names the burst by its number in
the run and its ONU. In a hit stream only the bursts that the model finds at
their own sync field have events, since noise decides the others.

For a seed or update, the bench applies its derotation, ``M`` and the
carrier phase, to the channel matrix ``J`` and carrier phase ``phi`` that
the generator used at lane 0 of the message's own word (w0 + 63 for a seed,
w0 + 63 + n for the update of tracked word n):

    G = M exp(-j theta) J exp(j phi)

A correct message leaves ``G`` close to the identity. The bench measures
the crosstalk (the larger off-diagonal entry over the mean diagonal), the
differential phase of the diagonals, the carrier phase (the argument of the
trace), the rotation on the Poincare sphere (2 arccos(\|tr G\| / (2
sqrt(\|det G\|)))), the gain of each diagonal and the frequency error.
Each event carries its own limits.

==================  =========  ======  ======  =======  ========  ============================
Quantity            Seeds      Seeds   Seeds   Updates  Updates   Fault that it catches
                    0.5 LSB    15 dB   25 dB   25 dB    15 dB
==================  =========  ======  ======  =======  ========  ============================
crosstalk           0.03       0.1     0.1     0.1      0.1       a wrong rotation or swap
differential phase  3 deg      11 deg  11 deg  11 deg   11 deg    the rotation about the first
                                                                  training SOP (Y negated)
carrier phase       60 deg     21 deg  none    10 deg   10 deg    a quadrant slip, a missing
                                                                  carrier phase, a loop that
                                                                  does not track
rotation            11 deg     11 deg  11 deg  11 deg   11 deg    a rotation error on any axis
gain of each        0.85 to    same    same    same     same      a wrong scale of M
diagonal            1.25
frequency, rad a    0.005      0.05    0.016   1e-4     4.5e-3    a wrong sign or scale of F, a
symbol                                                            loop that does not track
==================  =========  ======  ======  =======  ========  ============================

Most cases carry noise with a standard deviation of 0.5 LSB on each of I
and Q against a nominal point of 32. With E = 2 the differential estimator
sums 124 symbol pairs of power 2048 to 4096, which gives a frequency error
of about 0.002 sigma rad per symbol, or 0.001 rad per symbol here. The loop
starts from the solver's M, whose common phase is arbitrary, and pulls the
carrier phase in over the 63 training words, so the phase error at the
seed depends mainly on its start and hardly on the noise. Before the
loop had its frequency detector, over 180 random channels in the model the
worst seed was 25 degrees off, and the limit of 60 degrees
covers the ring after a large pull-in. The rotation limit is the specification's 11
degrees at w0 + 63, which the other two limits already imply here.

The runs at 15 dB and 25 dB take noise of 5.69 and 1.80 LSB on each of I and
Q, which is 15 and 25 dB below the QPSK point of one polarization. Their
seeds are held to the specification's 21 degrees of carrier phase and 11
degrees of rotation at w0 + 63 (Loop arithmetic, sections Phase pull-in and
Rotation at the end of training). The crosstalk and differential phase
limits are those that a rotation of 11 degrees can give (sin 5.5 degrees is
0.096). The solver's frequency error is set by the differential sums, whose
signal is 31 x (4096 + 8192) = 380,928 over both halves. The noise of a
symbol that two pairs of a word share drops out of the angle after the data
removal, so each word adds the noise of two symbols for each polarization
that carries signal, and the error is sigma / 617 rad a symbol rms. That is
9.2e-3 at 15 dB and 2.9e-3 at 25 dB, and the limits of 0.05 and 0.016 are
about 5.5 times these. The seeds of the 25 dB bursts are not held to a
carrier phase, because the 15 dB segment of the same run checks it.

An update of a 25 dB burst after 1,024 tracked words is held to the
specification's 10 degrees of carrier phase through the payload (Loop
arithmetic, section Verification) and to a frequency limit derived from the
loop at its reset gains. A block's phase detector has 0.031 rad rms at 15
dB (Loop arithmetic, section Phase pull-in), or 0.0098 rad at 25 dB. The
integrator takes 2^(12 - ``mu_freq``) units of F per unit of ``quad``,
which is 1,024 a radian, so it moves F by Ki = 1.92e-4 rad a symbol per
radian of block error, and it settles with a time constant of about 170
words (42.5 blocks). Detector noise then gives F an rms error of Ki x 0.0098
x sqrt(42.5 / 2) = 8.7e-6 rad a symbol. That is an upper figure, because
the phase loop takes part of the noise out of the detector's output. A seed
error up to the 25 dB seed limit of 0.016 rad a symbol falls to e^(-1024 /
170) of itself by the first checked update.

=============================================  ===============
Term                                           Rad a symbol
=============================================  ===============
loop noise, 4 x 8.7e-6                         3.5e-5
seed error left, 0.016 x e^(-1024 / 170)       3.9e-5
limit, rounded up                              1e-4
=============================================  ===============

The updates of ``seed_phase`` at 15 dB are held to the specification's 10
degrees of carrier phase from word w0 + 80 through the payload (Loop
arithmetic, section Verification), so every update from tracked word 32 on
is checked. The loop decides the nearest QPSK point from word w0 + 64, and a
payload that it tracks a quadrant off is 90 degrees off at every later
update. The rotation limit is the seed's 11 degrees, from which
decision-directed tracking takes out the rest (section Rotation at the end
of training). The specification gives no frequency figure for the payload.
One measure of the frequency detector has 1.3e-3 rad a symbol rms at 15 dB
(section Phase pull-in), and the limit of 4.5e-3 is about 3.5 times that.

``make bench-case`` generates four such bursts (tests/cases/quadrant_step.py)
and turns the carrier of the third by 90 degrees at payload word 100, in the
samples and in the truth, so the loop follows it a quadrant off. The bench
must fail its updates from tracked word 128 on, and it does:

.. code-block:: text

   BENCH FAIL update of burst 2 (ONU 12) at tracked word 128 against the channel: carrier phase
              91.02 deg over 10.00 (frequency error 4.667e-06 rad a symbol, rotation 2.87 deg)
   make: the bench failed the updates after the quadrant step, as it must

The same limits hold the model: the generator stops when the model misses an
event or the channel. ``missed_window``, ``tracking`` and ``seed_phase`` are
written from the specification ahead of the model, so for them the generator
prints each miss and goes on, and the bench fails there. A weak burst
(received at 0.12 of the nominal scale) has its marker and seed checked but
not the channel, because the loop cannot settle its gain within the training
field.

Loop latency
------------

The loop model is cycle-accurate. From the block accumulator to the phase and
integrator registers it takes 2 cycles, and the four matrix entries follow
one a cycle, the last 6 cycles after the accumulator. A seed is formed from
the loop registers as they stand when word w0 + 63 is on the line output, so
whether the last training blocks are in the seed depends on the gaps between
the last training words. The gaps run places gaps of 1 to 12 cycles before
words w0 + 61 to w0 + 63, and an exact seed in every such case shows that the
RTL closes the loop in the same number of cycles as the model, which is
within the 8 cycles of the specification. The bench also relies on the
assertion in ``acq_track`` that every state write comes less than 8 cycles
after its block capture, and on a second one that the entry registered for
each matrix update equals the entry in M. A failed assertion fails the run.

Runs
----

Every run starts from both resets. Every run with traffic then runs BIST to
give the state memories a known content and sets the correlator threshold.

=================  ===================================================  ===========
Run                What it checks                                       Review
=================  ===================================================  ===========
``workload``       30 back-to-back minimum bursts from two              R3
                   alternating ONUs at D = 512, random payload,
                   ``smp_in_valid`` in every cycle; every port in
                   every cycle, the counters and the stored state
                   of both ONUs; prints the figure
``gaps``           12 bursts with random gaps in every field, the       R9
                   sync field at each of the 12 symbol phases,
                   varied payload lengths and guards; then the
                   three segments of `Correlator boundaries`_
``reset_core``     a core reset in mid-traffic; the first access        R6, R7
                   after it gets reset values; the state memories
                   keep the written entries; traffic again; a core
                   reset in each phase of a descriptor transfer;
                   a core reset 0, 3, 7 and 13 core cycles after
                   ``reg_ack`` while the host still holds the
                   request of the read
``reset_reg``      a register-port reset in mid-traffic leaves the      R6
                   traffic exact; the first access after it; a
                   register-port reset inside an access in traffic
``reset_min``      both resets at 32 ns from the start state, each      R6
                   alone and both together at 32 ns, and each in
                   every core cycle of a register write; the
                   outcome of the write is one of the allowed two
                   and the next access is performed; after a core
                   reset alone, ``reg_ack`` of the waiting write
                   not before the third ``clk_reg`` edge after the
                   seventh ``clk_core`` edge of the release; traffic
                   after; each reset alone and both, then BIST,
                   with ``test_mode`` = 1 and ``scan_en`` = 0
``registers``      reset values, read and write of every register,      R8
                   unlisted addresses, read-only registers, all
                   three state memories through the indirect
                   registers, BIST against enable, ``DELAY``
                   range; a slow host that holds ``reg_req`` for
                   three cycles after ``reg_ack``; ``MEM_CMD`` for
                   memory 3 and commands 0 and 3 are ignored
``bist``           BIST on all nine macros: busy, done, no fail,
                   every state memory entry read is 0 afterwards;
                   then 570 minimum bursts at D = 192 from three
                   ONUs, every symbol phase, gains of 0.05 to 2.6,
                   some with noise near the signal level, so that
                   ``CNT_HIT`` passes 512 and the counters are read
``polarization``   rotations about the first training SOP (70 and       R1, R2
                   90 degrees), two full swaps, two 45 degree
                   rotations at +-0.009 rad a symbol, and one burst
                   through two channels 100 degrees apart
``onu_state``      one ONU back to back at D = 192 and at D = 512,      R3
                   host reads of the state memories while bursts
                   run, a frequency jump and a weak burst, the
                   stored state and statistics read back; then
                   the two segments of `Loop gains`_
``ordering``       a 1600-word payload followed by minimum bursts       R4, R5
                   at D = 512, with all descriptors offered at once
                   against a full queue and one silent ONU among
                   them
``delay``          ``DELAY`` written in mid-burst, out of range         R8, R9
                   below and above, at both ends, a burst
                   followed by a gap of 2,000 cycles, and two
                   partial loop starts (words w0 + 21 and w0 + 45)
                   after long gaps in the training field at D = 192
``disable``        the engine disabled in traffic: every output         R8
                   word up to the stop is exact, then
                   ``smp_out_valid`` and ``seed_valid`` stay 0;
                   counters and state after the flush; traffic
                   again
``missed_window``  ten pairs of windows at D = 256, a silent window
                   of ONU 7 and directly behind it the window of ONU
                   8, whose hit word is sampled 0 to 7, 31 and 63
                   edges into it (bursts 0 to 9); the seed and
                   first-payload marker of every burst of ONU 8,
                   ``CNT_DSC`` = 20, ``CNT_HIT``, ``CNT_MISS`` and
                   ``CNT_SEED`` = 10, 10 bursts in the statistics of
                   ONU 8 and no entry of ONU 7 written
``tracking``       16 back-to-back bursts at D = 256 and 15 dB from
                   random ONUs, payloads of 32 to 40 units, guards
                   of 16 to 40 words, channels with offsets up to
                   1e-3 rad a symbol, every seed held to 21 degrees
                   of carrier phase and 11 of rotation; then BIST
                   and 8 bursts of 4,092 payload words at D = 440
                   and 25 dB with offsets up to 6e-3 rad a symbol,
                   every update after 1,024 tracked words held to 10
                   degrees and 1e-4 rad a symbol
``seed_phase``     four segments of 16 back-to-back bursts at D = 256   R15
                   and 15 dB from random ONUs, ``smp_in_valid`` in
                   every cycle, guards of 16 to 40 words, channels
                   with offsets up to 1e-3 rad a symbol; payloads of
                   32 to 40 units, 64 units in the last segment;
                   every seed held to 21 degrees of carrier phase
                   and 11 of rotation, every update to 10 degrees
                   and 4.5e-3 rad a symbol; the counters after each
                   segment
=================  ===================================================  ===========

Hit stream
----------

The second part of ``bist`` is one segment of 570 bursts. Gains step over
0.05, 0.07, 0.1, 0.14, 0.2, 0.28, 0.4, 0.56, 0.8, 1.0, 1.4, 2.0 and 2.6 of the
nominal scale, so the Stokes and differential sums, and with them the
solver's normalizing shift, cover about twelve bit positions. Half of the
bursts carry noise of 0.55 to 0.8 of the signal level, which puts their sync
metrics near the threshold and close between phases: some are missed
(``CNT_MISS``) and the phase of the others depends on the correlator
arithmetic. In the generated case 534 bursts are found, so ``CNT_HIT`` passes
512. Every port is held to the model in every cycle as elsewhere; only the
noise-free bursts at gains of 0.8 to 1.0 are also held to the physical
truth, since the loop cannot settle a gain far from 1 within the training
field. The run takes about 122,000 cycles, which is why the bench holds up
to 131,072 cycles, 4,096 seed messages and 1,024 descriptors a run.

Correlator boundaries
---------------------

The last three segments of ``gaps`` use a noise-free channel (identity
matrix, carrier phase 0.1 rad), so every sign of the sync field is exact and
the generator knows the sync word's metric M(p) before the segment runs. It
writes ``CORR`` from that metric and asserts that the model finds or misses
the burst as intended.

=======  ================================  =================================
Segment  Sync field and ``CORR``           Expected result
=======  ================================  =================================
1        clean sync at phase 11,           found at phase 11, since a hit
         ``CORR`` = M(11) = 148            needs M >= ``CORR``
2        the same sync field with          that burst missed (``CNT_MISS``),
         ``CORR`` = 149, then a normal     the next one found on the same
         burst                             window time line
3        sync on X at phase 7 with 6       found at phase 7; M(7) = 124 and
         symbols inverted, a copy on Y     M(9) = 108 come from two
         2 symbols later with 8 inverted,  different groups of four phases
         ``CORR`` = M(7)                   of the search
=======  ================================  =================================

A wrong bit in the metric of one phase or in the search moves the hit or
its phase, which changes the seed, its cycle and ``smp_out_lane``.

Loop gains
----------

The last two segments of ``onu_state`` write ``LOOP`` far from its reset
value. At 0x460 (rotation shift 0) the generator entries of the matrix
update saturate at +-511 in both directions. At 0x264 (frequency shift 2) a
burst whose payload carries a frequency ramp of -0.03 rad a symbol over
1,024 words drives the loop integrator into its negative limit. The loop is
then far from the channel, so these bursts are held to the model only, and
the stored state of both ONUs is read back.

Loop convergence
----------------

The unit check ``tests/unit/track/converge.py`` runs the loop model alone
through bursts from the channel generator of the unit tests and judges the
phase and rotation at word w0 + 63 and the phase through the payload from
word w0 + 80. The model is held to the RTL in every cycle by
``tests/unit/track/run_unit.py``, so the figures below hold for the RTL as
well. Each seed's frequency error is drawn with the solver's rms at 15 dB
(9.3e-3 rad a symbol, ``--freq-rms``), and ``--first-word`` starts the loop
late as a partial start does. The limits are the specification's 21
degrees of phase and 11 degrees of rotation at w0 + 63 and 10 degrees of
phase through the payload.

=====================================================  ======  ========  ================
Run                                                    Phase   Rotation  Result
=====================================================  ======  ========  ================
``converge.py``                                        6.23    4.21      20 of 20, PASS
``converge.py --gap 0.2``                              6.56    4.65      20 of 20, PASS
``converge.py --freq-rms 1e-4``                        6.45    4.23      20 of 20, PASS
``converge.py --sweep 72 --snr 60``                    2.98    2.74      72 of 72, PASS
``converge.py --sweep 72``                             6.25    5.32      72 of 72, PASS
``--sweep 72 --start-error 0 --rot-error 0``           6.73    4.19      72 of 72, PASS
``converge.py --gains 4,15,5``                         168.22  4.85      0 of 20, FAIL
``converge.py --gains 4,5,5``                          13.00   4.88      0 of 20, FAIL
``--gains 4,7,5 --sweep 72 --snr 60``                  25.31   3.13      71 of 72, FAIL
``converge.py --gains 0,6,5``                          161.29  161.97    0 of 20, FAIL
``converge.py --gains 15,6,5``                         4.98    4.90      0 of 20, FAIL
=====================================================  ======  ========  ================

Phase and rotation errors are in degrees at w0 + 63 and the worst of the
run. Every burst has a word in every cycle unless ``--gap`` is given. The
sweeps run bursts whose start errors step by 5 degrees over the circle.
Over 480 bursts (``--payload 300 --bursts 40 --seed N``, N = 1 to 12) one
burst misses, and it is a listed miss of the check: burst 34 of seed
11, whose seed is 28.9e-3 rad a symbol off (3.1 times the solver's rms),
ends training 11.7 degrees off and reaches 11.5 degrees at w0 + 80 before
it settles. The check is not run in CI.

The runs with ``--gains 4,15,5`` (the phase step at 1/512 of its reset
size) and ``--gains 4,5,5`` are the bad inputs of the check, and both must
fail, as must ``--gains 4,7,5`` in the 60 dB sweep. ``--gains 0,6,5``
(rotation step 16 times its reset size) fails on the rotation at w0 + 63.
``--gains 15,6,5`` freezes the rotation, so a burst ends training with its
seed error of up to 5 degrees and meets the rotation limit, and it fails on
the payload, where the drift turns the polarization by about 90 degrees.
Note that the rotation limit at w0 + 63 cannot detect a frozen
rotation loop, so the payload phase is the check that covers it.

Decisions where the specification is open
-----------------------------------------

Every run writes ``CORR`` = 144, the reset value, before it enables the
engine, except the segments of `Correlator boundaries`_. With the cases'
noise 0.17 % of sync fields stay below that threshold, and 1.36 % at 15 dB
(Correlator arithmetic, section Metric arithmetic). In a strict run the
generator stops on a burst that is not found unless its plan allows misses
(``check_plan`` in ``tests/cases/gen_cases.py``), so the fixed seeds of the
committed cases give no sync field below the threshold.

The cycle rules of the output sequencer (loop start, seed, updates and
write-back in the cycle of their word, with the loop registers of that
cycle) and of the descriptor queue are taken from the control unit's
section. The solution is taken as ready in the line cycle
c + 2 + ``L_CORR`` + ``L_EST`` + ``L_SOLVE`` + 1, where c is the edge at which
word w0 + 63 was sampled. The generator stops when a training word reaches
the line within 4 cycles of that cycle, so the exact estimator drain cannot
change a result. A late seed needs the solution later than word w0 + 63 on
the line, which is D - 2 cycles after c. That is 190 cycles or more against
108, and a hit waits while the solver is busy, so no stream reaches it and
the model leaves it out. ``out_writeback`` proves that no seed is late
(section `Mutant proofs`_). A loop start on word w0 + 63 itself is also left
out.

The interface document gives the outcome of an access in flight at a core
reset, but not of one whose ``reg_ack`` has risen while the host still holds
``reg_req``. The bench requires only that ``reg_ack`` is 0 at the end of the
core reset, as for every core reset, and that the next access is performed
on the reset values.

A window is searched only over the part that is left when its start has
passed because the previous burst's training field was still being
received or because its descriptor came late. A window behind a missed
window is neither, so ``missed_window`` requires it to be searched whole.

The seed bus gives the phase at lane 0 of the next word. The loop takes a
word in the cycle after the message that rides with it, so the bench takes
that to be the message's own word, w0 + 63 for a seed.

``tracking`` holds the block's own seeds, whose frequency is about 9e-3 rad
a symbol rms off at 15 dB (`Physical truth`_), to the 21 degrees at
w0 + 63. The loop's frequency detector takes that error out within the
first blocks of the training field. The specification gives no frequency
limit for the payload, and the bench derives one (`Physical truth`_).

``MEM_CMD`` lists commands 1 and 2 and ``MEM_SEL`` memories 0 to 2. The
bench holds the other values to be ignored: ``MEM_CMD`` reads 0 at once,
``MEM_RDATA`` keeps its value and no entry changes.

``test_mode`` is static in function. The bench sets it to 1 with ``scan_en``
at 0 only while no traffic runs, and then requires the register results of
function mode, since the resets then come straight from the pins and every
clock gate is open.

The interface document says that ``smp_out_data`` and ``reg_rdata`` are 0
whenever their valid flag is 0. At a reset the flags fall at once but the
data flops clear at the first edge of the synchronous reset. The bench
therefore checks the data from the seventh core cycle of a core reset and
from the fifth ``clk_reg`` cycle after a register-port reset is asserted.

Results
-------

On the RTL of the current checkout every run passes, both through
``tb/run_bench.sh`` (15 of 15) and through the sign-off bench check, which
builds with ``--x-initial unique`` (16 of 16 items, run record 20). The
workload prints ``FIGURE symbols_per_cycle 12.00``. ``signoff run
signoff/typhoon_acq.toml --only design,bench`` gives a simulation time of
5.6 s for its twelve runs, and ``tb/run_bench.sh`` takes 7 s for its
fifteen, of which ``bist`` with its hit stream takes 2.8 s, ``tracking`` 1.0
s and ``seed_phase`` 0.6 s, on a machine shared with a routing run.
``python3 tests/cases/gen_cases.py --jobs 4`` generates every case in 46
s. These are the generator's figures for the model, which the bench holds
the RTL to in every cycle. Before the hit stream was added, the runs were also repeated
from random flop, memory and bench variable states
(``+verilator+rand+reset+2``, four seeds) with assertions off, and all
passed. That repetition has not been made since. The gate-level checks of
the netlist are described under `Gate-level checks`_.

In ``seed_phase`` every seed meets the 21 degrees, the worst at 10.86
degrees, and every update meets its limits, the worst at 5.42 degrees. In
``tracking`` the worst seed at 15 dB is 6.57 degrees off and the worst
update after 1,024 words 1.71 degrees, and in ``delay`` the partial start of burst 4 (ONU 61, loop
started at w0 + 21) ends training 25.4 degrees off against the case's 60.
On the RTL before the repair of the loop's frequency detector (run record
20), ``seed_phase`` fails 3 of its 64 seeds (22.30, 21.41 and 21.04
degrees), ``tracking`` fails burst 8 (ONU 219) at 26.56 degrees and
``delay`` fails its partial start at 67.33 degrees. ``missed_window`` fails
on the sequencer before its repair (run record 18).

Coverage
~~~~~~~~

The sign-off coverage check (``signoff run signoff/typhoon_acq.toml --only
coverage``) gives these figures over all twelve runs.

=====================================  ========  ========
Bench                                  Lines     Branches
=====================================  ========  ========
previous bench                         98.94%    97.60%
current bench                          99.22%    98.73%
current bench, with the exclusions     100%      100%
=====================================  ========  ========

The new cases reach the slow-host hold of the bridge's read data, the
saturation of the loop's generator entries (both signs) and of its
integrator, ``test_mode`` in both reset paths and BIST's idle cycle with
its gate open. The nine points left over cannot be reached by any input,
and the exclusions in the sign-off configuration give the reasons below.

==================  ===========================================================
Module              Code and why no input reaches it
==================  ===========================================================
``acq_burst_in``    default arm of the state case: the state register is only
                    ever loaded with the six named states
``acq_burst_out``   late seed (``wait_late``, ``seed_late``, ``flag_late``): the
                    solution is ready 108 cycles (2 + ``L_CORR`` + ``L_EST`` +
                    ``L_SOLVE`` + 1) after word w0 + 63 is sampled, that word
                    reaches the line output D - 2 >= 190 cycles after it, and
                    a hit waits while the solver is busy; ``out_writeback``
                    proves that no seed is late (`Mutant proofs`_)
``acq_state``       ``ld_wait``: ``ld_req`` is ``tstart`` one cycle later, and
                    ``tstart`` clears ``tracking``, so no write-back falls in
                    the cycle of a load
``acq_state``       default arm of the read select: the register file accepts
                    ``MEM_CMD`` only for memories 0 to 2 and keeps ``MEM_SEL``
                    while a command is busy
``acq_track``       ``theta`` loaded with 0 at a start: ``trk_start`` comes
                    only with a valid line word while ``trk_run`` is 1, so
                    ``take`` is 1 then
==================  ===========================================================

Mutants
~~~~~~~

The sign-off mutation check (``signoff run signoff/typhoon_acq.toml --only
mutants``, seed of the draw unchanged) gives these figures.

=================================  ================  ================
Bench                              All modules       Control logic
=================================  ================  ================
previous bench                     26 of 30          18 of 20
current bench                      28 of 30          19 of 20
=================================  ================  ================

One more mutant of the draw (in ``acq_track_mac``) is proved equivalent by
the check itself. The new cases catch three former survivors:

- ``acq_corr_metric.sv:12``, bit 2 of ``32 - count_p`` inverted at phase 11
  on X, which raises M(11) of a clean sync by 16 and is caught
  by the sync field with ``CORR`` one above its metric;
- ``acq_corr_argmax.sv:33``, ``best_a[25]`` stuck at 0 (bit 4 of the winner
  of phases 6 and 7), which is caught by the sync pair of phases 7 and 9;
- ``u_bridge.u_core_rst_sync.stage_2`` stuck at 0, which leaves ``reg_ack``
  high through a core reset while the host holds its request and is caught
  in ``reset_core``.

Three survive the sign-off check. ``make prove-mutants`` proves the first
and the third equivalent (section `Mutant proofs`_), and for the third the
join of its proofs is argued. For the second it proves the step of the
units behind eight of the nine clock gates that the mutant changes, and the
loop's step and the join stay argued, so the second stays a survivor. The sign-off
check does not read these proofs, so its figures still count all three as
survivors.

- ``acq_seed_norm.sv:46``, bit 3 of the count constant inverted in the arm
  for a leading bit at position 24. That bit of the normalizer's input is
  never set when the normalizer counts. With samples of -128 on every lane,
  the largest Stokes sum of a half is 62 x 65,536 = 4,063,232 (below 2^22),
  and the largest differential sum is 124 x 65,536 = 8,126,464 (below
  2^23).
- ``typhoon_acq.sv:149``, ``flush_window`` stuck at 1. ``flush_window`` is 1
  whenever ``run`` was 1 in one of the last two cycles, so the mutant changes
  only which idle cycles a gate passes. It keeps every gate but BIST's open
  while the engine is disabled. The units with a clear load the same zeros
  at an idle edge that the two flush edges load. Their data flops without
  an enable (the port words of the ingress and the descriptor queue, the
  correlator's pipeline, ``est_lanes``) follow their inputs at idle edges
  and differ, but each is read only together with a valid bit that is 0
  then. The estimators can keep the words of an interrupted training field
  in their pipeline, which the original design drains only when the engine
  is enabled again. These words reach the sums before the next first word,
  which loads the sums again. The solver and the loop hold state that
  nothing reads before ``sol_start`` or ``trk_start`` loads it again.
- ``typhoon_acq.sv:272``, ``flush_window`` inverted in the enable of
  ``u_cg_track``. The loop is then clocked while the engine is disabled and
  stopped between bursts, and every edge with ``rst_core``, ``trk_run`` or
  ``trk_start`` still reaches it. An idle edge sets F to the base frequency
  plus the integrator and 12 F to twelve times the old F, and it clears
  every pipeline flag. M, the phase, the integrator and the base frequency
  hold. ``trk_start`` loads all of them and clears every flag but that of
  the word it takes, and a run of the loop always begins with a start.
  M, the phase and the integrator are therefore the same in both designs in
  every cycle, and F is the same in every cycle after a cycle with
  ``trk_run`` at 1. Between bursts F can differ by the last step of the
  integrator, when the last loop edge of a burst moved it. The loop's
  outputs are read only by the output sequencer, for a seed, an update or a
  write-back. A seed or an update reads them only while ``looping`` is 1,
  that is in a cycle after a cycle with ``trk_run`` at 1. A write-back reads
  F at the end of every burst. It follows a cycle with ``trk_run`` at 1 when
  ``looping`` is 1 as the burst ends, and ``looping`` is 1 then because the
  seed is never late (see `Coverage`_) and two bursts are at least a
  training field apart. Both facts are proved in section `Mutant proofs`_.

Mutant proofs
~~~~~~~~~~~~~

The proofs run in SymbiYosys with the Yices solver:

.. code-block:: sh

   make prove-mutants         # every proof must report PASS
   make prove-mutants-case    # fifteen cases that break them must fail

tests/formal/prove.py writes each proof's file list under build/formal/,
runs SymbiYosys there with its memory limited to 4 GB and a time limit of
600 s (``PROOF_SECONDS``), and prints the verdict. A time-out, an error, an
undecided induction or a model without assertions fails the target.
tests/formal/mutate.py writes the mutated RTL copy at build time. It makes
the same change as the mutation check at the same line, and it stops when
that line no longer holds the expected text. A copy either sits beside the
original under a renamed module or takes its place. A case can also read
the harness with its invariants left out (``GOAL_ONLY``) and set its own
depth, so that a bounded run reaches the goal that fails. ``track_pair``,
``track_reads``, ``input_spacing``, ``track_writeback`` and the pairs in
tests/formal/stuck_gate/ drive the core clock from a model that toggles at
every solver step, so a depth of n steps covers n / 2 cycles.
``dly_spacing`` and ``out_writeback`` read one unit on its own clock, one
edge a step. ``make prove-mutants`` runs its 47 proofs three at a time
(``PROOF_JOBS``), each on one core, and ``make prove-mutants-case`` runs its
cases one after another. CI runs both. One after another on a shared
machine, with a cover run of ``dly_pair`` beside them for the first 22
minutes, the proofs took 2,158 s, of which the 32 parts of ``dly_spacing``
took 1,484 s, and the cases 175 s. Before the pairs of the solver, the state
memory, the register file and the delay line were added, CI run ci-a ran the
42 proofs of that time three at a time beside a flow rebuild in 896 s
(2,574 s of solver time, each proof slowed by the load), and the cases in
170 s. In CI run ci-b, on an otherwise idle machine, the 47 proofs took
839 s three at a time (2,484 s of solver time) and the cases 192 s. The times below are from the runs one after another, and those of
``track_writeback`` and ``line_spacing`` from earlier runs of ``python3
tests/formal/prove.py`` with the proof's name.

====================  ===================================  ====================  ==========  ========
Proof                 Scope                                Method                Result      Time
====================  ===================================  ====================  ==========  ========
``norm_bound``        ``typhoon_acq`` with the units       k-induction, depth    PASS        47 s
                      outside the estimator path cut       4, every clock gate
``norm_equiv``        ``acq_seed_norm`` and its mutant     miter, k-induction,   PASS        1 s
                                                           depth 2
``track_pair``        two copies of ``acq_track``, each    relational,           PASS        74 s
                      behind its own clock gate            k-induction, depth 6
``track_reads``       ``typhoon_acq`` with the output      k-induction, depth 8  PASS        18 s
                      sequencer's inputs cut
``input_spacing``     ``typhoon_acq`` with the data        k-induction, depth 4  PASS        18 s
                      paths, the solver's results
                      and the queue's full flag cut
``dly_spacing``       ``acq_dly`` with its data cut, in    k-induction, depth    PASS, 32    1,484 s
                      32 parts of 16 stages                2, each part assumes  of 32
                                                           the stage above it
``out_writeback``     ``acq_burst_out`` and                k-induction, depth 2  PASS        1 s
                      ``acq_burst_rec``
``io_pair``           two copies of ``acq_ingress`` and    relational,           PASS        11 s
                      ``acq_egress``, each behind its own  k-induction, depth 4
                      clock gate
``corr_pair``         two copies of ``acq_corr``, counts   relational,           PASS        120 s
                      and metrics cut                      k-induction, depth 4
``ctl_pair``          two copies of ``acq_burst_in`` and   relational,           PASS        63 s
                      ``acq_burst_out``                    k-induction, depth 4
``est_pair``          two copies of ``acq_stokes`` and     relational,           PASS        141 s
                      ``acq_diff``, product steps cut      k-induction, depth 4
``seed_pair``         two copies of ``acq_seed``, each     relational,           PASS        70 s
                      behind its own clock gate            k-induction, depth 4
``state_pair``        two copies of ``acq_state``,         relational,           PASS        5 s
                      macros cut                           k-induction, depth 4
``regs_pair``         two copies of ``acq_regs`` and       relational,           PASS        9 s
                      ``acq_reg_bridge``                   k-induction, depth 4
``dly_pair``          two copies of ``acq_dly``, macros    relational,           PASS, 2     96 s
                      cut, in two parts (flag line and     k-induction, depth 4  of 2
                      data)
bad case              ``norm_equiv`` with the mutant at    miter, k-induction,   FAIL in     1 s
                      bit 16 (count 8 read as 0)           depth 2               step 1
bad case              ``track_pair`` on a loop whose idle  relational,           FAIL in     37 s
                      edges move the phase by 12 F         k-induction, depth 6  step 5
bad case              ``track_reads`` on a sequencer that  k-induction, depth 8  FAIL in     17 s
                      sets ``looping`` at every tstart                           step 5
bad case              ``input_spacing`` on an input        k-induction, depth    FAIL in     30 s
                      sequencer whose training field       60, invariants left   step 35
                      ends after its first word            out
bad case              ``dly_spacing`` part 0 on a flag     k-induction, depth    FAIL in     1 s
                      line that a clear does not empty     2, invariants left    step 1
                                                           out
bad case              ``out_writeback`` with tstarts at    k-induction, depth    FAIL in     1 s
                      any spacing                          8, invariants left    step 4
                                                           out
bad case              ``out_writeback`` without the        k-induction, depth    FAIL in     28 s
                      solution's timing                    140, invariants left  step 64
                                                           out
bad case              ``io_pair`` on an ingress that       relational,           FAIL in     3 s
                      takes the port's valid bit while     k-induction, depth 4  step 3
                      disabled
bad case              ``corr_pair`` on a correlator that   relational,           FAIL in     25 s
                      does not clear while disabled        k-induction, depth 4  step 3
bad case              ``ctl_pair`` on an input sequencer   relational,           FAIL in     4 s
                      whose timer runs while disabled      k-induction, depth 4  step 3
bad case              ``est_pair`` on estimators whose     relational,           FAIL in     11 s
                      last flag sets ``stk_valid``         k-induction, depth 4  step 3
                      without its word
bad case              ``seed_pair`` on a solver whose      relational,           FAIL in     2 s
                      schedule steps on at idle edges      k-induction, depth 4  step 3
bad case              ``state_pair`` on a state memory     relational,           FAIL in     2 s
                      whose host read word follows the     k-induction, depth 4  step 3
                      macros at every edge
bad case              ``regs_pair`` on a seed counter      relational,           FAIL in     2 s
                      that counts every edge without a     k-induction, depth 4  step 3
                      seed
bad case              ``dly_pair`` flag part on a delay    relational,           FAIL in     5 s
                      line whose cycle count runs on       k-induction, depth 4  step 3
                      while disabled
``track_writeback``   ``typhoon_acq`` with the data paths  k-induction, depth 4  UNKNOWN     12 s
(not in the make      cut                                                        (induction
target)                                                                          fails)
``line_spacing``      ``typhoon_acq`` with the data paths  k-induction, depth 4  TIMEOUT     600 s
(not in the make      and the solver cut, a label on
target)               every line stage
====================  ===================================  ====================  ==========  ========

Together the two proofs show that the mutant at ``acq_seed_norm.sv:46``
changes no output. ``norm_bound`` proves that bit 24 of the normalizer's
input is clear in every cycle in which the solver counts. ``norm_equiv``
takes that as its only assumption and proves that the mutated normalizer
then gives the same outputs as the original once it has counted, since its
shift register has no reset. ``norm_bound`` also proves that the solver
loads a normalized pair only after a count.

``norm_bound`` reads the whole top level and cuts the nets that the other
units drive into the estimator path: ``run``, the correlator outputs,
``rec_full``, the BIST and host controls, ``bridge_active``, ``trk_run``
and ``trk_start``. A cut net takes any value at every step, which only adds
behaviour. The reset synchronizers, the run history, the clock gates, the
input sequencer, both estimators and the solver stay as RTL. Each clock gate
is the ICG model of tb/models/, and the solver runs with ``multiclock on``,
so each unit sees exactly the edges that its gate passes. The only
assumption is that the first edge of the estimators is a reset.

The sums hold their value through gaps of any length, so the property alone
is not inductive. The harness therefore counts words on the estimators'
clock and proves these invariants with it:

- the input sequencer's index gives the words of each half sent since the
  first word, at most 31, and the counts follow them through the six stages
  of the estimators' pipeline;
- every stage of the carry-save datapath keeps its bound, so that each term
  lies within 2^17 and its high half within +-16;
- with n words in a half, the high half of each Stokes sum lies between -16 n
  and 17 n, and with n words in the field each differential sum lies within
  n x 2^17;
- the solver is busy only after the first word of a training field has
  reached the sums, and the bounds hold from then on.

The high halves therefore stay below 2^11 and the differential sums below
2^23, and bit 24 of the normalizer's input is never set. To check that the
invariants are not vacuous, the same harness was also run by hand with the
goal at bit 22, which the differential sum can reach, and with the goal that
the solver never counts. Both runs ended undecided, as they must.

``flush_window`` stuck at 1 changes the clock of every unit but BIST, so a
miter must hold the whole design. The proofs in tests/formal/stuck_gate/
instead split the design at its clock gates. The original gate of a unit
passes every edge with ``rst_core``, the unit's own activity term or
``flush_window``, and the mutant's gate passes every edge. Each pair harness
clocks two copies of the units behind one gate through two ICG models. Both
gates pass every edge that the original gate passes, and any other edge
that a free input of the gate's own selects, so that one copy can be the
original design and the other the mutant. The harness keeps the run
history on the ungated clock, because the control clock passes every edge
at which the history can change. The proof shows which outputs of the
copies agree and when, given inputs that agree where the unit reads them.
The first edge is assumed to be a reset. Every other assumption is meant
to be a guarantee of another pair, so that the pairs join into an argument
for the whole design. That join is argued, not proved by a tool. It is
sound cycle by cycle because the design has no combinational loop, and the
list at the end of this section gives the places where it does not close.

==============  ===================  ===========================================  ==========================================
Gate            Proof                What agrees in the two copies                Assumed
==============  ===================  ===========================================  ==========================================
``u_cg_io``     ``io_pair``          ``ing_valid`` and every port output in       the line and the seed bus data wherever
                                     every cycle, ``ing_data`` while              the egress takes them (``run`` at 1, no
                                     ``ing_valid`` is 1                           reset, valid at 1)
``u_cg_corr``   ``corr_pair``        ``cor_valid`` and ``cor_hit`` in every       ``ing_data`` while ``ing_valid`` is 1
                                     cycle, ``cor_lanes`` and ``cor_phase``
                                     while ``cor_valid`` is 1
``u_cg_ctl``    ``ctl_pair``         every flag and control output of both        the correlator's data while ``cor_valid``
                                     sequencers in every cycle, each data         is 1, ``stk_valid`` and ``dif_valid``
                                     output while it is read (``est_lanes``       during a field, the solution            
                                     while ``est_valid``, ``trk_lanes`` while     while ``sol_done`` is 1, ``line_data``
                                     ``trk_valid``, ``trk_m0`` and ``trk_f0``     while ``line_valid`` is 1, the loop's
                                     at ``trk_start``), and the seed bus and      outputs as ``track_pair`` gives them, the
                                     the write-back statistics once a state       state load while ``ld_valid`` is 1, and
                                     load has arrived since the reset             no ``ld_valid`` while the engine is
                                                                                  disabled and flushed
``u_cg_est``    ``est_pair``         ``stk_valid`` and ``dif_valid`` in every     ``est_lanes`` while ``est_valid`` is 1,
                                     cycle, every sum from the seventh edge       the flags as ``ctl_pair`` gives them
                                     after the first word of a field, with
                                     ``run`` at 1 since
``u_cg_seed``   ``seed_pair``        ``sol_busy`` in every cycle, ``sol_done``    the Stokes sums in the first four cycles
                                     after every edge that both gates pass,       of a run, the differential sums at step
                                     the solution while ``sol_done`` is 1 in      14 of pass 5 and step 0 of pass 6, the
                                     either copy                                  training power and ``weak_thr`` at the
                                                                                  last step
``u_cg_state``  ``state_pair``       every macro write, ``host_done`` and         the requests of the output sequencer as
                                     ``host_rdata`` in every cycle, the BIST      ``ctl_pair`` gives them, the write-back
                                     reads, and ``ld_valid`` and the load         data while ``wb_req`` is 1, the command
                                     while no load is held by a closed gate       as ``regs_pair`` gives it, BIST only
                                                                                  while the engine is disabled and flushed
``u_cg_regs``   ``regs_pair``        every output of the register file and of     the same power-up state in the bridge, no
                                     both sides of the bridge in every cycle      event after an edge with ``run`` at 0,
                                                                                  ``host_done`` only while a command is
                                                                                  busy, every other input equal in every
                                                                                  cycle
``u_cg_dly``    ``dly_pair``         ``line_valid``, ``line_tstart`` and          ``ing_data`` while ``ing_valid`` is 1, no
                                     ``line_first`` in every cycle, the data of   marker after an edge with ``run`` at 0,
                                     each word that entered with ``ing_valid``,   ``line_lat`` in range and held while a
                                     in the cycle in which it leaves the line     word is in the line, BIST as for the state
                                                                                  memory
``u_cg_track``  ``track_pair``       as for the loop-gate mutant                  every input equal in every cycle
==============  ===================  ===========================================  ==========================================

All eight pair harnesses use k-induction at depth 4 (two cycles). Their
invariants say, unit by unit, which flops agree in every cycle and which
only while a valid bit, a state or a ghost flag of the harness marks them
as read. ``corr_pair`` cuts the outputs of every quarter count and every
metric in both copies, with the functional-consistency assumption of
``track_pair``. Without the cut, ``python3 tests/formal/prove.py
corr_pair`` passed in 586 s, which is too slow for CI. ``est_pair`` cuts
every carry-save product step in the same way.

``ctl_pair`` also proves some facts of one design that other pairs assume:
``want_solve`` is set only while the engine has stayed enabled since the
estimators took a first word, ``est_half``, ``est_first`` and ``est_last``
come only with ``est_valid``, a first word is never in half B, and every
flag that the estimators read is 0 after an edge with ``run`` at 0. It
marks the queue entries written since the reset with ghost flags, and a
ghost flag that a state load has arrived since the reset. The seed bus and
the write-back statistics are compared only once that flag is set, and the
jump flag only when the seed that set it came after a load. That the first
seed and the first write-back after a reset come after the first state load
rests on the latency of the state memory, which no proof states.

``est_pair`` keeps the drain count of the top level in its harness, on the
control clock, so that the original gate passes exactly the edges with
``rst_core``, ``est_active`` or ``flush_window``. The count stops with the
control clock, so when the engine is disabled within eight cycles of a last
word, it stays above 0 and keeps ``u_cg_est`` open until the next enable or
reset. A last word is therefore in flight only while both gates pass every
edge, and ``stk_valid`` and ``dif_valid`` agree in every cycle. A ghost
count gives the edges since the first word of the field in flight. The
words taken since then agree stage by stage, and the sums agree from the
seventh edge, when the first word has loaded both accumulators. The words of
an interrupted field can stay in the pipeline of the original design while
the engine is disabled, and they reach the sums before that first word.
``ctl_pair`` proves that ``want_solve`` implies a field in flight but not
that its first word is seven edges old, which follows from the 63 words of
a field and stays argued. A form of the harness without the stage
invariants ran out of its 600 s at depth 16 (``python3
tests/formal/prove.py est_pair``).

``seed_pair`` gives each gate the busy flag of its own copy, as
``u_cg_seed`` does, and maps the angle and factor tables to logic as
``track_pair`` does. Its invariants follow the schedule: the pass and step
agree in both copies, the registered controls match them during a run and
are 0 outside one, and each lane, the angle, the kept angle of pass 1, row
0 of the matrix and the normalizer's shift agree from the step after their
first load in the run. The sums need to agree only in the cycles in which
the solver reads them. ``sol_done`` does not agree in every cycle. When a
run ends while the engine is disabled and flushed, the original gate
closes after the last step and holds ``sol_done`` at 1 until its next edge,
which can be the second edge after the next enable, while the mutant's
gate passes the next edge and clears it.

``state_pair`` cuts the read ports of the three macros in both copies, so
that each read word takes any value and the arrays leave the model
(``memory_nordff`` keeps the output registers). A ghost flag per macro
marks that the last access of both copies was to the same address at the
same edge, and an assumption makes the read words the same then. The
harness proves that every write is the same in both copies, so the
assumption holds when both macros start with the same words, which is
assumed. The harness keeps the command flag of the register file, which
holds both gates open from ``host_req`` to the edge that sees
``host_done``, so every command agrees in every cycle. A load can differ.
Its pipeline needs three edges after ``ld_req``, and the flush window gives
only two when the engine is disabled in the cycle after a tstart. The
mutant finishes the load in the flush window, and the original design
holds it until the next edge of its gate. When that edge comes from a
command or a BIST run while the engine is still disabled, the original
design sets ``ld_valid`` while the engine is disabled and flushed. A cover
run of the harness by hand, with the extra edges of one copy held off,
reached that in step 9, with a BIST start two cycles after the disable. A
ghost flag marks the cycles from an edge that only one gate passes with a
load in flight until both copies have finished their loads, and the load
is compared only outside them. The harness assumes that no load is
requested while one waits, which an assertion of ``acq_state`` states for
simulation and no proof covers. BIST is assumed to run only while the engine is
disabled and flushed and no command is busy, as the register file accepts
it, and to access the macros in each of its first three cycles.

``regs_pair`` holds the register file with the whole bridge, and its
register clock is a free input, so that its edges can fall at any solver
step. The register side samples ``ack_level`` and the read word before the
first core reset, so the harness assumes that the copies start with the
same register side, synchronizers, handshake flops and ``acc_rdata``.
Every other flop is reset at the first edge. An edge that only one gate
passes then finds no access, command, event or pending enable, and every
flop agrees in every cycle.

``dly_pair`` cuts the six macros as ``state_pair`` does. Their words do not
agree in general, since the line writes a word in every cycle and the
words without ``ing_valid`` differ. The harness therefore follows one word,
picked freely among those with ``ing_valid``, with a ghost flag for each
register that holds it and its age in edges. Both copies write it at the
same edge to the same address, and an assumption makes the read word the
same when neither copy has written that address since. The invariants
give, for each age, the register that holds the word, the read address
from the cycle count and the latency, and the stage of its flag. Since any
such word can be picked, the data of every word agree in the cycle in
which it leaves the line (age ``line_lat``), and ``line_valid`` is 1 then.
That every ``line_valid`` belongs to such a word follows from the flag
line, whose flags enter only at the entry stage, and is argued. The whole
harness took 239 s, so ``dly_pair`` runs in two parts read with a macro,
``dly_pair_flags`` for the flag line and ``dly_pair_data`` for the followed
word. Cover runs of the data part by hand reached a followed word at age
40 in its macro in step 81 and, with ``line_lat`` held at 13 below its
range, a followed word of either half in ``line_data`` at age 13 in steps
27 and 29. With the latency in range, the cover of a word's exit had not
finished when its 25 minutes ran out, at step 174.

Each pair has a bad case on a unit mutant that mutate.py writes at build
time and that changes state at idle edges: an ingress that takes the
port's valid bit while disabled, a correlator that does not clear while
disabled, an input sequencer whose cycle timer runs while disabled (this
copy takes the original file's place), estimators whose last flag sets
``stk_valid`` without its word, a solver sequencer that steps on at idle
edges (in place), a state memory whose host read word follows the macros
at every edge, a seed counter that counts every edge without a seed (in
place), and a delay line whose cycle count runs on while disabled, which
runs on the flag part. Each fails in step 3, at the first edge after the
reset. The cases of the solver, the register file and the delay line fail
at an edge that only one gate passes. The state memory's case fails at an
edge that both gates pass, since its host read word takes a macro word
that the two copies did not read together.

The proofs leave these steps argued:

- ``ctl_pair`` takes ``sol_done`` and ``ld_valid`` as one input for both
  copies and assumes no ``ld_valid`` while the engine is disabled and
  flushed. ``seed_pair`` and ``state_pair`` show that after a disable both
  can differ between the designs, and that the original design itself can
  set ``ld_valid`` then. The input sequencer reads ``sol_done`` only with
  ``solving``, which its clear holds at 0 while the engine is disabled. A
  load that comes in while disabled, or after the next enable, sets only
  the output sequencer's bounds and statistics, which the next burst's load
  replaces before its seed and its write-back read them. Both facts are
  argued.
- ``seed_pair`` assumes the sums in every cycle in which the solver reads
  them, and ``est_pair`` gives them only while the engine stays enabled, so
  a solver run that a disable interrupts rests on argument.
  ``state_pair`` assumes the write-back data while ``wb_req`` is 1, which
  ``ctl_pair`` gives for ``wb_onu`` and, after a load, for ``wb_sta``, and
  ``track_pair`` for the loop's outputs only with equal inputs.
- The power-up words of the macros, the power-up state of the bridge, the
  timing of BIST and the absence of a load request while one waits are
  assumed. The BIST read words of the delay line's macros are not
  compared, and that every ``line_valid`` belongs to a word that entered
  ``line_lat`` cycles before is argued from the flag line.
- The free idle edges of ``track_pair`` cover the loop's gate under this
  mutant as well: a free input held at 1 gives the mutant's gate and one
  that follows ``flush_window`` gives the original's. Its inputs, however,
  are the same in both copies in every cycle, while ``ctl_pair`` gives
  ``trk_lanes`` only while ``trk_valid`` is 1 and ``trk_m0`` and ``trk_f0``
  only at ``trk_start``. The loop's step therefore needs ``track_pair`` with
  inputs that differ when they are not read.
- The last step of the loop-gate argument, that no burst ends before its
  loop starts, applies here too, since the write-back reads F.
  ``out_writeback`` and the proofs that it rests on show it for the
  original design. They were not repeated for this mutant, whose gates
  pass every edge.

For ``flush_window`` inverted in the loop's gate, ``track_pair``,
``track_reads``, ``input_spacing``, ``dly_spacing`` and ``out_writeback``
prove every step of the argument in section `Mutants`_. Only the loop's
clock differs between the two designs, so as long as the loop's outputs
agree wherever the rest of the design reads them, the loop sees the same
inputs in both and the same edges with a reset, a run or a start.

``track_pair`` clocks two copies of ``acq_track`` with the same inputs
through two ICG models. Each gate passes every edge with ``rst``,
``trk_run`` or ``trk_start``, and any other edge that a free input of its
own selects, which covers ``flush_window``, its inverse and ``test_mode``.
The proof shows that ``trk_m``, ``trk_phase`` and ``trk_integ`` are the same
in both copies in every cycle, and ``trk_f`` in every cycle after a cycle
with ``trk_run`` at 1. It assumes that the first edge is a reset and that
``trk_run`` at 1 without ``trk_start`` follows a cycle with ``trk_run`` or
``rst`` at 1. The power-up reset reaches the loop's first edge, because
its gate passes every edge with ``rst_core``. A flag in the harness marks
the cycles in which every loop edge since the last start or reset had
``trk_run`` at 1, and the invariants state what agrees then: F, 12 F,
every valid flag, count and sum, and the data of each pipeline stage while
its flag is set.

The solver cannot compare two copies of a multiplier or of the word terms'
adder tree in time, so ``track_pair`` cuts the outputs of every product sum
(``acq_track_mac``) and of ``acq_track_terms`` in both copies. A cut output
takes any value, and an assumption makes it the same in both copies
whenever its inputs are the same. Two copies of one circuit always behave
that way, so the cut only adds behaviour. The sine tables are mapped to
logic before the proof, because a ROM left as a memory holds any contents
in the induction step and gives false counterexamples there.

``track_reads`` reads the whole top level and cuts the nets that feed the
output sequencer (``run``, the settings, the burst records, the line and the
state load). It proves the second assumption of ``track_pair``, and it
proves that every seed or update that reads the loop and every write-back
while ``looping`` is 1 follows a cycle with ``trk_run`` at 1. Its only
assumption is that the first edge is a reset.

Each bad case runs the same harness on a mutant that mutate.py writes at
build time. In the loop's, an idle edge adds 12 F to the phase, and the
two copies part in step 5. In the output sequencer's, a tstart sets ``looping``
even without a solution, so that the loop counts as running in a cycle that
follows one with ``trk_run`` at 0.

The last step is that ``looping`` is 1 at every write-back. A burst that
ended before its loop started would write back the F of an earlier burst,
which can differ between the two designs. Two facts exclude that: two
tstarts reach the output sequencer at least a training field apart, and a
burst's solution is in its record before its last training word (w0 + 63)
reaches the line output. Both cross the delay line, whose flag line has 503
stages, so the step is proved in three parts. Each part runs on its own
harness, and every assumption of a part is proved by another part.

``input_spacing`` reads the whole top level. It cuts the data paths, the
correlator's hit and phase, the solver's results, the record queue's full
flag, the state load, the settings, the register accesses of the bridge
and the BIST and host controls, which only adds behaviour. Its
only assumption is that the first edge is a reset. At the line input it
proves that:

- a tstart enters the line only with its word, and only when 63 or more
  valid words entered since the last tstart or since the line was cleared;
- ``line_lat`` is in range, and it changes only at an edge that clears the
  line, so the entry stage holds while words are in the line;
- a record is pushed only when every earlier tstart has entered the line
  and the last record has its solution, never at two edges in a row and
  never after an edge with the queue full, and every tstart that enters has
  its record;
- a solution comes only while its record waits for it, at most 100 edges
  after the burst's last training word entered the line, and before the
  next last training word enters.

A ghost counter gives the valid words since the last tstart, saturating at
63, and a clear sets it to 63. Other ghost registers count the records
pushed and the tstarts entered, and the edges since a last training word
entered while its solution is outstanding. The invariants tie these to the
correlator's valid bits, the input sequencer's training index and solver
hand-off, the estimators' control pipeline and the solver's pass and step.
The solution comes 99 edges after the last training word enters: six edges
of the estimators' pipeline, then the solver's 93. A solver run that a
disable interrupts can go on while the engine runs again, but the next
start restarts it, so the invariants bound only the run of the burst that
waits.

``dly_spacing`` reads ``acq_dly`` alone, on its own clock with one edge a
solver step, and takes the facts of ``input_spacing`` as assumptions. It proves at the line
output that:

- a tstart leaves only with its word, and only when 63 or more valid words
  left since the last tstart or since the line was cleared;
- every tstart that leaves finds a record that no earlier tstart took;
- when the last training word of a burst leaves while no later record has
  been pushed, that burst's solution has come.

Ghost registers give each stage of the flag line the gap count after its
word, the count of tstarts up to its word, and a flag on a last training
word that entered while its solution was outstanding. They shift with the
line, and the invariants tie each stage to the stage below it. The
flagged word's age is the number of stages it has travelled, and every
word travels at least 182 stages, so the flag never reaches the output
within the 100 edges of the solution. The tstarts above a stage are fewer
than the stages of the line, so their count never wraps.

With the gap labels alone, the induction over the whole line ran out of
its 600 s, as that of ``line_spacing`` did, while 64 stages at a time
finished in 18 s to 63 s. With the record counts and the flag, a part of
64 stages took
324 s at the top of the line and did not finish in 6 minutes at the
entry stages, and a part of 32 stages took 124 s. The proof therefore runs
in 32 parts of 16 stages (``dly_spacing_0`` to ``dly_spacing_31``), which
took 19 s to 79 s each in the run of the proof table. Each
part asserts the invariants of its own stages and assumes that those of
the stage above its last stage held at the edge before. The parts together
cover the line by induction over time: at the first edge at which an
invariant fails, every invariant held at the edge before, so the part that
owns the failing stage has its assumption met and catches the failure.
Only part 0 states the goals at the line output. prove.py passes the stage
count to every part, and the harness stops at elaboration when the line
has another length.

``out_writeback`` reads ``acq_burst_out`` with ``acq_burst_rec`` alone, on
its own clock with one edge a solver step. It proves that a burst which still holds its
record at its last training word finds the solution there, so no seed is
late, and that every write-back comes while ``looping`` is 1. Its
invariants relate the records in the queue to the bursts whose tstarts
have not yet left the line, every record but the newest to its solution,
and the training index to the gap since the burst's tstart.

=================  ==================================================  =================
Proof              Assumption                                          Proved by
=================  ==================================================  =================
``input_spacing``  the first edge is a reset                           power-up reset
``dly_spacing``    the first edge is a reset                           power-up reset
``dly_spacing``    ``line_lat`` in range and held while the line       ``input_spacing``
                   runs; tstarts that enter 63 or more words apart;
                   records, tstarts and solutions at the line input
``dly_spacing``    the stage above the part held at the edge before    the next part
``out_writeback``  the first edge is a reset                           power-up reset
``out_writeback``  tstarts at the line output 63 or more words         ``dly_spacing``,
                   apart; every tstart finds its record; the solution  part 0
                   of the newest record in by its last training word
``out_writeback``  pushes and solutions as ``input_spacing`` gives     ``input_spacing``
                   them
``track_pair``     ``trk_run`` at 1 without ``trk_start`` follows a    ``track_reads``
                   cycle with ``trk_run`` or ``rst`` at 1
=================  ==================================================  =================

Each unit harness takes one solver step for each edge of the unit's own
clock, and ``input_spacing`` proves its facts at every step of the top
level, with each ghost register on the clock of the unit that assumes it
(``clk_dly`` or ``clk_ctl``). Every gate passes the edges with
``rst_core``, so the first edge of every unit is a reset. The delay line's
clock passes every edge of the control clock. An edge that only the delay
line's clock passes comes while BIST runs with the engine disabled, so it
clears the line. The control clock's last edge before it had ``run`` at 0
as well, since the control gate closes only after two such edges. A ghost
register that a clear resets therefore holds the same value on either
clock in every cycle, and ``out_writeback`` can take on its own clock what
the other two proofs show on the delay line's.

Together with ``track_reads``, every read of the loop's outputs then
follows a cycle with ``trk_run`` at 1, where ``track_pair`` shows that they
agree. The join of
these proofs, in which each assumption is a guarantee of another proof on
the same signals, is argued and not proved by a tool, as for the pairs
above. No proof rests on itself through the others, since the parts of
``dly_spacing`` assume each other only in the direction of the top stage,
and no assumption reads a later edge. No step of the argument is left
without a proof.

Each bad case leaves the invariants out, so that it fails on a goal itself:

- ``input_spacing_case`` runs on an input sequencer whose training field
  ends after its first word (this copy takes the original file's place).
  Bounded model checking to 60 steps finds a record pushed while the last
  one still waits for its solution, in step 35.
- ``dly_spacing_case`` runs part 0 on a flag line that a clear does not
  empty, and a tstart that the reset left in the line leaves without its
  word, in step 1.
- ``out_writeback_case`` takes tstarts at any spacing, and a second tstart
  in training ends the burst before its loop starts, in step 4.
- ``out_writeback_late`` drops the solution's timing, and to 140 steps it
  finds a burst whose last training word comes before its solution, in
  step 64.

The solution's timing at the line input and through the line has no bad
case of its own. A bounded run that finds a solution later than its limit
needs a whole training field and the solver's 93 edges, some 360 steps of
the top level, and one that carries a late solution to the line output
needs some 250 steps of the line. Both were tried, with the limit at 98
edges in ``input_spacing`` and at 200 edges in ``dly_spacing``, and both
were stopped after 5 minutes, at steps 113 and 222, where each step had
grown to more than 10 s.

``track_writeback`` and ``line_spacing`` were the first attempts at this
step. ``track_writeback`` states the property at the top level with only
the data paths cut, together with the invariants of the output sequencer
that hold without any timing. Its base case passes, and its induction fails
on a state in which a burst waits in training for its solution and the
next tstart reaches the line in the following cycle. ``line_spacing``
labels every stage of the flag line with the training index of its word
on the top level, and its induction ran out of its 600 s at depth 4. With
only the invariants of the input sequencer and the correlator, that
induction passes at once, which is where ``input_spacing`` started.

tests/formal/track_gate/ also holds four earlier harnesses, which ``make
prove-mutants`` does not run: ``track_writeback``, ``line_spacing`` and
these two.

- ``track_gate`` is a miter of the original and the mutated top level. Every
  unit but the output sequencer, the loop, the run history and the clock
  gates is cut in both copies, and its outputs are assumed equal in both.
  Every flop starts at 0. The assertions are the outputs of the output
  sequencer, with the seed bus and the write-back compared only when they
  are valid. Bounded model checking (``python3 tests/formal/prove.py
  track_gate``) found no counterexample in steps 0 to 14 and had not
  finished step 15 when its 600 s ran out. A difference at this scope needs
  a loop that runs for a block of four words and moves its integrator,
  which takes about 20 cycles (40 steps).
- ``loop_reads`` covers a write-back after a cycle with ``trk_run`` at 0 in
  the original design at the same scope, and ``python3
  tests/formal/prove.py loop_reads`` reaches it in 9 steps. The output
  sequencer alone therefore does not keep the loop's outputs from being
  read after an idle cycle, which is why the write-back step must include
  the delay line, the input sequencer and the solver.

Open items
----------

The ``STATUS`` fields for descriptors held and bursts in the line are read
only while they are 0. The busy window of ``MEM_CMD`` is shorter than one
register access, so ``MEM_CMD`` written while busy cannot be reached from the
register port. The bench does not check ``scan_out``, which only the netlist
drives. The random-start repetition had to run with assertions off, because
the latency-range assertion in ``acq_dly`` is not held off by the reset and
fails at the first edge when ``run`` starts at 1. ``missed_window`` and
``tracking`` fail on the RTL as it stands, as the bench results above give.

Gate-level checks
-----------------

Two checks simulate a netlist that the flow writes: a scan shift through
every chain and a reset from an all-unknown state. Both run in Icarus
Verilog, take the netlist as their only argument and write their files under
build/gate/. The sign-off netlist is build/typhoon_acq/6_final.v, but you can
give either check any netlist of the flow:

.. code-block:: sh

   python3 scripts/scan_shift.py build/typhoon_acq/6_final.v
   python3 scripts/reset_sim.py build/typhoon_acq/6_final.v

The PDK has Verilog models for the RVT cells only. Each check therefore
writes a run-time cell library that repeats every model for the LVT and SLVT
names, with the timing sections removed and a 10 ps clock-to-output delay on
every flop and latch. The clock tree and the clock gates have no delay in
simulation, so without that delay a flop on a later branch could take data
that a flop on an earlier branch launched at the same edge. The clock gates
are the PDK's ICGx1 model and the SRAMs are the behavioural models in
tb/models/. Apart from the clock-to-output delay the simulation has no
timing, so it checks the connections and the function of each path and not
its timing, which is left to STA in each mode.

Scan shift
~~~~~~~~~~

``scan_shift.py`` first traces each chain in the netlist, from
``scan_out[i]`` back to ``scan_in[i]``. A chain passes the trace when:

- only scan flops (SI to QN), buffers and inverters lie on it,
- every flop on it is clocked from the chain's own port through buffers and
  clock gates (``clk_core`` for chains 0 to 14, ``clk_reg`` for chain 15),
- it ends at its own scan input.

Every scan flop of the netlist must also sit on exactly one chain, so a ring
or a stub that leaves the chain fails the trace. SDFHx1 has a QN output
only, so a chain of L flops and k inverters returns its input L cycles later,
inverted when L + k is odd.

The testbench then holds ``test_mode`` and ``scan_en`` at 1 and both resets
released, and runs both clocks in phase at the 10 ns shift period. In
``test_mode`` every clock gate is open through its test enable. Each scan
input is driven for 2 Lmax + 32 cycles, where Lmax is the longest chain, with
a random pattern in which each bit flips with a probability of 1/16. Long
runs keep the switching of the logic between the flops low, which makes the
run about three times faster than a pattern that flips half its bits. From
cycle L on, ``scan_out[i]`` is compared at each falling edge with the input
of L cycles before. A chain passes the shift when no bit differs or is X or
Z, more bits than its length are compared and at least 8 edges of the
pattern pass through it.

The script prints one line for each chain after the trace and after the
shift, then a summary, and exits with 1 when any chain fails either part.

Reset from an unknown state
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``reset_sim.py`` starts the netlist with every flop and every SRAM output at
X, since Icarus initializes nothing. The testbench runs ``clk_core`` at
941 ps and ``clk_reg`` at 8 ns, holds ``test_mode``, ``scan_en`` and every
input at 0, and asserts both resets from time 0 to 32.1 ns. That is the
minimum reset of the specification (section Clocks and resets), which spans
34 ``clk_core`` and 4 ``clk_reg`` edges. After the release it waits 8
``clk_reg`` cycles, which cover the 4 cycles of synchronizer latency, and
then watches 2,000 ``clk_core`` cycles of idle. Each output is checked at
every change and at every clock edge.

===================  ============================  ====================
Output               In reset                      In idle after reset
===================  ============================  ====================
``smp_out_valid``    0 from 1 ps after assertion   0
``seed_valid``       0 from 1 ps after assertion   0
``dsc_ready``        0 from 1 ps after assertion   0
``reg_ack``          0 from 1 ps after assertion   0
``smp_out_first``    shown                         0
``smp_out_lane``     shown                         0 on every bit
``smp_out_data``     shown                         0 on every bit
``seed_data``        shown                         0 on every bit
``reg_rdata``        shown                         0 on every bit
``scan_out``         shown                         shown
===================  ============================  ====================

The idle values follow from the interface document. After a reset the engine
is disabled and no request is open, so every flag is 0, and each data bus is
0 because its flag is 0. An X, a Z or a 1 fails. ``scan_out`` follows the
last flop of each chain in function mode, which the specification leaves
open. The script prints the state of each output in reset and in idle and
exits with 1 on any failure.

The check sees a missing reset only where the unknown value reaches an
output in idle. After the reset every ``clk_core`` clock gate closes, so an
unknown flop behind a closed gate stays hidden until the engine is enabled
or a register is accessed. For example, a netlist in which the
``CTRL.enable`` flop (``u_regs.ctrl_enable``) has no reset passes the check,
because ``run`` is reset and the register file's clock stops before it can
load the unknown enable.

``reset_sim.py --rtl`` runs the same testbench on the RTL of design.json.
Icarus Verilog 13 cannot elaborate the RTL. It rejects the continuous
assignments to elements of unpacked arrays of variables in ``acq_diff`` and
the assignments of whole unpacked arrays in ``acq_track`` and
``acq_track_lane``, so the RTL run fails at compilation.

Memory BIST on the final netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make bist-final`` runs ``scripts/bist_sim.py`` on build/typhoon_acq/6_final.v
with the same run-time cell library and SRAM models as the two checks above.
The testbench (tb/gate/bist_tb.sv) holds both resets for 100 ns, reads ``ID``
to see that the register port answers, writes ``BIST_CTRL``, reads
``STATUS`` to see BIST busy and then polls ``BIST_STAT`` until its done bit
is set, for at most 400 reads. It prints one line for each of the nine
macros, in the order of the fail bits, and the script exits with 1 when any
macro fails, BIST is never seen busy or never finishes, or a line is
missing.

.. code-block:: sh

   python3 scripts/bist_sim.py build/typhoon_acq/6_final.v

The RTL bench's ``bist`` run and sign-off's gatesim cover BIST as well, but
judge only the whole ``BIST_STAT`` word. This check names the macro.

Bad cases
~~~~~~~~~

Three generators in tests/cases/ derive bad netlists from a good one, and each
check must fail on them:

.. code-block:: sh

   python3 tests/cases/scan_chain_break.py NETLIST build/gate/cases/scan_swap.v --mode swap
   python3 tests/cases/scan_chain_break.py NETLIST build/gate/cases/scan_gate.v --mode gate
   python3 tests/cases/reset_loss.py NETLIST build/gate/cases/reset_loss.v
   python3 tests/cases/sram_rdata_stuck.py NETLIST build/gate/cases/sram_rdata_stuck.v

=======================  ==============================================  ======================
Case                     Change                                          Expected failure
=======================  ==============================================  ======================
``--mode swap``          SI of the 100th and the 200th flop from         trace: chain 3 is 100
                         ``scan_out[3]`` exchanged, so 100 flops close   flops shorter and 100
                         into a ring                                     flops are on no chain
``--mode gate``          SE of ``u_cg_track.u_icg`` tied low, so the     shift: 14 of the 15
                         loop's flops take a clock in shift only when    ``clk_core`` chains
                         the gate's function enable is 1                 show X at ``scan_out``
``reset_loss.py``        the gates from ``rst_reg`` to the D input of    ``dsc_ready``,
                         ``u_bridge.req_level`` copied for that flop     ``reg_ack`` and
                         alone with the reset tied off, so the request   ``reg_rdata`` X in idle
                         level keeps its X after the reset
``sram_rdata_stuck.py``  ``rd_out[5]`` of ``u_dly.u_mem[2].u_ram`` left   BIST: ``u_dly.u_mem[2]``
                         open and its net tied to 0                      fails, the other eight
                                                                         pass
=======================  ==============================================  ======================

The flops of the five flags cannot serve as the reset case. With the reset
term tied off in each of them in turn the check still passes, because each
one loads a value made from other reset state at every edge of the reset.
The request level instead holds its value while ``reg_req`` is 0. Its
X crosses into the core through the request synchronizer and makes the
enable of the register file's clock gate X, and from there it reaches
``CTRL.enable``, ``run`` and the descriptor queue.

Results
~~~~~~~

The final netlist is that of run eco-s, and all three checks pass on it.

=====================  ===============================================  ========  ==========
Check                  Result on the final netlist of eco-s             Compile   Simulate
=====================  ===============================================  ========  ==========
``make scan-shift``    trace and shift pass, 13,632 of 13,632 scan      16 s      121 s
                       flops on 16 chains; chains 0 to 13 of 903
                       flops, chain 14 of 900 and chain 15 of 90; 254
                       to 444 buffers on each ``clk_core`` chain and 5
                       on chain 15 (the ECO's hold delay cells among
                       them), no inverter
``make reset-sim``     every output known and 0 in idle after the       13 s      11 s
                       reset
``make bist-final``    all nine macros pass                             14 s      23 s
=====================  ===============================================  ========  ==========

Sign-off's gatesim check of signoff-q, which runs the testbench on the final
netlist, passed 24 of 24 items.

Before the final layout, both checks were run on netlists written from the
placed database (chains stitched, no clock tree) and from the clock-tree
database (with the buffers that its repair adds to the chains), and the
reset check also on the synthesized netlist. These runs belong to the build
that ended in route-a, whose final netlist held the same 13,025 scan flops.
Each run uses one job, and the times are wall-clock times of the whole
script with up to four runs side by side.

===========================  ===================================  ==========  =========
Netlist                      Result                               Scan shift  Reset
===========================  ===================================  ==========  =========
placed                       both pass; 15 chains of 853 to 863   147 s       23 s
                             flops and one of 90, 13,025 flops
clock tree                   both pass; 68 to 350 buffers on      170 s       28 s
                             each ``clk_core`` chain
synthesized                  reset passes                                     19 s
bad cases from placed        each fails as in the table above     284 s       144 s
                                                                  (both)
===========================  ===================================  ==========  =========

The bad cases derived from the clock-tree netlist fail in the same way, with
simulations of 106 s (gate), 161 s (swap) and 158 s (reset).

Of the scan shift time, about 25 s goes to reading the netlist, the trace
and the compilation, and the rest to the simulation. An X that spreads
through the design slows the reset simulation down about tenfold, as the
bad case shows.

The bad cases (``make scan-shift-case``, ``make reset-sim-case`` and
``make bist-final-case``) were run on the final netlist of eco-s by ``make
signoff`` and each failed as required; the table of bad cases above describes
how each is derived.
On the final netlist of route-a, ``make bist-final-case`` failed
``u_dly.u_mem[2]`` alone and passed the other eight.
