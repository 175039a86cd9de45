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

Final layout of runs route-h and eco-s, from the GDS of eco-s: M3 in green, M5 in red
and M7 in dark blue, with the nine SRAMs outlined from their LEFs (the
delay line along the south edge, per-ONU state in the north; the GDS holds
the SRAMs as empty cells). The M7 wires keep to the columns between the 43
bands that are left free for the top level.

The block is **signed off**: `SIGNOFF_RECORD=1 make signoff` from an empty
build folder on commit f64a565 ends SIGNOFF PASS (run signoff-q). Of the
19 own checks and bad cases in the same run, 18 passed, and the IR
pictures, which failed there because Pillow was not installed on the new
machine, passed once it was (below). The layout is that of the RTL with the
repairs of runs/18_search_loop_power_repairs.rst,
runs/19_loop_frequency_detector.rst and runs/20_seed_phase_repair.rst: the
search after a missed window, the loop's frequency tracking, the seed's
carrier phase with a word in every cycle and the window of the power and
drop checks. The committed files lay it out from synthesis (place-l to
route-h) and finish it by the ECO on the routed database (eco-s), which
swaps 845 cells' flavours and puts 310 delay cells ahead of the hold
endpoints left under 12 ps, whose nets are routed with every other wire
held (runs/22_rebuild_of_the_signed_off_commit.rst). An earlier layout of
the same RTL (route-g and eco-r) was signed off too (signoff-p,
runs/21_layout_of_the_repaired_rtl.rst), but its placement did not come
out again from an empty build folder, so eco-s is the hand-off.

The ECO scripts that gave the earlier layout (eco-n, on commit e8bbfa7)
are the same files, since changed in place, and run at that commit. The
starting utilization is 55.5 % of the core fixed at RTL freeze against the
target of 53 %, a listed miss (below). Releases 1.4 (eco-n), 1.3 (eco-h),
1.2 (eco-e), 1.1 (eco-d) and 1.0 (eco-c) went out not signed off.

## Targets and results

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Setup at SS with OCV, core clock | 941 ps period, no negative slack | +14.7 ps (u_ingress.ing_data[63] to the correlator's part_qy[1][3]) | signoff-q on eco-s |
| Hold at SS, TT and FF | no negative slack | +12.0 ps at FF (a scan hop from u_dly.cap_lo[106] into u_egress.smp_out_data[95]), +16.8 ps at SS, +15.4 ps at TT | signoff-q on eco-s |
| Reset removal in scan shift | no negative slack | +24.6 ps at FF, the worst corner | signoff-q on eco-s |
| Slew and capacitance | Liberty's limits | no pin over (worst slew 286.6 ps at SS against 320 ps) | signoff-q on eco-s |
| Clock-pin slew | 60 ps | 53.9 ps at TT (u_stokes.word[2][0]) | signoff-q on eco-s |
| Port-register arrivals | within 47 ps of the mean | within 39.4 ps (sign-off, SS), -26.2 to +17.7 ps at SS and -19.9 to +13.6 ps at FF (own check) | signoff-q on eco-s, `make measure-clocks` on eco-s |
| Clock insertion and skew, `clk_core` registers | reported | mean 361.2 ps, skew 71.9 ps at SS; mean 215.4 ps, skew 58.0 ps at FF | eco-s, `make measure-clocks` |
| Throughput | 12 symbols per cycle | 12.00 | bench `workload` |
| Synthesized size | planned at 100,000 cells (sign-off's count, buffers and ties aside) | 98,691 cells (104,207 in Yosys's count) | signoff-q on eco-s, size |
| Starting utilization | 53% | missed: 55.5% of the frozen core (24,659 um2 of synthesis with the SRAMs), a listed miss of the floorplan check up to 56%; 54.71% of cells and SRAMs at the floorplan stage, a listed miss of the layout measurement; 61.9% in the final layout (120,530 cells) | place-j and place-l, `make check-floorplan`; eco-s, `make measure-layout` |
| Outline | 1.2:1, 235.44 x 196.56 um at freeze | die 235.44 x 196.56 um (goal met), core 231.12 x 192.24 um | signoff-q on eco-s, goals |
| M7 tracks free for the top level | one third | 55.7% free; no signal wire in the 43 bands (33.3% of the tracks) | eco-s, `make measure-layout` |
| SLVT share | at most 25% | 6.2% (7,430 of 120,530 cells) | eco-s, `make counts` |
| Static IR drop | 3% at 1.25 times peak power (sign-off's limit 2.4% at 1.0 times) | 1.81% on VDD and 1.81% on VSS at 1.0 times; 2.26% and 2.27% at 1.25 times (doc/images/ir_vdd.png and ir_vss.png) | signoff-q on eco-s, ir; `make ir-picture` |
| Power at the workload | reported | 94.6 mW at TT, from 3248.8 to 8774.4 ns of the workload run | signoff-q on eco-s, power |
| DRC | no class beyond a stock block's | none, in the 96 of 480 windows that sign-off draws (50,702 markers of the 18 rules that stock blocks break too), nor in 249 windows with three more draws | signoff-q on eco-s; drc-q2 to drc-q4 |
| LVS | ports and pins on their nets | 7 of 7 items (connectivity traced from the GDS; ASAP7 has no LVS deck; the SRAMs are traced to their LEF pins) | signoff-q on eco-s |
| Routing | no marker, no open or short | no marker, open or short | signoff-q on eco-s |
| Testbench, RTL | every run passes | 16 of 16 items, the 15 runs of `tb/run_bench.sh` in twelve sign-off runs | signoff-q on eco-s, bench |
| Testbench, synthesized and final netlists | every run passes | 24 of 24 items | signoff-q on eco-s, gatesim |
| Mutants | 85% of 30, 70% of 20 | 28 of 30 and 19 of 20 | signoff-q on eco-s, mutants |
| Coverage | 90% of lines and branches | 100% of lines and branches | signoff-q on eco-s, coverage |
| Seed carrier phase at w0 + 63, 15 dB | 21 degrees | 4 of 3,157 seeds over 21 (worst 28.7), none at 45 or more, no update over 10 degrees, with a word in every cycle | seeds-b, `tests/unit/track/block_seeds.py --plans 200` |
| Equivalence and RTL match of the final netlist | proved | pass | signoff-q on eco-s, equiv and rtl |
| Scan shift | every chain | 16 of 16 chains, 13,632 scan flops | eco-s, `make scan-shift` |
| Four-state reset | every output known after reset | pass | eco-s, `make reset-sim` |
| Memory BIST, final netlist | every SRAM passes | 9 of 9 | eco-s, `make bist-final` |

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
end and the first power and drop figures, runs/21_layout_of_the_repaired_rtl.rst
for the layout and sign-off of the repaired RTL,
runs/22_rebuild_of_the_signed_off_commit.rst for the rebuild of the signed-off
commit from an empty build folder on a replaced machine). runs/signoff.csv
keeps the main figures of signoff-q. The layout of eco-s was made on commit
f64a565 from synthesis of the RTL of fdae7c3, which the later commits do
not change.

## What is closed and what is open

Closed: the specification (doc/plan.rst), the interface (doc/interface.rst),
every unit at full size, the bit-exact model and the self-checking testbench,
the constraints for both modes, and the flow from synthesis through detailed
routing, the ECO, fill, GDS and the hand-off views. signoff-q passes every
check that applies: lock, design, bench, coverage, mutants, gatesim, size,
equiv, rtl, structure, crossings, placement, macros, grid, routing, power,
ir, lvs, drc, corners, parasitics, electrical, slack, clocks, sdc,
constrained, exceptions and goals. signoff/pending is empty.

Open:

- The starting utilization is 55.5 % of the core fixed at RTL freeze, above
  the target of 53 %, because the loop's frequency detector came after the
  freeze. `make check-floorplan` and `make measure-layout` report it as a
  listed miss, and fail above 56 %.
- At 15 dB with a word in every cycle, 4 of 3,157 seeds of the block model
  end training above the 21 degrees at w0 + 63 (worst 28.7 degrees), within
  the stated figure of at most 0.27 % over 21 degrees and none at 45
  degrees (Loop arithmetic, section Phase pull-in; run seeds-b).
- The same block model runs find 43 of 3,200 bursts at 15 dB (1.3 %) in no
  window (run seeds-b). Each of them is sampled inside its window, and its
  sync metric is 128 to 140 at its own word and phase, under the reset
  threshold of 144, because its channel puts nearly all of the sync field
  into one polarization and the other adds noise alone (run miss-a). The
  threshold lets 1.36 % of sync fields through random channels stay below
  it at 15 dB and 0.45 % at 25 dB (run sync-a). The specification gives no
  miss rate at 15 dB. At 25 dB two batches of 200 plans missed 22 and 18
  bursts, every one below the threshold at its own sync word, against about
  14 each that run sync-a leads to expect (runs miss-c and miss-d). That
  excess was not looked into.
- Setup at SS is +14.7 ps, 0.3 ps short of the ECO's aim of 15 ps, since
  its third round of swaps found no LVT or RVT cell left on the paths within
  15 ps. Hold at FF is +12.0 ps against the ECO's aim of 8 ps. The worst
  hold is a scan hop from u_dly.cap_lo[106] into u_egress.smp_out_data[95].
  Flat timing at a top can read a block's internal hold some picoseconds
  worse than the block's own timing, so a top should check these hops (run
  eco-s).
- The ECO's held route checks its new nets with the router's checker, which
  also lists 1,530 markers between untouched nets in every round. Sign-off's
  routing check finds no marker on the final database (signoff-q).
- On the replaced machine Pillow was not installed, so the step of
  `make signoff` that draws the IR pictures failed in signoff-q. With
  Pillow installed, `make ir-picture IR_RUN=eco-s` drew them from the same
  solution, and its bad case passed in the same run.
- When the engine is disabled within eight cycles of an estimator's last
  word, the drain count stops with the control clock above 0 and keeps the
  estimators' clock gate open until the next enable or reset. That costs
  clock power while disabled, not function (verification document, section
  Mutant proofs).
- The hand-off LEF of eco-s leaves 1,202 of the 1,204 M7 band tracks free:
  two band tracks are obstructed in the LEF although no block wire lies in a
  band (`make measure-layout`), which was not traced further (integration
  notes, section Routing over the block).
- Sign-off's deck runs on 96 of the die's 480 windows. Three further draws
  with seeds 2 to 4 passed on the GDS of eco-s, which brings the deck to
  249 of the 480 windows (runs drc-q2 to drc-q4, `scripts/drc_windows.py`).
  The other 231 windows were not checked on this layout.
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

The views of the final layout are those of run eco-s, written by `make
views` in signoff-q. Release 1.4 carried the views of eco-n, and releases
1.3, 1.2, 1.1 and 1.0 those of eco-h, eco-e, eco-d and eco-c. Run `make
views` to rebuild them from the committed files.

`make views` writes the views from the final database into
`build/typhoon_acq/views/`. None of them is committed. Each timing model
and SPEF comes from an OpenROAD session that loads its own corner's
Liberty files alone, and the flow's extraction (flow/routed.tcl) writes the
SPEF in that session. doc/flow.rst describes how each file is made.

| File | Content | Run |
| --- | --- | --- |
| `typhoon_acq.gds` | layout, a copy of `6_final.gds` | eco-s |
| `typhoon_acq.lef` | abstract: pins on the north, east and west sides, VDD and VSS on M9, M7 obstructed only by the block's own wires | eco-s |
| `typhoon_acq.v` | netlist without supply pins, taps and fill | eco-s |
| `typhoon_acq_pg.v` | netlist with VDD and VSS, every cell | eco-s |
| `typhoon_acq_ss.spef`, `typhoon_acq_tt.spef`, `typhoon_acq_ff.spef` | parasitics for each corner | eco-s |
| `typhoon_acq_func.sdc`, `typhoon_acq_shift.sdc` | constraints of the functional and the shift mode | eco-s |
| `typhoon_acq_ss.lib`, `typhoon_acq_tt.lib`, `typhoon_acq_ff.lib` | timing models at SS, TT and FF | eco-s |

## Documents

- doc/plan.rst: the specification, with the unit arithmetic and the floorplan under doc/spec/
- doc/interface.rst: ports, registers and the outcome where requests meet
- doc/design_review.rst: the review cases and what covers them
- doc/verification.rst: the testbench, its runs, mutants and coverage
- doc/flow.rst: the flow, stage by stage, and its checks
- doc/integration.rst: what the top level needs to know
