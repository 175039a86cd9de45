Typhoon-ACQ specification
=========================

Typhoon-ACQ is the burst-mode acquisition engine of one PON port of a coherent
OLT DSP. It finds the preamble of each upstream burst, estimates the
polarization rotation and the frequency offset from the training field, and
sends a seed to the equalizer and the carrier-recovery PLL before the first
payload symbol of the burst leaves the block. Through the payload a tracking
loop keeps rotation, phase and frequency up to date and sends updates on the
same bus. The samples themselves pass through a delay line of D cycles, so the
equalizer sees each burst from its first payload symbol with its seed already
in place.

The block is one flat level, ``typhoon_acq``, in ASAP7 at 1.0625 GHz, with
nine single-port SRAM macros. The port list and the registers are specified
in the interface document (doc/interface.rst). This document gives the
function, the arithmetic, the timing of each unit, the clocks and resets, and
the floorplan.

Sizes and names
---------------

=====================  ==========================================================
Item                   Value
=====================  ==========================================================
Core clock             ``clk_core``, 941 ps (1.0625 GHz, rounded down by 0.02%)
Register clock         ``clk_reg``, 8.0 ns, asynchronous to ``clk_core``
Shift clock            both clock ports at 10.0 ns in mode ``shift``
Resets                 ``rst_core_n``, ``rst_reg_n``, active low, asynchronous
Modes                  ``func`` and ``shift``
Symbols per word       12 (lanes 0 to 11, lane 0 first in time)
Estimator lanes        ``E`` = 2 (lanes 0 to E of each word are read)
Loop lanes             ``T`` = 2 (lanes 0 and 1)
ONUs                   256
Delay D                192 to 512 cycles
=====================  ==========================================================

A sample word holds 12 symbols. Lane ``l`` is ``data[32*l +: 32]`` and holds
{YQ, YI, XQ, XI}, each an 8-bit two's complement number, XI in the low byte.
The front end scales the samples so that the nominal QPSK point of one
polarization is (+-32, +-32). The arithmetic below keeps headroom for peaks of
up to +-127.

Burst frame
-----------

A burst is a guard time, a sync field, a training field and a payload.
Lengths are in symbols or words of valid samples. Invalid cycles can fall
anywhere, in every field, and do not count.

==============  ==================  ===========================================
Field           Length              Content
==============  ==================  ===========================================
Guard           at least 16 words   no signal, or the end of the previous burst
Sync            64 symbols          sync sequence c(k) on X, nothing on Y
Training        768 symbols         half A: 384 symbols, X = t(k), Y = 0;
                                    half B: 384 symbols, X = Y = t(k)
Payload         128 to 4092 words   QPSK on both polarizations
==============  ==================  ===========================================

The sync and training fields need not start on a word boundary. The sync
sequence is c(k) = (1 - 2 b(2k)) + j (1 - 2 b(2k+1)) for k = 0 to 63, where
b(n) is the PRBS7 sequence of x^7 + x^6 + 1 started from the all-ones state
(the bit shifted out first is b(0)). The training symbol with index k
(counted from the first training symbol) is t(k) = (1 + j) j^k, so the
training field is a tone at a quarter of the symbol rate. The two halves have
non-collinear polarization states (S1 axis, then S2 axis), which is what fixes
the rotation about the first half's own axis. The tone makes the data removal
of the differential estimator a constant rotation, whatever the symbol phase at
which the training field starts.

The payload length counts words from the word that holds the first payload
symbol. A descriptor gives it in units of 4 words.

Descriptors and search windows
------------------------------

The MAC sends one descriptor for each expected burst. The queue holds four
descriptors. ``dsc_ready`` comes from a flop and is high while fewer than three
entries are held, so the transfer already under way when the third entry
arrives has the fourth slot. ``dsc_ready`` is low while the core is in reset
and while the engine is disabled, and descriptors held when the engine is
disabled are dropped.

=========  =============  =================================================
Bits       Field          Meaning
=========  =============  =================================================
7:0        ``onu``        ONU index
17:8       ``pay_len``    payload length in units of 4 words (32 to 1023)
27:18      ``win_start``  window start, in units of 8 ``clk_core`` cycles
31:28      ``win_len``    window length, in units of 8 cycles, 0 means 128
=========  =============  =================================================

Window starts are kept on one time line. The first descriptor accepted after
the engine is enabled has its window start ``8 * win_start`` cycles after the
rising edge at which it was accepted. Every later descriptor has its window
start ``8 * win_start`` cycles after the previous descriptor's window start,
whether or not the previous burst was found. So a silent ONU loses only its
own burst, and the MAC and the block agree on every later window. A window
covers the cycles from its start to ``8 * win_len`` cycles later, measured at
the ``smp_in`` port: a sync field is accepted if the word that holds its last
symbol is sampled at ``smp_in`` inside the window.

The input sequencer takes the head descriptor, waits for its window and
searches the correlator's results for the first hit inside the window. A
window that closes without a hit counts as a missed burst (counter
``CNT_MISS``) and the descriptor is dropped. A window whose start has already
passed when the sequencer takes the descriptor (because the previous burst's
training field was still being received, or because the descriptor came late)
is searched only over the part that is left. A hit outside every window is
ignored.

Sign correlator
---------------

For each valid word ``n`` and each symbol phase ``p`` (0 to 11), the correlator
tests whether the last sync symbol is lane ``p`` of word ``n``. With
sgn(v) = +1 for v >= 0 and -1 otherwise, and s_P(i) = sgn(I) + j sgn(Q) of
polarization P at stream position i (position 12n + l for lane l of valid word
n), it forms for P = X and P = Y

    C_P(p) = sum over k = 0..63 of conj(c(k)) s_P(12n + p - 63 + k)

whose real and imaginary parts are even integers from -128 to 128. The metric
is M(p) = \|Re C_X\| + \|Im C_X\| + \|Re C_Y\| + \|Im C_Y\| (0 to 256, since the real and imaginary
parts of one term are never both nonzero). The word is a
hit if the largest M(p) is at least the threshold ``CORR.thresh``; the phase of
the hit is the smallest p that reaches that largest metric. Positions before
the first valid word after the engine is enabled count as samples of value 0
(sign +1).

At the reset threshold the correlator finds every noise-free sync field
through a unitary channel up to a frequency offset of 0.04 rad per symbol,
96% of them at 0.05, 63% at 0.06 and none from 0.07
(``tests/unit/front/corr_reach.py``, 1,000 random channels at each offset).

The detail of the correlator pipeline is in `Correlator arithmetic`_.

Training and estimator windows
------------------------------

Let the hit be word w0 at phase p. The training field then starts at lane
p + 1 of word w0 (lane 0 of word w0 + 1 when p = 11) and ends at lane p of
word w0 + 64. The first payload symbol is lane (p + 1) mod 12 of the first
payload word F, which is w0 + 64, or w0 + 65 when p = 11.

The estimators use only whole words of each half, one word clear of its ends:
half A over words w0 + 1 to w0 + 31 and half B over words w0 + 33 to w0 + 63,
31 words each. Every symbol that they read is a training symbol of the right
half for every p.

Stokes mapper
-------------

On lanes 0 to E - 1 of each word of a half, with x = XI + j XQ and
y = YI + j YQ::

    S0 = |x|^2 + |y|^2,  S1 = |x|^2 - |y|^2,
    S2 = 2 Re(x conj(y)),  S3 = 2 Im(x conj(y))

summed exactly over the 31 words and E lanes of the half. Half A's sums are
SA0 to SA3 and half B's SB0 to SB3. Each per-symbol term needs 8 products of
8 x 8 bits. Bit widths are in `Estimator arithmetic`_.

Differential estimator
----------------------

On the pairs of lanes (l, l + 1) for l = 0 to E - 1 of each word of both
halves:

    z = conj(x_l) x_{l+1} + conj(y_l) y_{l+1}

summed over both polarizations before any data removal, so the sum does not
depend on a unitary rotation. The transmitted pair gives
s^H(k) s(k+1) = 2 j or 4 j (half A, half B) times a positive scale, so the
data removal is a multiplication by -j: the accumulator adds (Im z, -Re z).
The sum DR + j DI over both halves has the argument w, the frequency offset in
radians per symbol, for \|w\| < pi.

Seed solver
-----------

The solver starts when both estimators hold their final sums. It turns the
normalized Stokes vectors of both halves into a unitary derotation matrix M
(the seed's Jones matrix, which the equalizer applies as M r), and the
differential sum into the frequency word F, with 2^32 = 2 pi radians per
symbol. Half A's received vector is the channel's image of the S1 axis, half
B's the image of the S2 axis. The common phase of M is left at the value that
the arithmetic gives (it is not measured on the undelayed stream); the
tracking loop measures it on the delayed training field. The solver raises
the flag ``weak`` when SA0 or SB0 is below ``LIMITS.weak * 256``. Its latency
from start to result is at most 100 cycles. The arithmetic is in
`Solver arithmetic`_.

Acquisition latency and the range of D
--------------------------------------

The solution is ready at most 100 cycles after the estimators finish, which
is at most 12 cycles after the first payload word enters. The tracking loop
runs data-aided over the delayed training field, so the solution is needed
when the delayed training field starts to leave the line, 64 valid words
before the first payload word. With no gaps in the training field this needs
D >= 64 + 12 + 100 = 176 cycles. D is clamped to 192 to 512 cycles, which
leaves 16 cycles of gaps in the training field before the loop starts late.
Gaps beyond that are handled as described under `Output sequencing`_.

Delay line
----------

Sampled at the same rising edges of ``clk_core``, ``smp_out_data`` at edge
c + D equals ``smp_in_data`` at edge c, and ``smp_out_valid`` at edge c + D
equals ``smp_in_valid`` at edge c, for every c while the engine stays enabled.
The line stores every cycle's word, valid or not, so its timing does not
depend on the valid pattern and the last burst before a long gap leaves on
time. When ``smp_out_valid`` is 0, ``smp_out_data``, ``smp_out_first`` and
``smp_out_lane`` are 0, except until the third ``clk_core`` edge after
``rst_core_n`` falls.

The words of cycles 2n and 2n + 1 are written as one 768-bit pair to all six
delay macros (128 bits each) on an even cycle, and the macros are read on odd
cycles. The 256 pairs hold 512 cycles. The valid bits and two burst markers
(``tstart`` on word w0 + 1 and ``first`` on word F) are held in flops beside
the banks, 512 entries each. The input sequencer sets the markers a fixed
number of cycles (``MARK_LAG``) after the word entered the line.

D is register ``DELAY``. A new value takes effect at the next enable of the
engine. The applied value is min(max(DELAY, 192), 512) and is shown in
``STATUS``. After an enable, ``smp_out_valid`` is 0 until the first word has
passed the line.

Output sequencing
-----------------

Everything that touches per-ONU state happens at the line's output, in burst
order. The input sequencer pushes a burst record (ONU, payload length, phase
p) into a four-entry queue at the hit and fills in the solution (M, F,
``weak``) when the solver finishes. At most three bursts are in the line at
D = 512 with minimum bursts, so the queue never overflows while descriptors
are correct. The output sequencer takes the head record when the ``tstart``
marker leaves the line and then:

1. Reads the ONU's entries of the frequency and statistics memories in the
   next free cycle. The previous burst's write-back is always issued before
   this read, so the read returns the written values.
2. Counts the valid training words w0 + 1 to w0 + 63 as they leave. The loop
   starts at the first of these words for which the solution is ready, loads
   M and F, and runs data-aided: its decisions are the known training
   symbols. A start after word w0 + 1 sets the flag ``partial``.
3. Sends the seed (kind 1) with the loop's state as it stands when word
   w0 + 63 leaves the line. The seed reaches ``seed_data`` in the same cycle
   as word w0 + 63 reaches ``smp_out_data``, so it always precedes the first
   payload word. If the solution is still not ready then, the seed is sent
   in the cycle after the solution is ready, with the flag ``late``, the
   solver's M and F and a phase of 0, and the loop starts decision-directed
   from the next valid word.
4. Runs the loop decision-directed from word w0 + 64 over ``4 * pay_len``
   valid words and sends an update (kind 2) after every 32nd of them.
5. At the end of the payload, or when the next ``tstart`` leaves first,
   writes back the loop's final state and the updated statistics.

Seeds and updates share the 192-bit bus without a stall. A burst's seed comes
after the previous burst's last update because it is sent at least 64 words
after the previous burst's payload ended, so a seed never meets an update.

The frequency-jump flag ``jump`` is set in a seed when the seed's frequency
differs from the ONU's stored frequency by more than ``LIMITS.jump * 256``
(units of F). The memories are not reset: run BIST (which leaves every entry
at 0) or write the state memories before the first burst.

Tracking loop
-------------

The loop works on lanes 0 to T - 1 of each valid word at the line's output. It
derotates each sample by its 2 x 2 matrix and by its carrier phase, makes a
decision (the training symbol in data-aided mode, the nearest QPSK point in
decision-directed mode), accumulates the errors over a block of words, and
updates matrix, phase and frequency from the accumulated error. From the
accumulated error register to the updated state register the loop takes at
most 8 cycles. The arithmetic, the gains (register ``LOOP``) and the
pipeline are in `Loop arithmetic`_.

Seed bus
--------

======== =========== ========================================================
Bits     Field       Meaning
======== =========== ========================================================
191:190  ``kind``    1 = acquisition seed, 2 = tracking update
189:182  ``onu``     ONU of the burst
181:54   ``m``       M: m00, m01, m10, m11, each {im[15:0], re[15:0]},
                     m00 in the low bits, 1.0 = 16384
53:22    ``freq``    frequency word, 2^32 = 2 pi radians per symbol
21:6     ``phase``   carrier phase at lane 0 of the word at ``smp_out`` in the
                     same cycle, 2^16 = 2 pi
5:4      ``seq``     burst number modulo 4, counted from enable
3:0      ``flags``   {jump, weak, partial, late}
======== =========== ========================================================

``seed_data`` is 0 whenever ``seed_valid`` is 0, except until the third
``clk_core`` edge after ``rst_core_n`` falls.

Per-ONU state
-------------

===========  ===========================================================
Memory       Entry for one ONU
===========  ===========================================================
``u_rot``    M of the last burst, 128 bits as on the seed bus
``u_frq``    {freq[31:8], integrator[23:0], phase[15:0]} of the last burst
``u_sta``    {bursts[15:0], late[3:0], partial[3:0], weak[3:0], jump[3:0]}
===========  ===========================================================

``bursts`` counts the bursts of the ONU modulo 2^16 and the four flag counts
saturate at 15. The host reads and writes these entries through the
indirect registers.

Clocks and resets
-----------------

``clk_core`` and ``clk_reg`` are asynchronous. The register bridge carries a
level request from ``clk_reg`` to ``clk_core`` and a level acknowledge back,
each through ``sync_2ff``, and holds address, write data and read data stable
while the levels cross. Each domain's reset state is carried into the other
domain through ``sync_2ff``.

Each reset is asserted asynchronously and released through ``reset_sync``
(two flops) in its own domain. In the core, two further flops give the reset
that drives synchronous resets and clock-gate enables, so that no register
and no gate enable sees the asynchronous edge of the reset. The asynchronously
asserted reset gates only the port flags ``dsc_ready``, ``smp_out_valid``,
``seed_valid`` and ``reg_ack`` after their flops, so none of them stays high
into the first cycle of a reset.

A core reset alone clears every ``clk_core`` register to its reset value and
drops the engine to disabled: the line is flushed, queued descriptors and
bursts in flight are lost, and BIST and any indirect memory command stop. The
state memories keep their contents, except an entry whose write was under way
in the edge at which the reset reached the memory control flops, since every
memory control signal comes from a flop of the same reset stage. While the
core is in reset, ``dsc_ready``, ``smp_out_valid``, ``seed_valid`` and
``reg_ack`` are 0, input samples are dropped, and a register request waits.

A register-port reset alone clears the ``clk_reg`` side of the bridge: ``reg_ack``
falls at once and the core treats the request level as 0 until the reset has
ended and crossed, so a request level left from before the reset never makes
an access. The core's registers are not changed.

An access in flight at a core reset is performed again after the core reset
ends, on the reset register values, and acknowledged then (a write can thus
take effect twice, before and after the reset). An access in flight at a
register-port reset is either performed once or not at all, and is not
acknowledged.

Each reset must be held low for at least 32 ns, which is 4 ``clk_reg`` cycles
and 34 ``clk_core`` cycles. The core needs 4 ``clk_core`` cycles to assert its
synchronous reset and 2 ``clk_reg`` cycles plus 2 ``clk_core`` cycles to show
the reset state in the other domain; 32 ns covers both with margin. The first
access after a reset ends is accepted: a request raised in the first
``clk_reg`` cycle after ``rst_reg_n`` rises waits until both domains are out
of reset and is then performed.

Engine enable and flush
-----------------------

``CTRL.enable`` starts and stops the datapath. While it is 0 the ingress valid
flops are forced to 0, the line's valid bits are cleared, the sequencers, the
queues, the estimators, the solver and the loop are idle, ``dsc_ready`` is 0,
and the egress valid flops are 0. Every unit's clock gate is held open for
two cycles after the enable falls, so that these zeros are loaded before the
gates close. A new D is applied at the rising edge of the enable. A flush
(enable to 0, then to 1) loses every burst whose first symbol has entered and
whose last payload word has not left, and every queued descriptor.

Clock gating
------------

Every ``clk_core`` register and SRAM clock pin is exactly one ``clock_gate``
deep, except the synchronizer flops, which are on the root. The gates are
per unit: ingress and egress, correlator, estimators, seed solver, tracking
loop, delay-line banks, per-ONU state, control, register file, bridge and
BIST. In ``shift`` mode every gate is open through its test enable
(``test_mode``).

Scan
----

There are 16 chains. Chains 0 to 14 hold the ``clk_core`` flops and chain 15 the
``clk_reg`` flops, so no chain crosses a domain. The reset synchronizers are
left out of scan, and in ``test_mode`` they are bypassed, so the resets are
driven straight from the pins. Flops are mapped to scan flops (SDFHx1) and
stitched by placement in the flow.

Unit interfaces
---------------

The units connect as follows. Each unit has its gated clock ``clk`` and a
synchronous reset ``rst`` (the core reset or the flush). Latencies that other
units depend on are parameters in ``acq_pkg``.

.. include:: spec/units.rst

Correlator arithmetic
---------------------

.. include:: spec/corr.rst

Estimator arithmetic
--------------------

.. include:: spec/estimators.rst

Solver arithmetic
-----------------

.. include:: spec/seed.rst

Loop arithmetic
---------------

.. include:: spec/track.rst

Floorplan
---------

.. include:: spec/floorplan.rst

Power grid as built
-------------------

.. grid-table begin

Generated by ``scripts/grid_table.tcl`` (``make grid-table``) from the special wires of VDD and
VSS in the final database of run eco-s. Offsets are the straps' centre lines from the core's lower
left corner. The pitch is the most common distance from a strap to one of the next three straps of
its net, and the count beside it gives the straps that repeat at that distance. A strap is counted
once however many pieces it has. The grid generator's DRC fill patches (3486 on M6 and 28018 on M3) are left out.

=====  ==========  ==========  ==================  ==========  ==========  ================
Layer  Direction   Width (um)  Pitch (um)          VDD straps  VSS straps  Offsets (um)
=====  ==========  ==========  ==================  ==========  ==========  ================
M1     horizontal  0.018       0.540 (711 of 711)  356         357         0.000 to 192.240
M2     horizontal  0.018       0.540 (711 of 711)  356         357         0.000 to 192.240
M3     none        -           -                   -           -           -
M4     none        -           -                   -           -           -
M5     vertical    0.120       5.376 (110 of 112)  57          57          0.300 to 226.284
M6     horizontal  0.288       5.376 (106 of 108)  55          55          0.300 to 188.844
M7     none        -           -                   -           -           -
M8     horizontal  1.600       5.376 (69 of 69)    35          36          1.800 to 189.960
M9     vertical    2.000       10.752 (41 of 41)   21          22          1.800 to 227.592
=====  ==========  ==========  ==================  ==========  ==========  ================

.. grid-table end
