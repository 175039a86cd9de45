Final design rebuilt from a clean clone
=======================================

The final design (eco-h) had been made in a build folder whose route came
from the clean rebuild of signoff-f, with only the ECO and the stages after
it run again. This record covers the whole flow run once more from an empty
build folder at the final flow (signoff-i), a probe of a wider hold aim for
the ECO (eco-i), and the power check tried again.

Rebuild from a clean clone (signoff-i)
--------------------------------------

A fresh clone of commit 9036270, with an empty build folder, ran
``SIGNOFF_RECORD=1 make signoff`` in a bare environment (only ``PATH``,
``HOME`` set to an empty folder, ``PDK_ROOT`` and ``PYTHON_EXE``). Its
flow, constraints, RTL and scripts are those of signoff-h (commit 54f0267).
The run took 2 h 05 min to the GDS and views (detailed routing 61 min at
eight threads), 26 min of sign-off and 26 min of own checks, 2 h 58 min in
all.

=========  =====================================  ===========================
Stage      This rebuild                           Earlier run
=========  =====================================  ===========================
cts        setup -8.7 ps, hold +9.2 ps            cts-h, the same
grt        setup met, hold +11.6 ps               grt-e, the same
route      27,642 violations after the first      route-c, the same
           pass and 0 at the end; setup -5.1 ps,
           TNS -31.8 ps, hold +4.5 ps
eco        one clock buffer and 438 cells to      eco-h, the same 483 swaps
           SLVT, 44 cells one flavour slower;     (the swap list is equal
           setup +15.3 ps, hold +8.0 ps           byte for byte)
=========  =====================================  ===========================

Sign-off (signoff 1.6d) ended SIGNOFF OPEN with 25 checks passing and the
figures of signoff-h: setup +15.296 ps, hold +8.03 ps, 55,378 timed
endpoints, 97,113 synthesized cells, wire length 812,132 um. runs/signoff.csv
was written again with equal values. lock was not applicable in the clone,
where sign-off found no locked limits to compare against, and ``signoff
lock`` in the project's own checkout passes. power and ir stop as before on
``power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power
above zero``.

The netlist and the DEF of the final layout are equal byte for byte to
those of eco-h, and the SDC differs only in its date line. The GDS has the
same 19,152,575 records, and only the dates in its library header and in
the 232 structure headers differ.

All 15 own steps of ``make signoff`` passed with the figures of signoff-h:
utilization 59.31% and 2,079 of 3,611 M7 tracks free (57.57%), port
registers within -14.0 to +18.4 ps of their mean at SS, SLVT 4.8% (5,339 of
110,783 cells), the own drop map 14.24 mV (2.03%) on VDD and 11.51 mV
(1.65%) on VSS at 1.25 times the power, scan shift through 16 of 16 chains
(13,057 scan flops), the four-state reset simulation, BIST of all nine
SRAMs, and each bad case failing as it must. The sixteenth step, the
sign-off run, counts as failed, because only SIGNOFF PASS passes it.

``.ci/run`` on a fresh clone of 81e4671, which adds the loop-gate proofs to
``make prove-mutants``, passed 9 of 9 steps in 24 minutes with an empty
``HOME`` and ``CI_JOBS=4``. On c31cd7c, which adds the unit pairs for
``flush_window`` stuck at 1, it passed 9 of 9 steps in 31 minutes, 7 min
20 s of them in the mutant proofs and their bad cases.

Wider hold aim (eco-i)
----------------------

The ECO stops its hold swaps once every endpoint has 8 ps. To find what a
wider aim would give, ``ECO_HOLD_MARGIN=12`` ran on route-c in a copy of the
build folder at commit 9036270, with nothing else changed:

=============================  ================  ================
Figure                         Aim 8 ps (eco-h)  Aim 12 ps (eco-i)
=============================  ================  ================
cells to SLVT                  438               437
cells one flavour slower       44                636
setup WNS                      +15.3 ps          +15.3 ps
hold WNS at FF                 +8.0 ps           +8.9 ps
endpoints left under the aim   0                 7
=============================  ================  ================

All seven endpoints left under 12 ps are scan hops from one flop's QN
straight to the next flop's SI, with no cell between them. The swaps slow a
cell only while its output keeps 60 ps of setup slack, and each launching
flop's QN also drives a functional path with 28.6 to 50.2 ps of setup slack
at SS (``u_stokes.lanes[55]`` to ``u_stokes.lanes[53]`` SI, the worst,
34.8 ps). A hold of +8.9 ps instead of +8.0 ps is not worth 592 more cells
of changed flavour, so the aim stays at 8 ps. Wider hold on those hops needs
a delay cell on the SI net, which is the ECO with a new detailed route
(runs/11_routed_eco.rst).

Power check tried again
-----------------------

``signoff run signoff/typhoon_acq.toml --only power`` on the database of
eco-h stopped after 307 s with the same error as before, and so did power
and ir in signoff-i. Both stay in signoff/pending as tool rows.
