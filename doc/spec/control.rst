The control unit is two sequencers. ``acq_burst_in`` works on the undelayed
stream at the correlator's output: it holds the descriptor queue, keeps the
window time line, accepts one hit per descriptor, drives the estimators,
starts the solver and sets the burst markers in the line. ``acq_burst_out``
works on the line's output: it holds the four-entry burst-record queue
(``acq_burst_rec``), starts and steers the tracking loop, sends seeds and
updates, and loads and writes back the per-ONU state. The two halves share
nothing but the record push, the record fill and ``rec_full``.

Cycle n is the cycle between rising edges n and n + 1, and a registered
signal "in cycle n" was loaded at edge n. The word sampled at ``smp_in`` at
edge c is on ``ing_*`` in cycle c + 1, on ``cor_*`` in cycle c + 1 + L_CORR
and on ``line_*`` in cycle c + D - 2. Both sequencers use the control clock
and are cleared at every edge that sees ``rst`` at 1 or ``run`` at 0.

Descriptor port
~~~~~~~~~~~~~~~

A descriptor is accepted at edge e when ``dsc_valid`` and ``dsc_ready`` are
both 1 at the port at that edge. ``dsc_valid`` and ``dsc_data`` are
registered in port flops, so the transfer is seen in cycle e, ``ev_dsc`` is
1 in cycle e, and the entry is in the queue from cycle e + 1.

``dsc_held`` counts the queue entries plus the transfer in the port flops.
``dsc_ready`` is a flop: it is 1 in cycle e + 1 exactly when ``run`` was 1,
``rst`` was 0 and ``dsc_held`` was below 3 in cycle e. A MAC that holds
``dsc_valid`` high therefore gets its fourth transfer into the queue, and
``dsc_held`` never exceeds 4. An entry that the input sequencer takes
leaves the count at the next edge.

Window time line
~~~~~~~~~~~~~~~~

Window starts are sampling edges at ``smp_in``. The first descriptor
accepted after the engine is enabled has its window start at

    S_1 = e_1 + 8 W_1

where e_1 is its acceptance edge and W_i is ``win_start`` of descriptor i.
Every later descriptor i has its start at S_i = S_(i-1) + 8 W_i, whatever
happened to descriptor i - 1. Window i has the length L_i = 8 ``win_len``
cycles, and 128 cycles when ``win_len`` is 0. It covers the sampling edges c with S_i <= c < S_i + L_i.
A hit word belongs to window i when it was sampled at such an edge.

The time line is kept in a 24-bit cycle timer and compared modulo 2^24, so
every window start must lie less than 2^23 cycles (about 7.9 ms) before or
after the cycle in which its descriptor is taken. A MAC that pauses longer
must flush the engine.

Search
~~~~~~

The sequencer searches one descriptor at a time. It is idle from the
enable until it takes one, and again in the cycle in which ``mark_first``
is 1. If the sequencer is idle in cycle t and the queue holds an entry, the
entry is taken at edge t + 1, and the search begins with the word on
``cor_*`` in cycle t + 4. Earlier words are not tested for this descriptor,
which is how a window is searched only over the part that is left when it
is taken late. Because an entry is in the queue one cycle after its
acceptance edge e, the search of a descriptor taken at once begins in
cycle e + 5.

While searching, the word on ``cor_*`` in cycle t was sampled at edge
c = t - 1 - L_CORR, and it is accepted as the hit when all of these hold:

* ``cor_valid`` and ``cor_hit`` are 1,
* c lies in the window,
* no solution is outstanding (from the cycle in which ``est_last`` is 1
  through the cycle in which ``sol_done`` is 1),
* ``rec_full`` is 0.

The first such word is the hit word w0 of the burst, with p = ``cor_phase``.
The window closes when c >= S + L. In that cycle t the descriptor is
dropped and ``ev_miss`` is 1 in cycle t + 1. A hit blocked by an
outstanding solution or a full record queue does not end the search. Hits
while no descriptor is searched are ignored.

While a window is searched, the window of the queue head is computed
beside it. If the head entry has been at the head since cycle t - 3 or
earlier, the sequencer moves on to it in the closing cycle t: the entry is
taken at edge t + 1, and the word on ``cor_*`` in cycle t is already tested
against the new window. Otherwise the sequencer is idle in cycle t + 1 and
takes the next entry as above. An entry reaches the head in the cycle
after its acceptance edge, or after the edge at which the entry before it
is taken. With the descriptors queued ahead, a window that opens as the
previous one closes without a hit is searched over its whole length.

Training words and markers
~~~~~~~~~~~~~~~~~~~~~~~~~~

With the hit word on ``cor_*`` in cycle t0, ``rec_push`` and ``ev_hit`` are
1 in cycle t0 + 1, with ``rec_onu`` and ``rec_len`` from the descriptor and
``rec_phase`` = p. Word w0 + k is the k-th valid word on ``cor_*`` after the
hit word. If it is on ``cor_*`` in cycle t, the following outputs are 1 in
cycle t + 1, and ``est_lanes`` in cycle t + 1 is ``cor_lanes`` of cycle t:

=================  ====================================================
Output             Words w0 + k
=================  ====================================================
``est_valid``      k = 1 to 31 (half A) and k = 33 to 63 (half B)
``est_half``       k = 33 to 63
``est_first``      k = 1
``est_last``       k = 63
``mark_tstart``    k = 1
``mark_first``     k = 64, or k = 65 when p = 11 (word F)
=================  ====================================================

The markers thus come L_CORR + 1 cycles after the word was on ``ing_*``,
which sets MARK_LAG = L_CORR + 1 in ``acq_pkg``. ``est_lanes`` is loaded in
every cycle and carries meaning only while ``est_valid`` is 1. The burst's
input side ends with the marker of word F.

Solver hand-off
~~~~~~~~~~~~~~~

``sol_start`` is combinational. It is 1 in the first cycle, from the
``est_last`` cycle on, in which ``stk_valid`` and ``dif_valid`` are both 1,
and only once per burst. The estimators must have lowered both flags by the
``est_last`` cycle, which they do at ``est_first``. ``rec_fill`` is 1 in the
cycle in which ``sol_done`` is 1 for that start, and ``rec_m``, ``rec_f`` and
``rec_weak`` are ``sol_m``, ``sol_f`` and ``sol_weak`` of that cycle. Because
no hit is taken while a solution is outstanding, a fill always belongs to
the newest record, and the solver never sees a new ``est_first`` before it
is done.

Record queue
~~~~~~~~~~~~

``acq_burst_rec`` holds four records of {ONU, ``pay_len``, p, M, F,
``weak``, ready}. A push writes the first three fields and clears ready. A
fill writes M, F and ``weak`` into the newest record and sets ready at the
same edge, so the solution is ready from the cycle after ``rec_fill``. The
head record is popped when its loop starts, or at its burst's end if the
loop never started. ``rec_full`` is 1 from the cycle after the fourth
record is pushed until a pop.

Output sequencer
~~~~~~~~~~~~~~~~

The output sequencer counts only words that are valid on ``line_*`` while
``run`` is 1 and ``rst`` is 0. A valid word with ``line_tstart`` at 1 while
the queue holds a record makes the head record the active burst. That word
is training word j = 1, the next valid words are j = 2 to 63, and the valid
words after j = 63 are the tracked words n = 1, 2 and so on (word
w0 + 63 + n). A ``tstart`` while the queue is empty is ignored.

The events of one burst, with the cycle of training word j written T_j
and the cycle of tracked word n written W_n:

=============================  =================================================
Event                          Cycle
=============================  =================================================
``ld_req``, ``ld_onu``         T_1 + 1
loop start (``trk_start``)     the first T_j in which the solution is ready
seed                           T_63, if the loop started at or before T_63
late seed                      the first cycle after T_63 in which the
                               solution is ready (the cycle after
                               ``rec_fill``)
late loop start                the first valid word after the late seed
update                         W_n for n = 32, 64, ... up to 4 ``pay_len``,
                               when the loop started before W_n
write-back (``wb_req``)        W_n with n = 4 ``pay_len``, or T_1 of the
                               next burst if that comes first
=============================  =================================================

Note that with p = 11 the burst ends on the word before its last payload
word, because the tracked words are counted from w0 + 64 and not from F.

Loop control
~~~~~~~~~~~~

``trk_lanes`` is ``line_data[T*32-1:0]`` in every cycle. ``trk_start``,
``trk_m0`` (the record's M) and ``trk_f0`` (F) load the loop on the start
word, which the loop then takes as its first word. ``trk_run`` is 1 from
the start cycle through the burst's last tracked word, except in the cycle
of the next burst's ``tstart``, which belongs to the new burst.
``trk_valid`` is 1 for every valid word in that span.

=============  ==============================================================
Output         Value
=============  ==============================================================
``trk_train``  1 on training words j = 1 to 63, 0 on tracked words
``trk_j``      j on training words, 0 on tracked words
``trk_p``      p of the burst
=============  ==============================================================

A start on training word j > 1 sets the flag ``partial``. A burst that
reaches T_63 without a start sets ``late``. The two flags never come
together, since a late burst does not run data-aided at all. Because the
loop is idle while ``trk_run`` is 0, the words in its pipeline at the end
of a burst are dropped and the loop state stays as it was after the last
tracked word.

Seeds and updates
~~~~~~~~~~~~~~~~~

Every message is combinational in the cycle of the word that causes it, so
``acq_egress`` registers it together with that word. ``seed_data`` at edge
c + D therefore carries the seed of the word sampled at ``smp_in`` at edge c.
The fields are those of the seed bus. ``onu`` and ``seq`` are the burst's,
and ``seq`` is 0 for the first burst made active after the enable and
counts modulo 4.

=============  =======================  ======================  =================
Field          Seed, loop started       Seed on a start at      Late seed
               before T_63, update      T_63
=============  =======================  ======================  =================
``kind``       1 (update 2)             1                       1
``m``          ``trk_m``                record M                record M
``freq``       ``trk_f``                record F                record F
``phase``      ``trk_phase``            0                       0
``flags``      seed {jump, weak,        {jump, weak, 1, 0}      {jump, weak, 0, 1}
               partial, 0}, update 0
=============  =======================  ======================  =================

The ``trk_*`` values are those registered in the message cycle. A start at
T_63 takes the record's values because the loop loads them only at the end
of that cycle, and the loop gives the word in its start cycle the phase 0.

``jump`` is 1 when abs(d) > 256 ``jump_thr``, with d the seed's ``freq`` minus
{``ld_frq[63:40]``, 8'h00} as a signed 32-bit difference modulo 2^32.
``weak`` is the record's ``weak``. ``ev_seed`` is 1 in the cycle after each
seed. No update is sent before the burst's seed, so a late seed never meets
an update.

Load and write-back
~~~~~~~~~~~~~~~~~~~

The load is taken on ``ld_valid``, whatever its latency, and it must return
within 60 cycles of ``ld_req`` to be in place for the seed at T_63. ``acq_state`` returns it three
cycles after ``ld_req``. A write-back is issued at T_1 of the next burst at
the latest and that burst's load one cycle later, so the two never meet and
a load always reads the values of the write-back before it.

The write-back carries the values of its own cycle:

=============  ===================================================================
Port           Value
=============  ===================================================================
``wb_onu``     ONU of the ending burst
``wb_rot``     ``trk_m``
``wb_frq``     {``trk_f[31:8]``, ``trk_integ``, ``trk_phase``}
``wb_sta``     loaded ``ld_sta`` with ``bursts`` + 1 (modulo 2^16) and each flag
               count + 1 for a set flag, saturating at 15
=============  ===================================================================

The flags counted are those of the burst's seed. A burst that ends while it
waits for a late seed counts with ``late`` only.

Flush and reset
~~~~~~~~~~~~~~~

When ``run`` is 0 in cycle k, no word on ``line_*`` in cycle k is taken, so
no write-back, load, loop start or word-driven message comes from it. At
edge k + 1 both sequencers, both queues, the timer and every event flop are
cleared and ``dsc_ready`` falls. ``dsc_ready`` was still 1 in cycle k, so a
transfer at edge k + 1 completes at the port but is dropped and not counted.
A late seed that falls in cycle k reaches ``bus_valid``, but ``acq_egress``
takes no message while ``run`` is 0 and ``ev_seed`` stays 0.
A burst whose write-back was issued before cycle k keeps its state. Every
other burst in flight is lost, and the next enable starts a new time line
from its own first acceptance.

Ports of acq_burst_in
~~~~~~~~~~~~~~~~~~~~~

================  ====  ========  ================================================
Port              Dir   Width     Meaning
================  ====  ========  ================================================
``clk``           in    1         gated control clock
``rst``           in    1         synchronous reset
``run``           in    1         engine enabled
``dsc_valid``     in    1         descriptor valid, to a port flop
``dsc_data``      in    32        descriptor, to port flops
``dsc_ready``     out   1         queue can take a word, from a flop
``cor_valid``     in    1         correlator word valid
``cor_hit``       in    1         word is a hit
``cor_phase``     in    4         phase p of the hit
``cor_lanes``     in    (E+1)*32  lanes 0 to E of the word
``est_valid``     out   1         estimators accumulate this word
``est_half``      out   1         0 half A, 1 half B
``est_first``     out   1         word w0 + 1
``est_last``      out   1         word w0 + 63
``est_lanes``     out   (E+1)*32  lanes of the word
``stk_valid``     in    1         Stokes sums final
``dif_valid``     in    1         differential sums final
``sol_start``     out   1         start the solver
``sol_done``      in    1         solution ready
``sol_m``         in    128       solver M
``sol_f``         in    32        solver F
``sol_weak``      in    1         solver ``weak`` flag
``mark_tstart``   out   1         marker of word w0 + 1
``mark_first``    out   1         marker of word F
``rec_push``      out   1         push a record
``rec_onu``       out   8         ONU of the record
``rec_len``       out   10        ``pay_len`` of the record
``rec_phase``     out   4         p of the record
``rec_fill``      out   1         fill the newest record
``rec_m``         out   128       M of the fill
``rec_f``         out   32        F of the fill
``rec_weak``      out   1         ``weak`` of the fill
``rec_full``      in    1         record queue holds four records
``dsc_held``      out   3         descriptors held, 0 to 4
``ev_dsc``        out   1         descriptor accepted
``ev_hit``        out   1         hit accepted
``ev_miss``       out   1         window closed without a hit
================  ====  ========  ================================================

Ports of acq_burst_out
~~~~~~~~~~~~~~~~~~~~~~

===================  ====  ======  ==============================================
Port                 Dir   Width   Meaning
===================  ====  ======  ==============================================
``clk``              in    1       gated control clock
``rst``              in    1       synchronous reset
``run``              in    1       engine enabled
``jump_thr``         in    16      ``LIMITS.jump``
``rec_push``         in    1       record push from ``acq_burst_in``
``rec_onu``          in    8       ONU
``rec_len``          in    10      ``pay_len``
``rec_phase``        in    4       p
``rec_fill``         in    1       record fill
``rec_m``            in    128     M
``rec_f``            in    32      F
``rec_weak``         in    1       ``weak``
``rec_full``         out   1       four records held, registered
``line_valid``       in    1       delayed word valid
``line_data``        in    384     delayed word
``line_tstart``      in    1       word w0 + 1
``line_first``       in    1       word F
``trk_valid``        out   1       loop takes this word
``trk_lanes``        out   T*32    lanes 0 to T - 1 of ``line_data``
``trk_start``        out   1       load the loop
``trk_m0``           out   128     M to load
``trk_f0``           out   32      F to load
``trk_train``        out   1       data-aided word
``trk_j``            out   6       training word index
``trk_p``            out   4       p of the burst
``trk_run``          out   1       loop running
``trk_m``            in    128     loop M
``trk_f``            in    32      loop F
``trk_phase``        in    16      loop phase
``trk_integ``        in    24      loop integrator
``ld_req``           out   1       load request, one cycle
``ld_onu``           out   8       ONU to load
``ld_valid``         in    1       load data valid
``ld_frq``           in    64      stored frequency entry
``ld_sta``           in    32      stored statistics entry
``wb_req``           out   1       write-back request, one cycle
``wb_onu``           out   8       ONU to write
``wb_rot``           out   128     rotation entry
``wb_frq``           out   64      frequency entry
``wb_sta``           out   32      statistics entry
``bus_valid``        out   1       seed bus message valid
``bus_data``         out   192     message, meaningful only while valid
``out_first``        out   1       ``line_first``
``out_lane``         out   4       (p + 1) mod 12 of the active burst
``bursts_in_line``   out   3       bursts from record push to write-back
``ev_seed``          out   1       seed sent
===================  ====  ======  ==============================================

Choices
~~~~~~~

The specification leaves these points open. They are fixed as follows.

* ``win_len`` = 0 gives 16 units (128 cycles), the next value after 15.
* The next descriptor is taken after the first-payload marker of the
  previous burst. Hits stay blocked until the previous solution is filled,
  so the window of a burst that follows too closely is searched only over
  what is left.
* A full record queue blocks hits in the same way. This cannot happen with
  correct descriptors.
* Seeds, updates and the write-back carry the loop state of their own
  cycle, with no wait for the loop's pipeline.
* Updates carry the flags 0.
* ``partial`` and ``late`` exclude each other.
* The tracked words follow the specification's count from w0 + 64, so the
  payload end does not depend on the ``first`` marker.

Unit checks
~~~~~~~~~~~

You run the checks with ``tests/unit/ctrl/run.sh``, which builds and runs
two Verilator testbenches under build/ctrl/unit and ends with
``ctrl: PASS`` or ``ctrl: FAIL``. ``tests/unit/ctrl/synth.sh`` maps each
unit with yosys (ASAP7 RVT and LVT at SS, ``abc -D 941``), buffers it with
OpenROAD and reports the worst setup slack at SS with 5% derate and 28 ps
uncertainty.

================  ==========================================================
Testbench         What it checks
================  ==========================================================
``tb_burst_in``   every output in every cycle against expected values: the
                  ready flop against the held count with seven descriptors
                  offered at once, window edges (one edge early, the first,
                  the last, one edge late), a zero length, a window closed
                  before it is taken, a window searched over its rest while
                  the previous solution is outstanding, gaps in the training
                  field, p = 11, MARK_LAG, the solver hand-off, a hit
                  blocked by a full record queue, a flush while idle, a
                  flush while the solver runs, and windows that open as a
                  missed window closes (hit word 0 to 5 edges after the
                  close, a window 8 edges later with a hit one edge before
                  it, two missed windows in a row)
``tb_burst_out``  loop controls, messages, loads and write-backs in every
                  cycle for four bursts: a start at j = 1, a start at j = 11
                  on the same ONU with a cut payload, a late seed with p = 11,
                  a start at j = 63, the jump limit at and one beyond both
                  ends, saturated counts, a late loop start across a gap,
                  and a full record queue with distinct fills and a flush
================  ==========================================================
