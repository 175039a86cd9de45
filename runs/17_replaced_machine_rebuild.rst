Flow rebuilt on a replaced machine, and CI in three groups
==========================================================

The build folder of the final layout was lost with the machine that held
it. This record covers the flow run again from an empty build folder on a
replaced machine (route-d), which reached the end of detailed routing, the
CI script split into groups that run side by side (ci-a and ci-b), and the pair
proofs added for the last four units behind a clock gate.

Rebuild to the detailed route (route-d)
---------------------------------------

``SIGNOFF_RECORD=1 make signoff`` ran on commit 164aba0 from an empty build
folder in a bare environment (only ``PATH``, ``HOME`` set to an empty
folder, ``PDK_ROOT`` and ``PYTHON_EXE``), as signoff-m had. The flow,
constraints, RTL and scripts of 164aba0 are those of signoff-m (commit
534d6e6). Every stage gave the figures of the earlier runs:

=========================  ===============================================  ===========
Stage                      Figures of route-d                               Earlier run
=========================  ===============================================  ===========
synthesis to scan          97,122 cells, 13,057 scan flops in 16 chains     place-h
placement                  setup WNS -35.7 ps, TNS -1,281.8 ps, 58%         place-h
clock tree                 setup WNS -8.7 ps, hold WNS 9.2 ps               cts-h
global route               setup WNS 0.0 ps, TNS 0.0 ps, hold WNS 11.6 ps   grt-e
detailed route             27,642 violations after the first pass and 0 at  route-c
                           the end, setup WNS -5.1 ps, TNS -31.8 ps, hold
                           WNS 4.5 ps, 0 antenna faults
=========================  ===============================================  ===========

The earlier databases were gone, so the outputs could not be compared byte
for byte as in signoff-m. The figures above are the flow log's own lines:

.. code-block:: text

   flow: setup WNS -35.7 ps, TNS -1281.8 ps
   flow: setup WNS -8.7 ps, hold WNS 9.2 ps
   flow: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS 11.6 ps
   flow: detailed route took 7855 s
   flow: routed, setup WNS -5.1 ps, TNS -31.8 ps, hold WNS 4.5 ps

This machine ran every stage at the pinned thread counts 1.6 to 2.1 times
slower than the machine of signoff-m:

=============================  ========  =========
Stage                          route-d   signoff-m
=============================  ========  =========
synthesis to scan insertion    9.5 min   5.5 min
placement                      12.8 min  7.3 min
clock tree                     24.2 min  11.3 min
global route                   40.8 min  25.4 min
detailed route (8 threads)     131 min   69 min
=============================  ========  =========

The clock tree and the global route ran beside the CI run below and two
formal proofs, the detailed route beside nothing heavier than one proof.
At that pace the ECO alone would have taken about three hours, so the run
was stopped during the ECO for time. It gave no GDS, so the views, the
sign-off run, the project's own checks and further deck draws were not run
on it, and the power and ir checks were not tried again. signoff 1.6d and
the specification's limits are unchanged since signoff-m, whose power and
ir checks stopped on the SRAM power entries of 0 mW.

CI in three groups (ci-a and ci-b)
----------------------------------

The CI script ran its nine steps one after another, and the CI run of
commit 164aba0 took 3,739 s. The steps fall into three groups that share
no file: sign-off's function checks, the mutant proofs with their bad
cases, and the flow through placement with the checks on its database.
scripts/ci.sh now runs the groups side by side, each line marked with its
group, and counts each group's steps from a file of its own. A group that
writes no result counts as failed. ``make prove-mutants`` runs three proofs
at a time (``PROOF_JOBS``). With ``make`` and ``signoff`` replaced by a
command that fails, the script reported 8 of its 9 steps failed and exited
with 1 (the ninth is the SLVT case, which passes when ``make`` fails).

ci-a ran ``.ci/run`` in the working tree of commit 97fbef6, beside route-d's
clock tree and global route, with ``CI_JOBS=6``. The tree differed from the
commit only in the wording of the proof script's summary line.

===========================================  =======
Step                                         Time
===========================================  =======
sign-off lock, design, bench, mutants and    349 s
coverage
mutant proofs (42, three at a time)          896 s
mutant proofs fail their bad cases           170 s
flow through global placement                1,487 s
floorplan and scan targets                   119 s
utilization and SLVT share, and its case     9 s
sign-off early check on the placed database  180 s
layout measurement fails its bad case        7 s
whole run                                    1,802 s
===========================================  =======

.. code-block:: text

   ci: 9 passed, 0 failed in 1802 s

ci-b then ran ``.ci/run`` in a fresh clone of commit 0437dec, which holds
the pair proofs below, with an empty build folder on the otherwise idle
machine and the default ``CI_JOBS=8`` and ``PROOF_JOBS=3``:

===========================================  =======
Step                                         Time
===========================================  =======
sign-off lock, design, bench, mutants and    281 s
coverage
mutant proofs (47, three at a time)          839 s
mutant proofs fail their bad cases           192 s
flow through global placement                1,414 s
floorplan and scan targets                   168 s
utilization and SLVT share, and its case     11 s
sign-off early check on the placed database  149 s
layout measurement fails its bad case        6 s
whole run                                    1,748 s
===========================================  =======

.. code-block:: text

   [proof] prove: 47 of 47 as expected, 2484 s of proofs in 839 s, 3 side by side
   ci: 9 passed, 0 failed in 1748 s

The flow group is the longest, so CI's time is now that of the flow
through placement and its checks, 29 minutes on this machine. That still
misses the aim of 20 minutes, since synthesis and placement alone take 24.

Pair proofs of the solver, state memory, register file and delay line
---------------------------------------------------------------------

``flush_window`` stuck at 1 now has a pair proof for each unit behind a
clock gate with ``flush_window``, but the loop, whose proof assumes inputs
that agree in every cycle. ``seed_pair`` (70 s), ``state_pair`` (5 s),
``regs_pair`` (9 s) and ``dly_pair`` in two parts (46 s and 50 s) pass, and
each fails its bad case at step 3 (a unit that changes state at an idle
edge). Writing them showed where the join of the pairs does not close.
After a disable, ``sol_done`` and the state memory's load can differ
between the two designs, where ``ctl_pair`` takes them as one input, and a
load can complete while the engine is disabled and flushed in the original
design too, which ``ctl_pair`` assumes away. The mutant therefore stays
argued and a survivor. The verification document, section Mutant proofs,
gives each pair's guarantee, its assumptions and the argued steps.
``make prove-mutants`` (47 proofs) and ``make prove-mutants-case`` (15
cases) passed in 2,158 s and 175 s one after another, and in 839 s and
192 s in ci-b.

Not run
-------

- The ECO, fill, GDS, views and sign-off of route-d, stopped for time.
- Sign-off's power and ir checks, which need the final database.
- Deck draws beyond those of runs drc-s2 to drc-s28. Their window lists
  were lost with the build folder, so scripts/drc_windows.py cannot join
  new draws to them until they run again.
