The correlator keeps the sign bits of the last 63 symbols of both
polarizations (4 bits a symbol) and appends the 12 symbols of each valid word,
so that the 75 positions cover the windows of all 12 phases. The history
shifts by one word for every valid word only. It is cleared to the sign of
zero (non-negative) while ``rst`` is 1 or ``run`` is 0, and the words in the
pipeline are then dropped.

Sync sequence
~~~~~~~~~~~~~

The PRBS7 bits follow b(n) = b(n - 6) xor b(n - 7) with b(0) to b(6) = 1,
which is x^7 + x^6 + 1 from the all-ones state. The first bits are
``1111111 0000001 0000011``. The RTL computes the 128 bits with a constant
function and the model with the same recurrence, and the model exports the
64 symbols c(k) for the burst generator.

Metric arithmetic
~~~~~~~~~~~~~~~~~

For a sync symbol c = a + jb and a sign sample s = u + jv (a, b, u, v = +1 or
-1), the sum and difference of the real and imaginary parts of conj(c) s are
single terms:

==========  =====================  =====================
Case        Re + Im                Re - Im
==========  =====================  =====================
a = b       2 a v                  2 a u
a = -b      2 a u                  -2 a v
==========  =====================  =====================

So P = Re C + Im C and Q = Re C - Im C are each a sum of 64 terms of +-2,
and \|Re C\| + \|Im C\| = max(\|P\|, \|Q\|). Each term is a sign bit of the window,
inverted where the sync bit says so, and a term is negative when that bit is
1. With n the number of negative terms of a sum, \|P\| = 4 \|n - 32\|, so the RTL
counts negative terms and never forms C itself. The metric of a phase is

    M(p) = 4 (max(\|nPX - 32\|, \|nQX - 32\|) + max(\|nPY - 32\|, \|nQY - 32\|))

The largest M is 256, reached when the sync fills both polarizations, so a
threshold above 256 never gives a hit. The reset value of ``CORR.thresh`` is
144. Each polarization adds at most 128, and a channel that puts nearly all
of the sync into one polarization leaves the other term to noise, which
averages 18 and is 12 or less in 38 % of draws. Such a sync field stays
below 144, and is not found, whenever that term is under 16, so the reset
threshold misses a share of sync fields that grows with the noise:

==================================  =================  ====================
Noise on I and Q                    Below 144          Below 136 and 152
==================================  =================  ====================
0.5 LSB (the test cases' default)   0.17 %             0.03 % and 0.40 %
1.80 LSB (25 dB)                    0.45 %             0.09 % and 0.96 %
5.69 LSB (15 dB)                    1.36 %             0.28 % and 2.91 %
==================================  =================  ====================

The figures come from ``tests/unit/front/sync_misses.py`` (10^6 sync fields
each, random unitary channels, frequency offsets up to 1e-3 rad a symbol,
run sync-a). No sync field gives less than 128, and every one below 144 at
15 dB is within 7 degrees of one polarization axis. A lower threshold
takes false hits instead. In 200 plans of sixteen bursts at 15 dB
(``tests/unit/track/seed_misses.py``), a threshold of 128 finds the 43
bursts that 144 misses, but one window then takes a hit on a word 30 words
ahead of its sync field, whose metric is 128 (runs miss-a and miss-b).

Pipeline
~~~~~~~~

``L_CORR`` = 5. Every stage ends in a register, and ``cor_*`` come straight
from flops.

=====  ===================================================================
Edge   Registered result
=====  ===================================================================
1      negative-term counts of each quarter window (16 taps), 5 bits, for
       12 phases, P and Q, X and Y
2      full counts n, 7 bits
3      metric M(p) / 4, 7 bits per phase
4      the best of each group of four phases with its phase, and whether
       any M(p) reaches ``thresh``
5      ``cor_valid``, ``cor_hit``, ``cor_phase``, ``cor_lanes``
=====  ===================================================================

The search keeps the left entry of every pair on a tie, and the left entry
always holds the lower phases, so ``cor_phase`` is the lowest phase of the
largest metric. ``cor_phase`` is given for every valid word, hit or not.
``thresh`` is compared in the cycle in which the metrics of the word are
registered, ``L_CORR`` - 2 cycles after the word was on ``ing_*``, and
M(p) >= thresh is tested as {M(p)/4, 00} >= thresh. ``cor_lanes`` carries
lanes 0 to E of the word through plain flops, and ``cor_hit`` is 0 whenever
``cor_valid`` is 0.

Model
~~~~~

``model/corr.py`` forms C_X and C_Y literally from the definition, not from
the counts above, so the unit check compares two independent derivations.

==================  ========================================================
Name                Meaning
==================  ========================================================
``PRBS7_BITS``      b(0) to b(127)
``SYNC_SYMBOLS``    c(0) to c(63) as (re, im), each +1 or -1
``SignCorrelator``  ``reset()``, and ``push(word)`` for every valid word,
                    which returns (largest M, lowest phase with it)
``unpack_lanes``    a 384-bit word as (XI, XQ, YI, YQ) tuples
==================  ========================================================
