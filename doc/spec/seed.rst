The solver ``acq_seed`` turns the Stokes sums of both training halves into the
derotation matrix M and the differential sum into the frequency word F. It
uses one CORDIC with three lanes of 20 bits (lane A decides the direction in
vectoring mode, lanes B and C follow it) and a 32-bit angle register, a
shared input normalizer and a small sequencer. Every solve takes exactly
``L_SOLVE`` = 93 cycles.

Ports and timing
~~~~~~~~~~~~~~~~

====================  ====  =====  ==================================================
Port                  Dir   Width  Meaning
====================  ====  =====  ==================================================
``clk``, ``rst``      in    1      unit clock, synchronous reset
``sol_start``         in    1      one-cycle start pulse
``stk_sa0..3``        in    26     half A sums S0 to S3, two's complement
``stk_sb0..3``        in    26     half B sums S0 to S3, two's complement
``dif_re``            in    26     DR
``dif_im``            in    26     DI
``weak_thr``          in    16     ``LIMITS.weak``
``sol_busy``          out   1      solve in progress
``sol_done``          out   1      one-cycle pulse, result valid
``sol_m``             out   128    M: m00, m01, m10, m11, each {im, re}, m00 in
                                   bits 31:0, 1.0 = 16384
``sol_f``             out   32     frequency word, 2^32 = 2 pi rad per symbol
``sol_weak``          out   1      SA0 or SB0 below ``weak_thr * 256``
====================  ====  =====  ==================================================

If ``sol_start`` is 1 in cycle c, ``sol_busy`` is 1 in cycles c + 1 to
c + 92 and ``sol_done`` is 1 in cycle c + 93. From ``sol_done`` until the next
start, ``sol_m``, ``sol_f`` and ``sol_weak`` hold their values whatever the
inputs do. A start while busy abandons the solve under way and starts again,
so only the last start gives a ``sol_done``. The reset clears the sequencer
only; the result registers are not reset and hold no meaning before the first
``sol_done``.

The sums are read in several cycles of the solve, so they must stay stable
from cycle c + 1 to cycle c + 92. The estimators hold their sums until the next
burst's first training word, which comes after at least 128 payload words.

Derotation convention
~~~~~~~~~~~~~~~~~~~~~

Half A's vector a = (SA1, SA2, SA3) is the channel's image of the S1 axis and
half B's vector b the image of the S2 axis. The solver finds the rotation Q
that takes a to the S1 axis and the part of b orthogonal to a to the positive
S2 axis, as the product of three plane rotations:

    Q = Rx(-phi3) Rz(-theta) Rx(-phi1)

where Rx turns S2 toward S3 and Rz turns S1 toward S2. With c = cos(theta/2),
s = sin(theta/2) and psi = -phi1, the matrix is

    M = [[c e^{j psi/2},  s e^{-j psi/2}],
         [-s e^{j psi/2} e^{j phi3},  c e^{-j psi/2} e^{j phi3}]]

so M r gives back the transmitted Jones vector on X and Y, in order and with
their relative sign, up to one common phase. That common phase is fixed by
row 0 alone: m00 m01 is real and non-negative and Re(m00) >= 0, which makes
row 0 the conjugate of half A's Jones vector with its two components at
opposite phases. The determinant is e^{j phi3}, not 1. The phase was chosen
this way because the extra phase of row 1 is applied by the same vectoring pass
that measures phi3, which saves a rotation pass. When a lies on the S1 axis
(J diagonal) psi is not defined and the common phase follows from the lowest
bits of SA2 and SA3; M is still correct up to that phase. The tracking loop
measures the phase on the delayed training field in every case.

Arithmetic
~~~~~~~~~~

The six sums SA1 to SB3 are normalized with one shift, and DR, DI with another.
The shift moves the highest magnitude bit of the group to bit 24 of the 26-bit
word, and bits 25:9 are kept, so the largest component lies between 2^15 and
2^16. For a negative value v the highest magnitude bit is found in ~v (-v - 1).
Negation in the normalizer and between passes is the one's complement
(-v - 1), applied after the shift. A vectoring pass whose x input is negative
first turns all its lanes by 180 degrees, also with the one's complement, and
starts the angle at 2^31.

A CORDIC iteration i (0 to 13) turns every active lane by atan(2^-i), with
arithmetic shifts (floor), and adds or subtracts round(atan(2^-i) / (2 pi) *
2^32) to the angle. In vectoring mode it turns clockwise while lane A's y is
non-negative, in rotation mode counterclockwise while the angle is
non-negative. Each pass is one load step and 14 iterations.

The angle register is held as two 16-bit halves with the carry between them
kept in a flop until the next step, so the true angle is the upper half plus
that carry, followed by the lower half. The sign for rotation mode is taken
from the upper half, inverted when the pending carry ripples through an upper
half of all ones, and is registered together with the halves. The carry is
resolved where the whole angle is read (psi, the halving for pass 3 and
``sol_f``). The values are exactly those of a single 32-bit register, so the
model keeps one angle.

=====  =========  ==============================  ============================  ================================
Pass   Mode       Lane A                          Lane B                        Lane C
=====  =========  ==============================  ============================  ================================
1      vectoring  (SA2, -SA3), gives psi          (SB2, -SB3)                   loads (SA1, SB1), scales by K
2      vectoring  (K SA1, r of pass 1), theta     (K SB1, x of pass 1)          takes -SB3', scales by K
3      rotation   (G, 0) by theta/2, gives c, s   holds                         holds the residual of half B
4      rotation   (c, 0) by psi/2                 (s, 0) by psi/2               holds
5      vectoring  residual of half B, phi3        -B of pass 4, gives m10       conj(A) of pass 4, gives m11
6      vectoring  (DR, DI), gives F               scales by 1/K                 scales by 1/K
=====  =========  ==============================  ============================  ================================

Row 0 (m00 from lane A, m01 as the conjugate of lane B) is taken at the end of
pass 4. Row 1 comes out of pass 5 one gain K higher than row 0 and is scaled
by 1/K in pass 6. The gain of 14 iterations is K = 1.6467602540. The scale steps
are x + (x >> s) or x - (x >> s), applied in order:

=====  ========================================  ==============
Gain   Factors                                   Relative error
=====  ========================================  ==============
K      (1 + 2^-1)(1 + 2^-4)(1 + 2^-5)(1 + 2^-9)  2.7e-6
1/K    (1 - 2^-1)(1 + 2^-2)(1 - 2^-5)(1 + 2^-9)  1.5e-5
       (1 + 2^-10)
=====  ========================================  ==============

Passes 3 to 5 run on lane values with 1.0 = 2^18, starting from G = 96667
(round(2^18 / K^2)). Each matrix entry is bits 19:4 of its lane (floor), and
the imaginary part of m01 is the bitwise inverse of bits 19:4 of lane B.
The angle psi is kept from pass 1 in 24 bits (angle bits 31:8). The halving of
the angle for pass 3 is an arithmetic right shift of the signed angle.

The frequency word is the angle register after pass 6. It approximates
round(atan2(DI, DR) / (2 pi) * 2^32) modulo 2^32. The last iteration leaves an
error up to atan(2^-13), which is 83,443 units, and the normalization and
truncation add to it. Over 20,000 random sums from 2^8 to 2^25 in
``accuracy_check.py`` the error was at most 143,661 units (2.1e-4 rad). The
flag ``weak`` is SA0 < 256 ``weak_thr`` or SB0 < 256 ``weak_thr``, compared as
signed numbers.

Accuracy
~~~~~~~~

The residual error is the rotation left in E = M J after its common phase is
removed, ``arccos(|Re tr(E / sqrt(det E))| / 2)`` in Jones space, which is half
the angle on the Poincare sphere. The channels J are Haar-random unitary
matrices with a random common phase and a frequency offset up to 0.5 rad per
symbol. Each half has 62 symbols (31 words of E = 2 lanes) at the nominal
scale, with complex Gaussian noise 15 dB below the QPSK point of one
polarization (2048), quantized to 8 bits. The results of ``accuracy_check.py``
over 4,000 channels are:

==========================================  ======  ======  =======  =======
Quantity                                    Mean    RMS     P99      Max
==========================================  ======  ======  =======  =======
Residual of the model, degrees              1.345   1.466   2.965    4.041
Same on the Poincare sphere, degrees        2.690   2.933   5.929    8.082
Model against a floating-point solver, deg  0.0065  0.0072  0.014    0.017
F against atan2 of the sums, units          42,667  49,913  100,270  132,970
F against the channel, mrad per symbol      7.4     9.3     24.5     36.3
==========================================  ======  ======  =======  =======

The residual is set by the noise of the sums: the floating-point solver on the
same sums gives the same statistics. On exact sums of 4,000 other random
channels the residual is 0.0065 degrees on average, 0.014 at P99 and at most
0.018, and it is below 0.007 degrees for J = diag(e^{ja}, e^{-ja}) and
J = [[0, 1], [-1, 0]].

Verification
~~~~~~~~~~~~

The bit-exact model is ``solve(sa, sb, dr, di, weak_thr)`` in model/seed.py,
which returns (m128, f32, weak). Two checks in tests/unit/seed/ use it, and
both end in PASS or FAIL:

- ``rtl_check.py`` lints the RTL, builds it with Verilator and runs 3,009
  vectors (exact channels, random channels from 3 to 30 dB, random 26-bit
  sums and extremes). It checks every output bit, the latency, ``sol_busy``,
  a single ``sol_done``, restarts while busy, and that the result holds while
  the inputs change after ``sol_done``.
- ``accuracy_check.py`` checks the constants, the conventions on exact
  channels and the statistics above, with E read from ``acq_pkg`` unless
  ``--lanes`` gives another. It requires an RMS residual under 1.5
  degrees, P99 under 3 degrees, the model within 0.05 degrees of the
  floating-point solver and F within 2^18 units of the ideal word.

The scripts ``synth.tcl`` and ``sta.tcl`` in the same folder synthesize the
unit alone with the block's settings (LVT and RVT logic, LVT flops, SS corner)
and time it at 941 ps with 28 ps of uncertainty and 5% derate. Run them from
the top of the checkout (``yosys -c tests/unit/seed/synth.tcl``, then
``sta -exit tests/unit/seed/sta.tcl``); the results go to build/seed/synth.

Implementation
~~~~~~~~~~~~~~

Synthesized alone with ``abc -D 941`` as in the block flow, the unit has the
cells below. ABC maps every path that is longer than its target close to
ripple carry and stops at 941 ps of its own estimate, which leaves out the
flop delay, the derate and most of the fanout load. Such paths end up about
100 ps to 150 ps short at SS, whatever their structure in the RTL. A
carry-select angle adder was remapped into a ripple chain in the same way.

The split angle register takes the angle paths off the top of the list. The
registered sign of the angle is the worst of them (slack -4 ps), the halves
have +70 ps and ``sol_f`` +61 ps. Timing does not close yet. The lane paths
from the shift and scale controls through the shifter and the 20-bit adder
miss by up to 97 ps (TNS -1,432 ps). Hold is met (+37 ps).

==================  =====  =====
Module              Cells  Flops
==================  =====  =====
lane A              757    40
lane B, lane C      914    40
CORDIC glue         1264   58
normalizer          1001   5
sequencer           198    39
top                 365    65
total               5413   287
==================  =====  =====

To close the lane paths in this flow, the carry chain between lane flops has
to become shorter, for example by keeping the lanes with a pending carry like
the angle. A second cycle per iteration does not fit within ``L_SOLVE``.
