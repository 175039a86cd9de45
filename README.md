# Typhoon-ACQ

Typhoon-ACQ is the burst-mode polarization and frequency acquisition engine of
one PON port of a coherent OLT DSP. It finds the preamble of each upstream
burst, estimates the polarization rotation and the frequency offset from the
two-half training field, and sends a seed (Jones matrix, frequency word and
carrier phase) to the equalizer before the burst's first payload symbol leaves
the block. A tracking loop then follows rotation and phase through the payload.
The samples pass through a 192 to 512 cycle delay line of six SRAMs, and
per-ONU state for 256 ONUs is kept in three more. The block is one flat level,
`typhoon_acq`, in ASAP7 at 1.0625 GHz.

![Layout of typhoon_acq](doc/images/layout.png)

Final layout of runs route-c and eco-n, from the GDS of eco-n: M3 in green, M5 in red
and M7 in dark blue, with the nine SRAMs outlined from their LEFs (the
delay line along the south edge, per-ONU state in the north; the GDS holds
the SRAMs as empty cells). The M7 wires keep to the columns between the 43
bands that are left free for the top level.

The block is **not signed off**. The layout above is that of the RTL
before the repairs of runs/18_search_loop_power_repairs.rst,
runs/19_loop_frequency_detector.rst and runs/20_seed_phase_repair.rst,
which are in the RTL but not yet laid out and signed off. The search after
a missed window, the loop's frequency tracking, the seed's carrier phase
with a word in every cycle and the window of the power and drop checks are
mended. The loop's frequency detector raises the starting utilization of
the core fixed at RTL freeze to 55.5 % against the target of 53 %, which
the floorplan check lists as a miss. The testbench passes all 15 of its
runs, and sign-off's bench, coverage and mutant checks pass on the RTL
(run func-a). Sign-off's power and ir checks ran on a routed database for
the first time, on the detailed route of the RTL before the last repair
(runs power-b and ir-b): 91.6 mW and a static drop of 1.63 % on VDD and
1.75 % on VSS at 1.0 times, but not yet on a final layout.

The final ECO (run eco-n) swaps cell flavours and then puts 309 delay cells
ahead of the hold endpoints left under 12 ps, whose nets are routed with
every other wire held and checked by the router's checker round by round.
It ran from route-c on the committed scripts in one go and gave a DEF equal
byte for byte to that of run eco-m, whose sign-off (signoff-k) it repeats
(runs/15_default_held_eco.rst). The whole flow was then run once more from
an empty build folder in a fresh clone of the final commit 534d6e6, in a
bare environment (signoff-m, runs/16_final_clean_rebuild.rst): every stage
reproduced route-c and eco-n byte for byte, and its sign-off ends SIGNOFF
OPEN with the same 26 checks passing, lock among them, and 77 of its 78
figures equal to signoff-l's (the other is a run time). On a replaced
machine the flow ran once more from an empty build folder on commit
164aba0 (route-d, runs/17_replaced_machine_rebuild.rst). Every stage up to
the detailed route gave the figures of place-h, cts-h, grt-e and route-c,
and the run was stopped during the ECO for time, since that machine ran
each stage about twice as slowly. Release 1.4 carries the views of eco-n and goes
out not signed off, since its release run accepts no open item:
release-1.4 (commit 87491b1) ends SIGNOFF FAIL with 27 checks passing, lock
and record among them, and only power and ir failing, on the same refusal. Releases 1.3 (eco-h),
1.2 (eco-e), 1.1 (eco-d) and 1.0 (eco-c) went out not signed off too.

## Targets and results

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Setup at SS with OCV, core clock | 941 ps period, no negative slack | +15.3 ps (u_seed.u_seq.select[1] to the seed CORDIC's lane x[7]) | signoff-l and signoff-m on eco-n |
| Hold at SS, TT and FF | no negative slack | +11.7 ps at FF (a scan hop from u_egress.seed_data[158] into seed_data[110]), +18.7 ps at SS, +16.1 ps at TT | signoff-l and signoff-m on eco-n |
| Reset removal in scan shift | no negative slack | +31.1 ps at FF, the worst corner | signoff-l and signoff-m on eco-n |
| Slew and capacitance | Liberty's limits | no pin over | signoff-l and signoff-m on eco-n |
| Clock-pin slew | 60 ps | 57.3 ps at TT (u_corr.part_qx[11][4]) | signoff-l and signoff-m on eco-n |
| Port-register arrivals | within 47 ps of the mean | within 33.7 ps (sign-off, SS), -14.0 to +18.4 ps at SS and -8.5 to +17.9 ps at FF (own check) | signoff-l and signoff-m, `make measure-clocks` on eco-n |
| Clock insertion and skew, `clk_core` registers | reported | mean 343.5 ps, skew 74.6 ps at SS; mean 203.8 ps, skew 53.7 ps at FF | eco-n, `make measure-clocks` |
| Throughput | 12 symbols per cycle | 12.00 | bench `workload` |
| Synthesized size | planned at about 96,700 cells, E = 2 | 97,113 cells | signoff-l and signoff-m size |
| Starting utilization | 53% | missed: 55.5% of the frozen core (24,659 um2 of synthesis with the SRAMs) on the current RTL, a listed miss of the floorplan check up to 56%; 54.72% of cells and SRAMs at the floorplan stage, a listed miss of the layout measurement; 59.35% in the final layout (111,092 cells) of eco-n | place-j, the floorplan stage and `make measure-layout`; eco-n, `make measure-layout` |
| Outline | 1.2:1, 235.44 x 196.56 um at freeze | die 235.44 x 196.56 um (goal met), core 231.12 x 192.24 um | signoff-l and signoff-m goals |
| M7 tracks free for the top level | one third | 57.6% free; no signal wire in the 43 bands (33.3% of the tracks) | eco-n, `make measure-layout` |
| SLVT share | at most 25% | 4.8% (5,339 cells) | eco-n, `make counts` |
| Static IR drop | 3% at 1.25 times peak power (sign-off's limit 2.4% at 1.0 times) | not yet run on the final layout; 1.63% on VDD and 1.75% on VSS at 1.0 times on the detailed route of the RTL before the last loop repair, with the window that ended at 9256.146 ns | ir-b, sign-off's ir check on route-e |
| Power at the workload | reported | not yet run on the final layout; 91.6 mW on route-e with the window that ended at 9256.146 ns | power-b, sign-off's power check on route-e; the window is now the workload's traffic on both sides (3248.802 to 8774.354 ns) |
| DRC | no class beyond a stock block's | none, in the 96 of 480 windows that sign-off draws (51,957 markers of the 18 rules that stock blocks break too); none either in the 298 other windows of 26 further draws of the same layout (394 of 480 in all; 73 of the 86 left lie at least half over an SRAM, and the other 13 along the die's edges) | signoff-l and signoff-m on eco-n; drc-s2 to drc-s24 and drc-s26 to drc-s28 |
| LVS | ports and pins on their nets | 7 of 7 items (connectivity traced from the GDS; ASAP7 has no LVS deck; the SRAMs are traced to their LEF pins) | signoff-l and signoff-m on eco-n |
| Routing | no marker, no open or short | no marker, open or short | signoff-l and signoff-m on eco-n |
| Testbench, RTL | every run passes | 16 of 16 items, the 15 runs of `tb/run_bench.sh` in twelve sign-off runs | func-a bench |
| Testbench, synthesized and final netlists | every run passes | 24 of 24 items | signoff-l and signoff-m gatesim |
| Mutants | 85% of 30, 70% of 20 | 28 of 30 and 19 of 20 | func-a mutants |
| Coverage | 90% of lines and branches | 100% (1,572 lines) and 100% (777 branches) | func-a coverage |
| Seed carrier phase at w0 + 63, 15 dB | 21 degrees | 4 of 3,157 seeds over 21 (worst 28.7), none at 45 or more, no update over 10 degrees, with a word in every cycle | seeds-b, `tests/unit/track/block_seeds.py --plans 200` |
| Equivalence and RTL match of the final netlist | proved | pass | signoff-l and signoff-m equiv, rtl |
| Scan shift | every chain | 16 of 16 chains, 13,057 scan flops | eco-n, `make scan-shift` |
| Four-state reset | every output known after reset | pass | eco-n, `make reset-sim` |
| Memory BIST, final netlist | every SRAM passes | 9 of 9 | eco-n, `make bist-final` |

Every figure names the run that made it. runs/runs.csv lists each run, and
runs/*.rst records the runs that decided something (runs/09_grid_and_second_closure.rst
for the route, runs/10_clean_rebuild_and_margins.rst for the clean rebuild and
the ECO of this layout, runs/11_routed_eco.rst for the ECO's delay cells and
the fault that had kept the swaps off every indexed flop, runs/12_final_rebuild.rst
for the rebuild of the design of eco-h from an empty build folder and a
probe of a wider hold aim, runs/13_held_wire_eco.rst for the ECO that routes delay
cells with every other wire held and its sign-off, runs/14_checked_held_route.rst
for the router's checker between its rounds, runs/15_default_held_eco.rst for
the run of the final ECO scripts and the sign-off and release of its
layout, runs/16_final_clean_rebuild.rst for the whole flow rebuilt from an
empty build folder on the final commit, runs/17_replaced_machine_rebuild.rst
for the rebuild up to the detailed route on a replaced machine and CI in
groups side by side, runs/18_search_loop_power_repairs.rst for the repairs
of the search, the loop and the power window, runs/19_loop_frequency_detector.rst
for the loop's frequency detector in the RTL, runs/20_seed_phase_repair.rst
for the seed's carrier phase with a word in every cycle, the power window's
end and the first power and drop figures). runs/signoff.csv keeps the main
figures of signoff-l, which signoff-m wrote again unchanged. The ECO of
eco-n ran on commit e8bbfa7, and its fill, GDS and sign-off on commit
5909c66, whose ECO scripts are those of e8bbfa7; signoff-m ran every stage
on commit 534d6e6, whose flow and scripts are those of 5909c66.

## What is closed and what is open

Closed: the specification (doc/plan.rst), the interface (doc/interface.rst),
every unit at full size, the bit-exact model and the self-checking testbench,
the constraints for both modes, and the flow from synthesis through detailed
routing, the ECO, fill, GDS and the hand-off views. signoff-l and signoff-m pass
lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure,
crossings, placement, macros, grid, routing, lvs, drc, corners, parasitics,
electrical, slack, clocks, sdc, constrained, exceptions and goals. The
misses of signoff-d are mended at their causes (runs/09_grid_and_second_closure.rst):
the grid's lost VDD stacks, the branch-net register behind the clock-pin
slew, setup through sizeable scan flops, hold through a wider margin at
global route, and the M4.S.2 markers, which lay inside the SRAMs between
shapes of the kit's LEF and are no longer drawn into the GDS.

Open:

- The repairs of runs/18_search_loop_power_repairs.rst,
  runs/19_loop_frequency_detector.rst and runs/20_seed_phase_repair.rst
  are in the RTL but not yet laid out and signed off, so every layout
  figure in the table is still that of eco-n unless a run of the current
  RTL is named.
- The starting utilization is 55.5 % of the core fixed at RTL freeze, above
  the target of 53 %, because the loop's frequency detector came after the
  freeze. `make check-floorplan` and `make measure-layout` report it as a
  listed miss, and fail above 56 %.
- At 15 dB with a word in every cycle, 4 of 3,157 seeds of the block model
  end training above the 21 degrees at w0 + 63 (worst 28.7 degrees), which
  is within the 0.27 % that a 3-sigma noise term leaves (run seeds-b).
- Sign-off's power and ir checks ran on a routed database only for the RTL
  before the last loop repair and with the earlier power window (runs
  power-b and ir-b), where both checks passed every item but their pending
  rows. They stay in signoff/pending until they run on the final layout.
- The same block model runs find 43 of 3,200 bursts at 15 dB (1.3 %) in no
  window, on the RTL before and after the loop repair alike, so the cause
  lies in the search and not in the loop. The specification gives no miss
  rate at 15 dB, and this was not looked into further (run seeds-b).
- Hold at FF is +11.7 ps, on a scan hop that was above the ECO's delay
  margin of 12 ps before the ECO and got no delay cell, and the next
  endpoints sit at 12.0 ps. Flat timing at a top can read a block's
  internal hold some picoseconds worse than the block's own timing, so
  that margin is the block's allowance for it. The checked held route that gives it stops
  after twelve rounds at most; on route-c it needed ten (run eco-n).
- When the engine is disabled within eight cycles of an estimator's last
  word, the drain count stops with the control clock above 0 and keeps the
  estimators' clock gate open until the next enable or reset. That costs
  clock power while disabled, not function (verification document, section
  Mutant proofs).
- Sign-off's deck runs on a fifth of the die's windows. Twenty-six further
  draws (`--only drc --seed 2` to `24` and `26` to `28`, runs drc-s2 to
  drc-s24 and drc-s26 to drc-s28) on the same layout found no marker of a
  class beyond stock blocks either, and with the default draw they cover
  394 of the 480 windows (`scripts/drc_windows.py`). After the fifteenth
  draw each found at most six new windows, so the draws were stopped, and
  the other 86 windows were not checked: 73 of them lie at least half over
  an SRAM, and the other 13 along the die's edges
  (runs/16_final_clean_rebuild.rst). The draws' window lists were lost
  with their build folder, so a new draw can be joined to them only after
  they are drawn again.
- The loop's rotation limit at w0 + 63 is 11 degrees, derived from the
  seed's rotation error and the noise at 15 dB. It cannot detect a frozen
  rotation loop, which only the payload phase check catches. Three mutants
  survive sign-off's check. `make prove-mutants` proves the one in the
  normalizer equivalent, and `flush_window` inverted in the loop's clock
  gate as well. For that mutant the last step, that no burst ends before
  its loop starts, is proved in three parts (the input side, the delay
  line's flag line in 32 parts of 16 stages, and the output sequencer),
  which together show that tstarts stay a training field apart and that no
  seed is late. Only the join of the proofs is argued, and sign-off's
  figures still count both as survivors, since its check does not read the
  proofs. For
  `flush_window` stuck at 1 it proves the step of the ingress and egress,
  the correlator, the sequencers, the estimators, the solver, the state
  memory, the register file and the delay line, each as two copies behind
  clock gates that pass the original edges and any idle edges. Of the units
  behind a gate with `flush_window`, only the loop has no such proof, since
  its proof assumes inputs that agree in every cycle. The join of the
  proofs does not close either: after a disable, the solver's `sol_done`
  and the state memory's load can differ between the two designs, where
  the sequencers' proof takes them as equal, and the delay line's proof
  does not compare its BIST read words. That mutant therefore stays argued
  and a survivor (verification document, section Mutant proofs).

## Running it

You need the installed tools: Yosys with `read_slang`, SymbiYosys with Yices, OpenROAD, KLayout with
its Python module, Verilator, Icarus Verilog, Python 3 with NumPy and Pillow, and the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME` (by default
`/opt/orfs/flow`). The `signoff` command is the project's sign-off. It is a
tool that the project needs and is not part of this repository.

| Command | What it does |
| --- | --- |
| `make ci` | the test command that CI runs (scripts/ci.sh), in three groups side by side: sign-off's lock, design, bench, mutant and coverage checks, the power window check with its bad case, and the bench's bad case of a payload tracked a quadrant off (`make bench-case`); the mutant proofs and their bad cases; and the flow through placement, the grid's stack count and its bad case, the floorplan check and its bad case, the SLVT count, sign-off's early check on the placed database, and the bad case of the layout measurement. The flow is the longest group; CI took 21 min in a fresh clone (run ci-v) |
| `make bench` | the top-level testbench on the RTL (tb/run_bench.sh) |
| `make bench-case` | a payload whose carrier turns by 90 degrees, which the bench's update check at 15 dB must fail |
| `make prove-mutants`, `make prove-mutants-case` | the formal proofs on the surviving mutants, three side by side (`PROOF_JOBS`), and fifteen cases that break them and must fail (tests/formal/, about 36 min and 3 min when run one after another) |
| `make place`, `make route`, `make finish` | the flow up to that stage; each stage runs again only when its inputs' content changes |
| `make gds`, `make views` | the final GDS, and the hand-off views listed below |
| `make signoff` | everything to GDS and views, then the whole `signoff run` (with `SIGNOFF_RECORD=1`, recorded in runs/signoff.csv) and the project's own checks below, each with its bad case (hours, outside CI) |
| `make eco` | the ECO on the routed database, part of the default chain: clock-buffer swaps for the clock-pin slew at TT, Vt swaps on setup and hold paths, then a delay cell ahead of each hold endpoint left under 12 ps, whose nets are routed with every other wire held and checked by the router's checker round by round; no placed cell moves (`ECO_DELAY_CELLS=0` keeps the swaps alone, which change no wire) |
| `make held-wires`, `make held-wires-case` | the ECO's held-wire check: every net that it did not route again keeps its wires and no placed cell moves, and a bad case that must fail |
| `make measure-layout` | utilization and the free M7 tracks of the final layout |
| `make pin-map` | the outline, pin, supply-pin and M7 band tables of the integration notes, from the final layout (`PIN_MAP_RUN` names its run) |
| `make measure-clocks CORNER=ss` (or `ff`) | insertion delay, skew and the arrival of every port register against the mean |
| `make ir-picture IR_RUN=NAME` | pictures of both rails' static drop at 1.25 times the workload's power, scaled from the voltages that sign-off's ir check solved (`IR_SIGNOFF` names the run's output folder), into doc/images/ir_vdd.png and ir_vss.png |
| `make power-span`, `make power-span-case` | sign-off's power window against the ends of the traffic on both sides that the workload run prints, and a window one cycle short that must fail |
| `make grid-table` | the power grid table in doc/plan.rst, from the final database |
| `make scan-shift`, `make reset-sim` | scan shift through every chain, and the four-state reset simulation, on the final netlist |
| `make bist-final` | the memory BIST on the final netlist, one pass or fail line for each of the nine SRAMs |
| `make counts` | cells, utilization and SLVT share of a stage (`COUNT_STAGE=6_final`) |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro orientation, chains and routing layers of the placed design |
| `make layout-picture` | the picture above, from the final GDS |
| `signoff run signoff/typhoon_acq.toml` | the whole sign-off, on the final database and GDS |
| `$PYTHON_EXE scripts/drc_windows.py FOLDER... [--def DEF --lef LEF...]` | the windows that sign-off's deck ran on, over the drc folders of several draws (`signoff run signoff/typhoon_acq.toml --only drc --seed N --out build/so_drc_seedN`), how many of the 480 they cover, and how much SRAM the others hold |

## Hand-off views

The views of the final layout are those of run eco-n, and they are
release 1.4. Its ECO ran on commit e8bbfa7 and its fill, GDS and views on
commit 5909c66. The views stage found the final database equal byte for
byte to that of eco-m, so it kept the views that it had written from that
database in signoff-k (commit e811174, whose view scripts are unchanged).
Releases 1.3, 1.2, 1.1 and 1.0 carried the views of eco-h, eco-e, eco-d and
eco-c. Run `make views` to rebuild them from the committed files.

`make views` writes the views from the final database into
`build/typhoon_acq/views/`. None of them is committed. Each timing model
and SPEF comes from an OpenROAD session that loads its own corner's
Liberty files alone, and the flow's extraction (flow/routed.tcl) writes the
SPEF in that session. doc/flow.rst describes how each file is made.

| File | Content | Run |
| --- | --- | --- |
| `typhoon_acq.gds` | layout, a copy of `6_final.gds` | eco-n |
| `typhoon_acq.lef` | abstract: pins on the north, east and west sides, VDD and VSS on M9, M7 obstructed only by the block's own wires | eco-n |
| `typhoon_acq.v` | netlist without supply pins, taps and fill | eco-n |
| `typhoon_acq_pg.v` | netlist with VDD and VSS, every cell | eco-n |
| `typhoon_acq_ss.spef`, `typhoon_acq_tt.spef`, `typhoon_acq_ff.spef` | parasitics for each corner | eco-n |
| `typhoon_acq_func.sdc`, `typhoon_acq_shift.sdc` | constraints of the functional and the shift mode | eco-n |
| `typhoon_acq_ss.lib`, `typhoon_acq_tt.lib`, `typhoon_acq_ff.lib` | timing models at SS, TT and FF | eco-n |

## Documents

- doc/plan.rst: the specification, with the unit arithmetic and the floorplan under doc/spec/
- doc/interface.rst: ports, registers and the outcome where requests meet
- doc/design_review.rst: the review cases and what covers them
- doc/verification.rst: the testbench, its runs, mutants and coverage
- doc/flow.rst: the flow, stage by stage, and its checks
- doc/integration.rst: what the top level needs to know
