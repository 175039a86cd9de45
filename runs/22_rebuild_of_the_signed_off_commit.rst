Rebuild of the signed-off commit from an empty build folder
===========================================================

After the machine of the layout of eco-r was replaced, ``make signoff`` ran on
commit f64a565 in a fresh clone with an empty build folder, from synthesis
to GDS, views and the whole sign-off, at the pinned thread counts. The RTL
is that of fdae7c3 and the flow that of 0b8efac, so this is the layout
that the committed files give.

Flow
----

The flow to GDS and views took 12,158 s. Synthesis gave the 104,207 cells
of place-k, but the placement is not that of place-k. It equals the
placements of CI on the same RTL (ci-y and ci-aa), so every stage after
it differs from the layout of eco-r:

========  ==========================  ===================================
Run       Setup WNS (hold WNS)        Note
========  ==========================  ===================================
place-l   -20.1 ps                    TNS -1.08 ns, against -33.9 ps on
                                      place-k; global placement 191 s
                                      and setup repair 282 s
cts-m     -8.0 ps (+3.4 ps)           -111.8 ps and -84.4 ps before the
                                      tree's repair; 9 registers on
                                      branch nets given their own buffer
grt-i     0.0 ps (+9.1 ps)            320 s, no overflow (27.51 % of the
                                      resources); -41.4 ps and -4.1 ps
                                      before repair
route-h   -8.3 ps (+4.4 ps)           2,819 s, 0 violations, no antenna
                                      fault
eco-s     +14.7 ps (+12.0 ps)         845 swaps, 310 delay cells, eight
                                      rounds of the held route
========  ==========================  ===================================

The build folder of place-k was lost with its machine, so the cause of the
difference between place-k and the placements of CI was not found.

ECO of route-h (eco-s)
----------------------

No clock pin was over 57 ps at TT (worst 53.7 ps) and no load over
Liberty's slew limit, so the ECO made no clock-buffer swap and split no
net. It swapped 804 cells to SLVT in two rounds (setup +15.1 ps) and 41 one
flavour slower, and put 310 delay cells ahead of the hold endpoints left
under 12 ps:

.. code-block:: text

   flow: routed, before the ECO, setup WNS -10.0 ps, TNS -28.8 ps, hold WNS 4.4 ps, TNS 0.0 ps
   flow: round 1 of Vt swaps, 796 cells to SLVT, setup WNS 14.4 ps, TNS 0.0 ps, hold WNS 4.2 ps, TNS 0.0 ps
   flow: round 2 of Vt swaps, 8 cells to SLVT, setup WNS 15.1 ps, TNS 0.0 ps, hold WNS 2.9 ps, TNS 0.0 ps
   flow: round 1 of hold swaps, 41 cells one flavour slower, setup WNS 15.1 ps, TNS 0.0 ps, hold WNS 0.7 ps, TNS 0.0 ps
   flow: 310 delay cells, 0 slew buffers and 0 resized cells placed
   flow: after the delay cells, setup WNS 14.7 ps, hold WNS 12.0 ps
   compare_wires: 121227 of 121227 untouched nets keep their wires
   compare_wires: 126472 components checked, 0 moved, 310 added
   compare_wires: PASS

=====  ======  ================  ===================================
Round  Route   Router's markers  Checker's markers at a net of the
               (at a blockage)   ECO (again)
=====  ======  ================  ===================================
1      732 s   4 (0)             not run
2      640 s   0 (0)             69 (0)
3      477 s   1 (12)            not run
4      449 s   0 (12)            8 (2)
5      234 s   4 (5)             not run
6      251 s   0 (7)             3 (1)
7      118 s   0 (13)            2 (1)
8      58 s    0 (5)             0
=====  ======  ================  ===================================

Each check took 234 to 296 s and also listed 1,530 markers between
untouched nets, the same in every round.

Sign-off of eco-s (signoff-q)
-----------------------------

The fill, GDS and views followed. ``make signoff`` was then started again
with ``SIGNOFF_RECORD=1`` on the same build folder, so that its stages
stood and only the sign-off and the own checks ran:

.. code-block:: text

   SIGNOFF PASS typhoon_acq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=94.559 period_ns=0.941 setup_slack_ns=0.0147 hold_slack_ns=0.011996 ...

==============================  =====================  =====================
Figure                          signoff-p (eco-r)      signoff-q (eco-s)
==============================  =====================  =====================
Setup at SS                     +10.1 ps               +14.7 ps
Hold, worst corner (FF)         +5.6 ps                +12.0 ps
Removal in shift, FF            +29.7 ps               +24.6 ps
Clock-pin slew at TT            57.3 ps                53.9 ps
Port-register skew, SS          33.3 ps                39.4 ps (limit 47.05)
Power at TT                     94.82 mW               94.56 mW
Static drop, VDD and VSS        1.68 and 2.07 %        1.81 and 1.81 %
Cells in the final layout       120,930                120,530
Routing markers                 0                      0
==============================  =====================  =====================

The worst setup path runs from ``u_ingress.ing_data[63]`` into the
correlator's ``part_qy[1][3]``, and the worst hold is a scan hop from
``u_dly.cap_lo[106]`` into ``u_egress.smp_out_data[95]``. The sign-off run
took 2,331 s at eight jobs, with routing its longest check (2,319 s).

Own checks
----------

Of the 19 own checks and bad cases of ``make signoff``, 18 passed:

- ``make measure-layout``: 61.9 % of the core, and 2,012 of 3,611 M7
  tracks free (55.7 %) with none of the 43 bands used.
- ``make measure-clocks``: every port register within 26.2 ps of its
  interface's mean at SS and 19.9 ps at FF; ``clk_core`` registers at a mean
  of 361.2 ps with 71.9 ps of skew at SS.
- ``make counts``: 6.2 % SLVT (7,430 of 120,530 cells).
- Scan shift (16 of 16 chains, 13,632 flops), the four-state reset
  simulation, the memory BIST on the final netlist, the held-wire check and
  the power window pass, and every bad case fails as it must.

The IR pictures failed, because Pillow was not installed on the replaced
machine:

.. code-block:: text

   ModuleNotFoundError: No module named 'PIL'
   signoff: 19 passed, 1 failed in 3355 s

With Pillow installed (``python3 -m pip install Pillow``), ``make
ir-picture IR_RUN=eco-s`` drew both rails from the same solution, 2.26 % on
VDD and 2.27 % on VSS at 1.25 times, under the specification's 3 %. The bad
case of the pictures ran after the install in the same ``make signoff``
and failed its three bad inputs as it must.

Not checked
-----------

The views leave 1,202 of the 1,204 M7 band tracks free in the LEF, one
fewer than those of eco-r, and the two obstructed tracks were not traced.
Three further DRC draws (``signoff run --only drc --seed N`` for N = 2 to
4, runs drc-q2 to drc-q4) passed, and with sign-off's own draw the deck has
run on 249 of the 480 windows; the other 231 were not checked. Setup at SS ends 0.3 ps
short of the ECO's 15 ps aim.
