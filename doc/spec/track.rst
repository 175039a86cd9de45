The loop derotates lanes 0 to T - 1 of every valid word, first by its
carrier phase and then by its matrix, and compares each output with a
reference. The errors of a block of four valid words are summed into one
accumulator set. When a block is complete, the sums are turned into a small
generator matrix and a phase error, which update M, the phase and the
frequency integrator within 8 cycles. The model in ``model/track.py``
(class ``Track``) is bit-exact and cycle-accurate against the RTL.

Because a common phase commutes with M, the order below gives the same
result as v = e^{-j(theta + l Omega)} (M r). The phase is applied to the
8-bit samples and rounded back to 8 bits, so both the rotation and the
matrix products take 8-bit samples. The matrix products use the top 10
bits of each part of M and the update products the top 8 bits.

Every product sum is built from radix-4 Booth partial products that are
compressed to carry-save form (``acq_track_mac``). The carry-propagate add
of the matrix products has its own stage. The phase derotation resolves its
sums inside ``acq_track_mac`` (parameter ``RESOLVE``), so that synthesis with
the hierarchy kept sees the whole path in one unit.

``acq_track_terms`` forms the error terms of all lanes and sums them over
the lanes, so the E4 path from the stage registers to the word registers
also stays in one unit. The reference flags of the last stage are decoded
one cycle early into per-lane registers: the train flag, two copies of the
Y-active flag and two copies of the X-double flag. Each copy drives a
bounded load. Synthesis merges equal registers, so the second copy of each
flag takes the synchronous reset. It differs from the first copy only while
no valid word is in that stage.

Ports
~~~~~

=================  ====  =====  ==============================================
Port               Dir   Width  Meaning
=================  ====  =====  ==============================================
``clk``            in    1      gated ``clk_core`` of the loop
``rst``            in    1      synchronous reset, active high
``trk_valid``      in    1      a word is on ``trk_lanes``
``trk_lanes``      in    T*32   lanes 0 to T - 1 of the word, sample format
``trk_start``      in    1      load ``trk_m0`` and ``trk_f0``, clear the rest
``trk_m0``         in    128    seed matrix, seed bus format
``trk_f0``         in    32     seed frequency word
``trk_train``      in    1      1 = data-aided, 0 = decision-directed
``trk_j``          in    6      training word index j of word w0 + j
``trk_p``          in    4      sync phase p of the burst
``trk_run``        in    1      0 = idle, state frozen, pipeline emptied
``mu_rot``         in    4      matrix gain, ``LOOP[3:0]``, reset 4
``mu_phase``       in    4      phase gain, ``LOOP[7:4]``, reset 6
``mu_freq``        in    4      frequency gain, ``LOOP[11:8]``, reset 5
``trk_m``          out   128    M, m00 in the low bits, 1.0 = 16384
``trk_f``          out   32     frequency word F, 2^32 = 2 pi per symbol
``trk_phase``      out   16     theta[31:16], phase at lane 0 of the next word
``trk_integ``      out   24     frequency integrator, signed, units of F
=================  ====  =====  ==============================================

Every output comes straight from a state register. The reset values of the
gains are the ``LOOP`` reset values in ``acq_pkg``.

State
~~~~~

=============  ======  =======================================================
Register       Width   Content
=============  ======  =======================================================
``m_state``    128     M, four complex entries of two signed 16-bit parts
``theta``      32      carrier phase of lane 0 of the next word, 2^32 = 2 pi
``f_base``     32      seed frequency word, loaded at start and moved by the
                       frequency detector
``freq``       32      F = f_base + integ, one cycle behind ``integ``
``f12``        32      12 F, one cycle behind ``freq``
``integ``      24      signed frequency integrator, saturating
=============  ======  =======================================================

All arithmetic on ``theta``, ``f_base``, ``freq`` and ``f12`` is modulo 2^32.
Every right shift below is arithmetic (floor), and every product is exact.

Word pipeline
~~~~~~~~~~~~~

A word sampled at edge t passes through the stages below. Stage registers
carry the valid bit, ``trk_train`` and the reference bits of each lane
beside the data.

=======  ==============================================================
Edge     Content after the edge
=======  ==============================================================
t        sample, cosine and sine of each lane (E0)
t + 1    phase-derotated sample r', 8 bits (E1)
t + 2    matrix products, two carry-save halves per output (E2)
t + 3    output v (E3)
t + 4    error terms of the word, summed over the lanes (E4)
t + 5    block accumulator (E5)
=======  ==============================================================

**Lane phase.** In the input cycle the lane phase index is formed from
``theta`` and ``freq``, or from 0 and ``trk_f0`` when ``trk_start`` is 1:

    P_l = (theta[31:20] + (l F mod 2^32)[31:20]) mod 2^12,  index_l = P_l[11:4]

**Sine table.** S(k) = floor(127 sin(2 pi (k + 0.5) / 256) + 0.5) for
k = 0 to 63, so every entry is the value at the centre of its bin. With
q = index[7:6] and k = index[5:0], (cos, sin) is (S(63 - k), S(k)),
(-S(k), S(63 - k)), (-S(63 - k), -S(k)) and (S(k), -S(63 - k)) for q = 0
to 3.

**Phase derotation.** With x = XI + j XQ and y = YI + j YQ,

    x'_re = (XI c + XQ s + 128) >> 8,  x'_im = (XQ c - XI s + 128) >> 8

and the same for y. The results fit 8 bits (at most 127 in magnitude).

**Matrix.** Each part of M is cut to its top 10 bits, mh = m >> 6, with
M as it stands in the cycle before edge t + 2, which forms the E2 products.
Output x is

    v_re = (mh00_re x'_re - mh00_im x'_im + mh01_re y'_re - mh01_im y'_im + 64) >> 7
    v_im = (mh00_re x'_im + mh00_im x'_re + mh01_re y'_im + mh01_im y'_re + 64) >> 7

and output y uses m10 and m11. Each sum is exact in 20 bits, and v fits
12 bits (at most 2032 in magnitude). The cut is a floor, so M reads up to
63 LSB low in this path. That is a gain error below 0.4 %, which the gain
term of the loop takes out.

References and errors
~~~~~~~~~~~~~~~~~~~~~

Each lane and polarization has a reference sign sd = s_re + j s_im with
s = +-1, an active flag and a weight w.

In training, k = 12 j + l - (p + 1) and the reference sign is that of
(1 + j) j^k: (+, +), (-, +), (-, -) and (+, -) for k mod 4 = 0 to 3. X is
always active. Y is active in half B (k >= 384) with the same sign as X. In
half A, Y is inactive and X has weight 2, so that both halves give the
phase detector the same gain. Otherwise w = 1.

In decision-directed mode both polarizations are active with w = 1 and
s_re, s_im are the signs of v_re, v_im (0 counts as positive).

With d = 32 sd for an active polarization and d = 0 otherwise, the error is
e = d - v. For polarizations a and b the lane term is

    u_ab = e_a conj(sd_b) w_b      (w_b = 0 when b is inactive)

and the five error terms of a lane are:

==============  ===========================================================
Term            Value
==============  ===========================================================
gamma           Re u_xx + Re u_yy
eta             Im u_xx - Im u_yy when Y is active, else 0
kappa_re        Re u_xy - Re u_yx
kappa_im        Im u_xy + Im u_yx, or 0 in half B of the training
quad            -(Im u_xx + Im u_yy)
==============  ===========================================================

``quad`` is the weighted sum of Im(v conj(sd)), the phase detector.
``gamma`` measures the gain. ``eta``, ``kappa_re`` and ``kappa_im`` are the
rotation components about the S1, S3 and S2 axes. A rotation about the
axis of the training state acts on that state as a common phase, so it is
masked where it cannot be told from the phase: the S1 term in half A and
the S2 term in half B.

Block accumulator
~~~~~~~~~~~~~~~~~

The five terms of a word are summed over the lanes and registered (E4),
then added into five 20-bit accumulators (E5). A flag ``done`` is set at
the edge that adds the fourth valid word of a block, so after that edge the
accumulators hold the complete block. This is the accumulated-error
register. In the next cycle the accumulators restart from zero (plus the
word arriving in that cycle, if any). Blocks count valid words only, so
two captures are always at least 4 cycles apart. The 20-bit width holds
the worst case for T up to 4.

Update
~~~~~~

In the cycle after a capture (U1), with Q_FAR = 4 T 128 = 1024:

* far = gamma > Q_FAR. This is the case when the block's phase error is
  beyond 90 degrees, because then Re(v conj(sd)) sums to a negative value.
* q = sign(quad) Q_FAR when far (with sign(0) = +1), else quad clamped to
  [-Q_FAR, Q_FAR]. A far training block that follows a far training block
  keeps the sign of that block's q, so that noise on quad cannot hold the
  phase near 180 degrees.
* q_step = q in the payload. In a training block (its last word is a
  training word) q_step = sat(2 q' - P, 2 Q_FAR), where q' is q with the far
  value doubled to 2 Q_FAR, and P is the part of the last two steps that
  has not yet reached the block (see `Training step`_).
* a = G(gamma, mu_rot + 3), b = G(eta, mu_rot + 1),
  c_re = G(kappa_re, mu_rot + 1) and c_im = G(kappa_im, mu_rot + 1), where
  G(x, s) = ((4x >> (s - 1)) + 1) >> 1 saturated to [-511, 511].

The shift 4x >> (s - 1) is registered in U1, and the rounding and
saturation in U2, with ``enable`` = not far. The rounding is left to U2
because only the matrix update needs it. The generator is

    g = [[a + j b, c_re + j c_im], [-c_re + j c_im, a - j b]]

which is a real gain plus a traceless anti-Hermitian rotation, so an
update never changes the common phase of M. The common phase is left to
theta.

The phase and frequency steps are registered in U1:

    phase step = (q_step << 24) >> mu_phase     (modulo 2^32)
    freq step  = (q << 12) >> mu_freq

In the next cycle (U2) the phase and the integrator take the step:

    theta += phase step
    integ = sat24(integ + freq step)    (when not far)

``freq`` follows ``integ`` one cycle later and ``f12`` one cycle after
that.

Training step
~~~~~~~~~~~~~

The step of a block reaches the words two blocks later (see `Phase
pull-in`_), so a larger gain would ring. In training the loop therefore
subtracts the steps that are still on their way. With q1 and q2 the
q_step values of the last two blocks, registered in U1 and cleared with the
pipeline,

    P = ((q1 + floor(3 q2 / 4)) x 201) >> (mu_phase + 2)

is registered in two steps, the product in U2 and the shift in U3, and is
used by the next block. 201 / 256 is pi/4 to
0.1 %, so P is twice the phase that those steps still owe the block, in
units of q. The doubled step with this prediction settles the phase about
twice as fast as the plain step and does not ring. It saturates at 2 Q_FAR,
which turns the phase by 45 degrees a block.

Frequency detector
~~~~~~~~~~~~~~~~~~

A block's phasor is I + jQ with I = sat8((Q_FAR - gamma) >> 4) and Q =
sat8(quad >> 4), which is 64 times the block's mean v conj(sd) / 64. Every
word also carries the turn of lane 0's derotation since the word four words
earlier, less 48 F:

    turn = ((index - index_4) << 4) - (F[26:15] + F[27:16])    (12 bits)

with index and F those of lane 0's phase lookup for the word (``theta[31:24]``
and ``freq``, or 0 and ``trk_f0`` on a start). The block accumulator sums
the four turns into a 14-bit register S, in units of 2^20 of the phase, so
that the phasor's turn from one block to the next plus S / 4 is 48 (omega -
F), the frequency error over the 48 symbols between the blocks. The
accumulator also keeps F[26:10] of the block's first word, f1, and the sum
A of the three other words' F[26:10] - f1, each wrapped to 17 bits.

In U1 the loop registers the cross and dot products of the block's phasor
with the previous one,

    C = Q I_prev - I Q_prev,  D = I I_prev + Q Q_prev

and, from the sine table of the lanes, whose entries lie at the centres of
their bins,

    b = (-S >> 6) mod 256,  r = S[5:0] - 32, or 32 when S[5:0] = 0

with (c, s) the table's entry for index b. Turning the previous phasor by
the table's angle turns C into C' = c C - s D, which is 128 times the cross
product of the turned phasors and is registered in U2. The table turns by
-S / 4 + r / 4 (units of 2^20), and the step adds back the r / 4. In U2 the
loop also registers the steps of F that the block's words did not see, in
units of 2^10, as F stands in that cycle,

    ahead = wrap17((f_base + integ)[26:10] - f1) - (A >> 2)

C' is about 2^19 sin e, with e the frequency error over the 48 symbols.
Because the previous phasor is turned first, e is small once the loop
follows the burst, so neither the phasors' magnitude nor the sine bends the
measure. In U3 the step is registered,

    f step = ((217 C' + 43648 r - (ahead << 13)) >> 3) >> g

which is 16 x 217 C' / 128 + 16 x 341 r - 1024 ahead before the shift.
16 x 217 is 2^32 / (2 pi 48 4096) and 16 x 341 is 2^18 / 48, both to
0.1 %. Taking off ``ahead`` makes the step that of the error still
left, since the block's error was measured against the F of its own words.
g counts the blocks since the start: 0 up to block 5, 1 up to block 8, 2 up
to block 12, 3 up to block 19, 4 up to block 35, 5 up to block 63 and 6 from
then on. In U4 ``f_base`` takes the step, so ``freq`` follows at capture +
5. The first block of a burst and the first block after ``trk_run`` was 0
have no previous phasor and give no step.

The matrix update is M += (g M) >> 10 with rounding, one entry a cycle in
the order m00, m10, m01, m11. The products use the top 8 bits of each part
of M, mt = m >> 8, so with g_r0 and g_r1 the entries of row r of g and
column c of M the sum is

    S = g_r0 mt_0c + g_r1 mt_1c     (complex, each part exact in 20 bits)
    m_rc = sat16((4 m_rc + S + 2) >> 2)     (each part)

The saturation of the entry and of the integrator is detected from the top
three bits of the sum, which must agree, rather than by comparing the sum.

which is (g M) >> 10 apart from the cut of M. The cut changes a step by
less than 1 % of its size and is 0 when g is 0, so the loop settles to the
same point. Entry (r, c) is issued in cycles U3 to U6. In the issue cycle
column c of M and row r of g are registered as operands, in the next cycle
the products are registered as carry-save halves, and in the cycle after
that the entry is written. The entries are therefore written at capture +
5 to capture + 8. Each entry reads M two cycles before its write, so every
entry of one update reads M from before that update, and the next update
(at least 4 cycles later) reads column 0 after m00 and m10 are written and
column 1 after m01 and m11 are written. When ``enable`` is 0 the products
are computed but not written.

The old value of the entry is registered at the same edge as the products,
taken from M as it stands after that edge, so an entry written at that edge
is passed forward. The write cycle therefore starts from registers only. There the
entry and the two product pairs of each part go through three levels of
full adders to one carry-save pair, which takes a single carry-propagate
add ahead of the saturation. Because captures are at least 4 cycles apart,
the forward never carries data. It keeps the registered entry equal to the
entry in M, which an assertion checks in every write cycle.

Per cycle, while ``trk_run`` is 1 and ``trk_start`` is 0:

    theta = theta + (12 F if a word is taken) + (phase step in U2)

where 12 F is ``f12``.

Loop latency
~~~~~~~~~~~~

=======================  =========  ============================================
Event                    Edge       Note
=======================  =========  ============================================
last word of the block   t          sampled at the input
accumulator complete     t + 5      capture, ``done`` set
steps, scaled terms      t + 6      U1
theta, integ written     t + 7      capture + 2
generator registered     t + 7      U2
m00 written              t + 10     capture + 5
m10, m01, m11 written    t + 11-13  capture + 6 to capture + 8
f_base written           t + 9      capture + 4, frequency detector
freq, f12                t + 8, 9   follow ``integ``
=======================  =========  ============================================

From the accumulated-error register to the last state write the loop
therefore takes 8 cycles, which is the bound. The path is a fixed shift
register of update tokens with no stall or arbitration, so the latency does
not depend on the data or on the valid pattern. The RTL checks it with a
counter that starts at 1 in U1 and is carried along the tokens, the operand
stage and the product stage. An assertion at every matrix write checks
that the count is below 8, so the write edge is at most capture + 8, and
the same check covers the phase and integrator write. A second assertion
checks that no new update issues while the previous one still has entries
to issue. A word sampled at t + 8 or later sees the new phase.

The word path is kept at 5 cycles and the phase step at 2 cycles after the
capture on purpose. Every extra cycle between a word and the phase update
adds delay to the phase loop, and with the reset gains the convergence
check fails noticeably more often with one extra cycle in either place.

Start, run and reset
~~~~~~~~~~~~~~~~~~~~

``trk_start`` loads M = ``trk_m0``, ``f_base`` = ``freq`` = ``trk_f0``,
``f12`` = 12 ``trk_f0`` and ``integ`` = 0. The phase is 0 for the word on
the input in that cycle, so ``theta`` becomes 12 ``trk_f0`` if that word is
taken and 0 otherwise. Every stage after E0, the accumulator, the block
count and every pending update are cleared. The load happens whatever
``trk_run`` is.

While ``trk_run`` is 0 no word is taken, the pipeline, the accumulator and
the pending updates are cleared, and ``theta``, ``integ`` and M hold.
``freq`` and ``f12`` keep following ``integ``, so they hold as well once
settled. The frequency detector, the training prediction and the previous
phasor are cleared, so the detector starts again after a pause.

``rst`` clears every valid bit and sets every state register to 0.

Gains
~~~~~

At the reset gains (4, 6, 5) and full blocks:

* The phase step is about 0.39 times the block's phase error in radians
  (Q_FAR corresponds to sin 90 degrees and gives pi/8). Each unit of
  ``mu_phase`` halves it.
* The rotation step is 1/8 of the block's rotation error. The gain step is
  four times slower, to keep the coupling from phase errors small.
* The integrator takes 2^(12 - mu_freq) per unit of q, about 0.0023 rad
  per word per radian of phase error, and settles with a time constant of
  about 170 words.
* The frequency detector moves ``f_base`` by the whole measured frequency
  error for the first five steps of a burst, then by half, a quarter and so
  on, and by 1/64 from block 64 on. It takes out the seed's error within
  the first few blocks, so the integrator only follows what is left.

Phase pull-in
~~~~~~~~~~~~~

The step of a block reaches ``theta`` two cycles after its capture, so it
first applies to the last word of the block after next. For words without
gaps, with e_m the mean phase error of block m and K = pi/8 x
2^(6 - mu_phase) the step per radian, the linear phase loop is

    e_{m+1} = e_m - K (e_{m-1} / 4 + 3 e_{m-2} / 4)

At the reset gain (K = 0.393) its poles are 0.711 +- 0.439j and -0.422, so
the error falls by a factor of 0.836 a block. That is a time constant of 22
words, with a ring of 45 words period. Note that gaps shorten the delay in
words, because the latency is fixed in cycles, so a burst without gaps
settles slowest. One unit more of ``mu_phase`` (K = 0.196) gives a time
constant of 10 words but halves the pull-in step, and one unit less puts a
pole outside the unit circle (0.778 +- 0.675j).

The solver leaves the common phase of M arbitrary, so the loop can start
from any phase error up to 180 degrees. Beyond 90 degrees the training step
is 2 Q_FAR (45 degrees a block) in the direction of the sign of ``quad``,
and it keeps that direction while the blocks stay far. Near 180 degrees the
sign of ``quad`` is mostly noise, and a step that changed its direction with
it would leave the phase there for many blocks. So the loop pulls in from
every start error.

The solver's frequency word is off by 9.3e-3 rad a symbol rms at 15 dB
with two estimator lanes (Solver arithmetic, section Accuracy). Such an
error turns the phase by 0.45 rad a block, more than the full step, so the
phase loop alone cannot follow it. The frequency detector takes out the
whole measured error in each of its first five steps. Its measure is taken
against the F of the block's own words, and the steps that those words did
not see are taken off, so the two blocks between a step and the first block
that sees it do not step again and the detector does not overshoot. The
previous phasor is turned by the derotation's own turn before the cross
product, so a phase step of 45 degrees between two blocks leaves the
measure unchanged and the phasors' magnitude, which follows the gain of M,
scales only the small error that is left.

The detector's own error is that of the block phasors, about 0.044 rad a
block at 15 dB, or 1.3e-3 rad a symbol for one measure of two phasors. The
halving gears after the fifth step average it down to about 0.4e-3 rad a
symbol rms at w0 + 63, and the phase loop then lags by a few degrees. There
is no closed bound for the pull-in transient, so the figures below are
measured with the bit-exact model.

``tests/unit/track/block_seeds.py --plans 200`` runs the block model, with
the solver in the loop, through 200 segments of sixteen back-to-back bursts
with a word in every cycle, DELAY = 256, random unitary channels, a random
common phase, frequency offsets up to 1e-3 rad a symbol and 15 dB (run
record 20). Of its 3,200 bursts, 3,157 are found and seeded:

==========  =======
Statistic   Degrees
==========  =======
median      2.6
95 %        7.4
99 %        9.8
worst       28.7
==========  =======

At 15 dB with a word in every cycle, at most 0.27 % of seeds are more than
21 degrees off at word w0 + 63, and none reaches 45 degrees. In this run
four of the 3,157 seeds (0.13 %) are over 21 degrees. No update of the payload is more than 10 degrees off. At 20 dB
(``--snr 20``, 50 plans) the worst seed is 6.9 degrees, and with 2 % gap
cycles (``--gap 0.02``, 50 plans) 1 of 781 seeds is over 21 degrees (24.1).
Gaps shorten the loop's delay in words, because the latency is
fixed in cycles, so a burst without gaps settles slowest.

``converge.py --payload 300 --bursts 40 --seed N`` for N = 1 to 12 runs the
loop alone, with seed frequency errors drawn with the solver's 9.3e-3 rms
(up to 28.9e-3) and no gaps. Its 480 bursts give a median of 1.9 degrees at
w0 + 63, 99 % at 7.5 and a worst of 11.7 degrees. One burst, whose seed is
28.9e-3 rad a symbol off, reaches 11.5 degrees in the payload at w0 + 80.
The sweeps over the start error (``--sweep 72``, seeds 1 to 3 at 15 dB and
seed 1 at 60 dB) pass every burst.

Rotation at the end of training
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A block's rotation term is 1024 times the sine of half the rotation about
its axis, so at the reset ``mu_rot`` an update takes out 1/8 of the block's
rotation error. The training field shows two axes at a time. In half A only
X is sent, which lies on S1, so S2 and S3 are corrected. In half B both
polarizations carry the same symbol, which lies on S2, so S1 and S3 are
corrected. A block's update reaches M 10 to 13 cycles after its last word,
so for a burst without gaps the state at word w0 + 63 contains the blocks up
to word w0 + 52. That is 8 blocks of half A and about 4.5 of half B.

While the loop is far, M is not updated, and a start error of 180 degrees
keeps it far until word w0 + 24 (see `Phase pull-in`_). At most three
half-A blocks then correct S2, and from word w0 + 33 on the S2 part of the
error is not seen at all. A seed error that lies on S2 therefore reaches
w0 + 63 whole. Note that a block with phase error phi turns its S2 and S3
terms by phi, so the update can move error between the two axes. Below 90
degrees it grows the error in that plane by at most 0.8 % a block
(\|1 - e^{j phi} / 8\| <= 1.008).

The noise term follows from the cross products. In half A a block sums 8 of
them with weight 2, which gives 8 sigma on each term, with sigma = 5.69 per
part at 15 dB. That is 5.1 degrees rms of rotation. In half B the two cross
products of weight 1 give 5.66 sigma, or 3.6 degrees. An update passes 1/8
of it (0.64 and 0.45 degrees), and an axis keeps (7/8)^2 of its variance a
block while it is seen. From a start error of 0 this gives 1.24 degrees rms
on S2, 1.04 on S3 and 0.78 on S1, or 1.80 degrees in all. The model gives
2.21 degrees rms over 72 bursts (``converge.py --sweep 72 --start-error 0
--rot-error 0``), because the 8-bit samples and the cut of M add to it. The
same run at 60 dB gives 0.77 degrees rms. The 99.7 % point of an error with
this split over the three axes is 2.28 times its rms, or 5.0 degrees. The
channel drifts in the payload only, so drift adds nothing at w0 + 63.

=============================================  =======
Term                                           Degrees
=============================================  =======
seed rotation error on S2, 5 x 1.008^3         5.1
noise at 15 dB, 99.7 % point, 2.28 x 2.21      5.0
polarization drift                             0
limit, rounded up                              11
=============================================  =======

The two terms do not peak in the same burst. The seed term needs a long
pull-in, and a long pull-in leaves S2 fewer noisy blocks, which lowers the
noise to 2.05 degrees rms (``converge.py --sweep 72 --rot-error 0``). At 11
degrees the other polarization leaks in at -20 dB, 5 dB below the noise at
15 dB, so decision-directed tracking starts on a sound matrix and takes out
the rest in the payload. From a start error of 0 the seed's S2 part is
corrected in half A as well, and the error at w0 + 63 is that of the noise
term alone.

Verification
~~~~~~~~~~~~

``tests/unit/track/run_unit.py`` builds the RTL with Verilator (assertions
on), drives generated bursts (channel bursts, random samples and seeds with
extreme values, gaps, idle periods, resets, random gains) and compares all
outputs with the model in every cycle. Its channel bursts draw the seed's
frequency error with the solver's 9.3e-3 rad a symbol rms.
``tests/unit/track/converge.py`` runs the model through bursts with a word
in every cycle, a random common phase, a rotation error of up to 5 degrees,
a seed frequency error drawn with the solver's 9.3e-3 rad a symbol rms,
15 dB SNR and a slow polarization drift over a 2,000-word payload. A burst passes
when the carrier phase error at word w0 + 63 is under 21 degrees (the
figure stated under `Phase pull-in`_), the rotation error there under 11 degrees
(derived under `Rotation at the end of training`_), and the phase error
stays under 10 degrees from word w0 + 80 through the payload. With
``--sweep N`` the check runs N bursts without gaps whose start errors are
spread evenly over the circle, and ``--snr`` sets the noise.
``--start-error`` and ``--rot-error`` set the phase error at word w0 + 1
and the seed's rotation error of every burst, ``--gap`` draws gap cycles in
every burst but the first, and ``--only N`` runs burst N alone with the
stimulus it has in the full run. ``tests/unit/track/block_seeds.py`` gives
the seed figures of the whole block model (`Phase pull-in`_). ``tests/unit/track/synth_track.sh``
synthesizes the unit alone with the commands of the block flow and times
it at SS with a 941 ps clock, 28 ps setup uncertainty, a 5 % derate and
100 ps input delays, after ``repair_design``. With ``FLAT=1`` it flattens
the unit before technology mapping, so that you can compare the mapping
across unit boundaries.
