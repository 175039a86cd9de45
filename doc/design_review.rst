Typhoon-ACQ design review
=========================

The plan was reviewed against the requirements before design work began, by
working concrete cases through it. R1 to R13 come from that review and R14 to
R17 from a second reading of the plan. Each row gives the failing case, its
severity, the fix that is now in the specification, and the testbench run
(``+test=NAME``, see the verification plan) or flow run that covers it. Every
named testbench run passes on the current RTL, and the floorplan check passes
on placement run place-c. Rows marked "(open)" are not yet met.

=====  ==========================================  ========  ==============================================  ==========================
ID     Failing case                                Severity  Fix                                             Covered by
=====  ==========================================  ========  ==============================================  ==========================
R1     Training with one SOP on the S1 axis:       serious   Training in two halves (X only, then X = Y),    ``polarization``
       J = I and J = diag(e^j90, e^-j90) give                one Stokes accumulator set per half, rotation   (rotations about the
       the same Stokes sums, so Y arrives                    solved from both images                         first SOP, 70 and 90
       negated                                                                                               degrees)
R2     Per-polarization differential estimator     serious   Sum r^H(k-1) r(k) over both polarizations       ``polarization``
       at a polarization swap gives an                       before the data removal                         (two swaps, 45 degrees
       arbitrary frequency                                                                                   with +-0.009 rad)
R3     State loaded on the input side and          serious   Load, statistics and write-back on the output   ``workload``,
       written back on the output side: ONU A's              side in burst order; a load always follows      ``onu_state``
       next burst starts from stale state                    the previous write-back
R4     Seeds sent when ready collide with          serious   Seeds wait in the burst-record queue and are    ``ordering``
       tracking updates and arrive bursts early              sent with the last training word at the line
                                                             output
R5     Registered ``dsc_ready`` lets the           serious   Ready falls at three entries held, one skid     ``ordering``
       descriptor queue overflow                             slot
R6     Bridge toggles reset by one domain only     serious   Level four-phase handshake, both sides idle at  ``reset_core``,
       replay or drop an access                              reset, each reset state carried across          ``reset_reg``,
                                                                                                             ``reset_min``
R7     Synchronous reset behind closed gates;      serious   Reset ORed into every gate enable; port flags   ``reset_core``,
       port flags high into a reset                          gated by the asynchronously asserted reset      ``make reset-sim`` (passed
                                                                                                             on the final netlist of
                                                                                                             run eco-s)
R8     D changed while words are in the line       serious   D clamped to 192 to 512 and applied only at     ``delay``,
                                                             the next enable, which flushes the line         ``registers``,
                                                                                                             ``disable``
R9     Delay counted in valid words strands the    serious   D counted in cycles; every cycle is written     ``delay``, ``gaps``
       last burst
R10    Macros did not fit the outline              serious   Backs of neighbouring pairs abut (row about     floorplan stage and
                                                             142 um); state macros north-east                ``make check-floorplan``
R11    Loop cell budget a third of its products    serious   Own lane count T = 2; totals from the first     first synthesis
                                                             synthesis                                       (runs/)
R12    Per-unit clock gates break the port-        serious   Every ``clk_core`` register one gate deep,      ``make measure-clocks``
       register window                                       synchronizers aside                             on eco-s: within 26.2 ps
                                                                                                             of the mean at SS, 19.9
                                                                                                             ps at FF
R13    Bump array centred on the die fails the     serious   Array half a pitch off the centre lines, 16     sign-off's ir check
       drop budget                                           bumps; each SRAM joined to M8 by its own via    (signoff-q: 1.81 % on
                                                             stacks; a stack at every same-net M5 and M8     each rail at 1.0 times)
                                                             crossing, counted by the grid stage
R14    Search windows without a time reference:    serious   Window starts chained from the previous         ``ordering`` (one
       a silent ONU loses the bursts queued                  descriptor's window start, the first from its   silent ONU among
       behind it                                             acceptance; the chain runs on after a miss      queued descriptors)
R15    No unit measured the carrier phase that     serious   The loop runs data-aided over the delayed       ``polarization``
       the seed carries                                      training field and the seed carries its phase;  (one burst through
                                                             D raised to at least 192                        channels 100 degrees
                                                                                                             apart)
R16    Asynchronous reset assertion reaching       serious   Two more flops after each reset synchronizer    sign-off crossings check,
       synchronous logic and gate enables can                drive synchronous resets and gate enables; the  passed on the final
       write one ONU's state to another                      asynchronous reset gates only the port flags    database in signoff-c
R17    Disabling the engine in traffic froze       serious   Valid flops forced to 0 while disabled, gates   ``disable``
       ``smp_out_valid`` and ``seed_valid`` high             held open two cycles after the enable falls
=====  ==========================================  ========  ==============================================  ==========================

Findings while building
-----------------------

=====  ==========================================  ========  ==============================================  ==========================
ID     Failing case                                Severity  Fix                                             Covered by
=====  ==========================================  ========  ==============================================  ==========================
B1     The correlator metric was given a range of  serious   Range corrected to 0 to 256 and the reset       ``registers``,
       0 to 512, and the reset threshold of 320              threshold set to 144 (0.17 % of sync fields     every traffic run
       could never be reached, so no burst was               stay below it with the cases' noise and 1.36 %
       found after a reset                                   at 15 dB, section Metric arithmetic)
=====  ==========================================  ========  ==============================================  ==========================
