# Typhoon-ACQ build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

# OpenROAD-flow-scripts, where the ASAP7 platform lies
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM := $(FLOW_HOME)/platforms/asap7
RESULTS := build/typhoon_acq
FLOW := build/flow
STAMPS := $(FLOW)/stamps
LOGS := $(FLOW)/logs
LIBS := $(FLOW)/lib

OPENROAD := openroad -no_init -no_splash -exit
YOSYS := yosys

RTL_DIR ?= rtl
export RTL_DIR
RTL := $(sort $(wildcard $(RTL_DIR)/*.sv))
SETUP := flow/setup.tcl
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc

# Flow settings that a stage reads; each is part of its stage's stamp.
# core of the outline fixed at RTL freeze (53 % and 1.2:1 of that synthesis)
export CORE_WIDTH ?= 231.12
export CORE_HEIGHT ?= 192.24
export PLACE_DENSITY ?= 0.62
export SCAN_CHAINS ?= 16
export PLACE_REPAIR_TIMING ?= 1
export ECO_DELAY_CELLS ?= 1

.PHONY: all synth floorplan pdn scan place cts grt route finish eco
.PHONY: gds views scan-shift scan-shift-case reset-sim reset-sim-case bist-final bist-final-case
.PHONY: measure-layout measure-layout-case measure-clocks measure-clocks-case ir-picture ir-picture-case grid-table pin-map
.PHONY: prove-mutants prove-mutants-case
.PHONY: held-wires held-wires-case power-span power-span-case bench-case signoff ci ci-flow pdn-stacks-case check-floorplan check-floorplan-case counts unit-slack picture layout-picture bench clean-flow FORCE

all: place

# Rewrite the stamp $@ only when the content of the files in $(1) or the
# settings in $(2) change, so that a stage reruns on content and not on dates.
define stamp
	@mkdir -p $(STAMPS) $(LOGS)
	@{ sha256sum $(1); echo "$(2)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "make: inputs of $(notdir $@) changed"; fi
endef

# run one OpenROAD stage and keep its log
define openroad_stage
	@echo "make: running $(1)"
	$(OPENROAD) flow/$(1).tcl 2>&1 | tee $(LOGS)/$(2).log
endef

# libraries, unpacked once for Yosys
LIB_NAMES := $(foreach vt,LVT RVT SLVT,$(foreach corner,SS FF TT, \
  asap7sc7p5t_AO_$(vt)_$(corner)_nldm_211120 asap7sc7p5t_INVBUF_$(vt)_$(corner)_nldm_220122 \
  asap7sc7p5t_OA_$(vt)_$(corner)_nldm_211120 asap7sc7p5t_SIMPLE_$(vt)_$(corner)_nldm_211120))
SEQ_NAMES := $(foreach vt,LVT RVT SLVT,$(foreach corner,SS FF TT,asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123))
MACRO_NAMES := fakeram_256x128 fakeram_256x64 fakeram7_256x32

$(LIBS)/.unpacked:
	@mkdir -p $(LIBS)
	@for name in $(LIB_NAMES); do zcat $(PLATFORM)/lib/NLDM/$$name.lib.gz > $(LIBS)/$$name.lib; done
	@for name in $(SEQ_NAMES) $(MACRO_NAMES); do cp $(PLATFORM)/lib/NLDM/$$name.lib $(LIBS)/; done
	@touch $@

# synthesis
$(STAMPS)/synth: FORCE | $(LIBS)/.unpacked
	$(call stamp,$(RTL) flow/synth.tcl,$(RTL_DIR))

$(RESULTS)/1_synth.v: $(STAMPS)/synth
	@echo "make: running synth"
	@mkdir -p $(RESULTS) $(LOGS)
	$(YOSYS) -c flow/synth.tcl 2>&1 | tee $(LOGS)/1_synth.log > /dev/null
	@grep -A40 "=== design hierarchy ===" $(FLOW)/reports/synth_units.txt | head -60 || true

synth: $(RESULTS)/1_synth.v

# floorplan: outline, macros, pins, blockages, taps
$(STAMPS)/floorplan: FORCE | $(RESULTS)/1_synth.v
	$(call stamp,$(RESULTS)/1_synth.v $(SETUP) flow/floorplan.tcl $(FUNC_SDC),$(CORE_WIDTH) $(CORE_HEIGHT))

$(RESULTS)/2_1_floorplan.odb: $(STAMPS)/floorplan
	$(call openroad_stage,floorplan,2_1_floorplan)

floorplan: $(RESULTS)/2_1_floorplan.odb

# power grid
$(STAMPS)/pdn: FORCE | $(RESULTS)/2_1_floorplan.odb
	$(call stamp,$(RESULTS)/2_1_floorplan.odb $(SETUP) flow/pdn.tcl scripts/stack_check.tcl)

$(RESULTS)/2_floorplan.odb: $(STAMPS)/pdn
	$(call openroad_stage,pdn,2_2_pdn)

pdn: $(RESULTS)/2_floorplan.odb

# scan flops swapped and stitched by a first placement
$(STAMPS)/scan: FORCE | $(RESULTS)/2_floorplan.odb
	$(call stamp,$(RESULTS)/2_floorplan.odb $(SETUP) flow/scan.tcl,$(SCAN_CHAINS) $(PLACE_DENSITY))

$(RESULTS)/3_1_scan.odb: $(STAMPS)/scan
	$(call openroad_stage,scan,3_1_scan)

scan: $(RESULTS)/3_1_scan.odb

# timing-driven placement
$(STAMPS)/place: FORCE | $(RESULTS)/3_1_scan.odb
	$(call stamp,$(RESULTS)/3_1_scan.odb $(SETUP) flow/place.tcl $(FUNC_SDC),$(PLACE_DENSITY) $(PLACE_REPAIR_TIMING))

$(RESULTS)/3_place.odb: $(STAMPS)/place
	$(call openroad_stage,place,3_place)

place: $(RESULTS)/3_place.odb

# clock tree
$(STAMPS)/cts: FORCE | $(RESULTS)/3_place.odb
	$(call stamp,$(RESULTS)/3_place.odb $(SETUP) flow/cts.tcl $(FUNC_SDC))

$(RESULTS)/4_cts.odb: $(STAMPS)/cts
	$(call openroad_stage,cts,4_cts)

cts: $(RESULTS)/4_cts.odb

# global routing, repair on its parasitics and antenna diodes
$(STAMPS)/grt: FORCE | $(RESULTS)/4_cts.odb
	$(call stamp,$(RESULTS)/4_cts.odb $(SETUP) flow/groute.tcl $(FUNC_SDC))

$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt
	$(call openroad_stage,groute,5_1_grt)

grt: $(RESULTS)/5_1_grt.odb

# detailed routing
$(STAMPS)/route: FORCE | $(RESULTS)/5_1_grt.odb
	$(call stamp,$(RESULTS)/5_1_grt.odb $(SETUP) flow/routed.tcl flow/route.tcl $(FUNC_SDC))

$(RESULTS)/5_route.odb: $(STAMPS)/route
	$(call openroad_stage,route,5_route)

route: $(RESULTS)/5_route.odb

# ECO on the routed database: clock-pin slew swaps at TT and timing swaps,
# which keep every wire, then a delay cell ahead of each hold endpoint under
# the delay margin, whose nets are routed with every other wire held and
# checked round by round; the held-wire check compares the route before and
# after. ECO_DELAY_CELLS=0 keeps the swaps alone.
$(STAMPS)/eco: FORCE | $(RESULTS)/5_route.odb
	$(call stamp,$(RESULTS)/5_route.odb $(SETUP) flow/routed.tcl flow/eco_clock.tcl flow/eco.tcl flow/eco_apply.tcl flow/eco_route.tcl flow/eco_check.tcl scripts/compare_wires.py $(FUNC_SDC),$(ECO_DELAY_CELLS))

$(RESULTS)/5_2_eco.odb: $(STAMPS)/eco
	rm -f $@
	$(call openroad_stage,eco_clock,5_2_eco_clock)
	$(call openroad_stage,eco,5_2_eco)
	$(call openroad_stage,eco_apply,5_2_eco_apply)
	@for round in 1 2 3 4 5 6 7 8 9 10 11 12; do \
	  if [ -f $(RESULTS)/5_2_eco_markers.txt ] && [ "$$(cat $(RESULTS)/5_2_eco_markers.txt)" = 0 ]; then break; fi; \
	  echo "make: running eco_route, round $$round"; \
	  ECO_ROUND=$$round $(OPENROAD) flow/eco_route.tcl 2>&1 | tee $(LOGS)/5_2_eco_route_$$round.log || exit 1; \
	  if [ "$$(cat $(RESULTS)/5_2_eco_markers.txt)" = check ]; then \
	    echo "make: running eco_check, round $$round"; \
	    ECO_ROUND=$$round $(OPENROAD) flow/eco_check.tcl 2>&1 | tee $(LOGS)/5_2_eco_check_$$round.log || exit 1; \
	  fi; \
	done
	@if [ "$$(cat $(RESULTS)/5_2_eco_markers.txt)" != 0 ]; then \
	  echo "make: the held route still has markers after twelve rounds"; exit 1; fi
	python3 scripts/compare_wires.py $(RESULTS)/5_2_eco_before.def $(RESULTS)/5_2_eco_after.def \
	  --changed $(RESULTS)/5_2_eco_changed_nets.txt | tee $(LOGS)/5_2_eco_wires.log

eco: $(RESULTS)/5_2_eco.odb

# fill, final database and GDS
$(STAMPS)/finish: FORCE | $(RESULTS)/5_2_eco.odb
	$(call stamp,$(RESULTS)/5_2_eco.odb $(SETUP) flow/finish.tcl)

$(RESULTS)/6_final.odb: $(STAMPS)/finish
	$(call openroad_stage,finish,6_finish)

finish: $(RESULTS)/6_final.odb


# GDS, the final DEF merged with the cell layouts by the flow's own
# def2stream.py. The platform has no SRAM layout, so the SRAMs stay empty
# cells, as the platform's GDS_ALLOW_EMPTY sets them, and sign-off takes each
# as its LEF pins (a black box).
PYTHON_EXE ?= python3
KLAYOUT ?= klayout
GDS_WORK := $(FLOW)/gds
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(foreach name,$(MACRO_NAMES),$(PLATFORM)/lef/$(name).lef)
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# A LEF that the .lyt does not find costs the vias with only a warning, so
# any warning but these two fails the stream. The guard also caught a DEF
# without the router's patches, whose 3 nm M2 stubs KLayout joined and lost.
GDS_EXPECTED_WARNINGS := DEF UNITS does not match reader DBU\|No mapping for layer 'M7', purpose 'BLK'
# the SRAMs, whose LEFs name a FOREIGN cell that the platform does not have
GDS_EMPTY := fakeram.*

$(STAMPS)/gds: FORCE | $(RESULTS)/6_final.odb
	$(call stamp,$(RESULTS)/6_final.def,$(GDS_EMPTY))

$(RESULTS)/6_final.gds: $(STAMPS)/gds
	@echo "make: running gds"
	@mkdir -p $(GDS_WORK) $(LOGS)
	cp $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(GDS_WORK)/klayout_tech.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt \
	  --output $(GDS_WORK)/klayout.lyt --lef-files $(GDS_WORK)/klayout_tech.lef $(CELL_LEFS) $(MACRO_LEFS) \
	  --reference-dir $(RESULTS) --map-files
	GDS_ALLOW_EMPTY='$(GDS_EMPTY)' $(KLAYOUT) -zz -rd design_name=typhoon_acq -rd in_def=$(RESULTS)/6_final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=$(GDS_WORK)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOGS)/6_gds.log
	@if grep "^Warning:" $(LOGS)/6_gds.log | grep -v "$(GDS_EXPECTED_WARNINGS)"; then \
	  echo "make: KLayout warned while streaming (above), the GDS is not kept"; rm -f $@; exit 1; fi
	@echo "make: wrote $@"

gds: $(RESULTS)/6_final.gds

# hand-off views: one session without a corner, one for each corner that
# extracts its own SPEF, and one for the shift constraints
VIEWS := $(RESULTS)/views
VIEW_CORNERS := ss ff tt
VIEW_SETTINGS := VIEW_DB=$(RESULTS)/6_final.odb VIEW_DIR=$(VIEWS) VIEW_WORK=$(FLOW)/views

$(STAMPS)/views: FORCE | $(RESULTS)/6_final.odb
	$(call stamp,$(RESULTS)/6_final.odb $(SETUP) flow/routed.tcl flow/views.tcl $(FUNC_SDC) $(SHIFT_SDC))

$(VIEWS)/typhoon_acq.lef: $(STAMPS)/views
	@echo "make: running views"
	$(VIEW_SETTINGS) $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/6_views.log

$(VIEWS)/typhoon_acq_%.lib: $(STAMPS)/views
	@echo "make: running views at $*"
	$(VIEW_SETTINGS) VIEW_CORNER=$* $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/6_views_$*.log

$(VIEWS)/typhoon_acq_shift.sdc: $(STAMPS)/views
	@echo "make: running views for the shift constraints"
	$(VIEW_SETTINGS) VIEW_MODE=shift $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/6_views_shift.log

$(VIEWS)/typhoon_acq.gds: $(RESULTS)/6_final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

views: $(VIEWS)/typhoon_acq.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/typhoon_acq_$(corner).lib) \
  $(VIEWS)/typhoon_acq_shift.sdc $(VIEWS)/typhoon_acq.gds
	$(PYTHON_EXE) scripts/model_arcs.py --slow $(VIEWS)/typhoon_acq_ss.lib --typical $(VIEWS)/typhoon_acq_tt.lib \
	  --fast $(VIEWS)/typhoon_acq_ff.lib 2>&1 | tee $(LOGS)/6_views_arcs.log

# scan shift through every chain and the four-state reset simulation of the final netlist
GATE_NETLIST := $(RESULTS)/6_final.v
GATE_CASES := build/gate/cases

scan-shift: $(RESULTS)/6_final.odb
	python3 scripts/scan_shift.py $(GATE_NETLIST)

# The two derived netlists must fail, one in the trace and one in the shift.
scan-shift-case: $(RESULTS)/6_final.odb
	@mkdir -p $(GATE_CASES)
	python3 tests/cases/scan_chain_break.py $(GATE_NETLIST) $(GATE_CASES)/scan_swap.v --mode swap
	python3 tests/cases/scan_chain_break.py $(GATE_NETLIST) $(GATE_CASES)/scan_gate.v --mode gate
	@echo "make: running the scan shift check on both bad netlists, which must fail"
	@python3 scripts/scan_shift.py $(GATE_CASES)/scan_swap.v > $(GATE_CASES)/scan_swap.log 2>&1 || true
	@python3 scripts/scan_shift.py $(GATE_CASES)/scan_gate.v > $(GATE_CASES)/scan_gate.log 2>&1 || true
	@grep -h "^scan_shift: \(trace\|shift\|FAIL\|PASS\)\|on no chain" $(GATE_CASES)/scan_swap.log $(GATE_CASES)/scan_gate.log
	@if grep -q "scan flops on no chain" $(GATE_CASES)/scan_swap.log && grep -q "^scan_shift: FAIL" $(GATE_CASES)/scan_swap.log \
	    && grep -q "^scan_shift: shift FAIL" $(GATE_CASES)/scan_gate.log && grep -q "^scan_shift: FAIL" $(GATE_CASES)/scan_gate.log; then \
	  echo "make: the bad netlists failed the trace and the shift, as they must"; \
	else echo "make: the scan shift check did not fail the bad netlists as it must (see $(GATE_CASES))"; exit 1; fi

reset-sim: $(RESULTS)/6_final.odb
	python3 scripts/reset_sim.py $(GATE_NETLIST)

reset-sim-case: $(RESULTS)/6_final.odb
	@mkdir -p $(GATE_CASES)
	python3 tests/cases/reset_loss.py $(GATE_NETLIST) $(GATE_CASES)/reset_loss.v
	@echo "make: running the reset check on the bad netlist, which must fail"
	@python3 scripts/reset_sim.py $(GATE_CASES)/reset_loss.v > $(GATE_CASES)/reset_loss.log 2>&1 || true
	@grep "FAIL" $(GATE_CASES)/reset_loss.log
	@if grep -q "FAIL (unknown in idle)" $(GATE_CASES)/reset_loss.log && grep -q "^reset_sim: FAIL" $(GATE_CASES)/reset_loss.log; then \
	  echo "make: the bad netlist failed the reset check, as it must"; \
	else echo "make: the reset check did not fail the bad netlist as it must (see $(GATE_CASES)/reset_loss.log)"; exit 1; fi

# memory BIST of all nine SRAMs on the final netlist
bist-final: $(RESULTS)/6_final.odb
	python3 scripts/bist_sim.py $(GATE_NETLIST)

# The netlist with one SRAM read data bit stuck at 0 must fail that SRAM alone.
bist-final-case: $(RESULTS)/6_final.odb
	@mkdir -p $(GATE_CASES)
	python3 tests/cases/sram_rdata_stuck.py $(GATE_NETLIST) $(GATE_CASES)/sram_rdata_stuck.v --macro 'u_dly.u_mem[2].u_ram' --bit 5
	@echo "make: running the BIST on the bad netlist, which must fail u_dly.u_mem[2]"
	@python3 scripts/bist_sim.py $(GATE_CASES)/sram_rdata_stuck.v > $(GATE_CASES)/sram_rdata_stuck.log 2>&1 || true
	@grep "^bist: macro\|^bist_sim: \(PASS\|FAIL\)" $(GATE_CASES)/sram_rdata_stuck.log || true
	@if grep -q "^bist: macro 2 u_dly.u_mem\[2\] *FAIL" $(GATE_CASES)/sram_rdata_stuck.log \
	    && [ "$$(grep -c '^bist: macro [0-9] .* PASS$$' $(GATE_CASES)/sram_rdata_stuck.log)" -eq 8 ] \
	    && grep -q "^bist_sim: FAIL" $(GATE_CASES)/sram_rdata_stuck.log; then \
	  echo "make: the bad netlist failed u_dly.u_mem[2] alone, as it must"; \
	else echo "make: the BIST did not fail the bad netlist as it must (see $(GATE_CASES)/sram_rdata_stuck.log)"; exit 1; fi

# own layout measurements: utilization, free M7 tracks and clock arrivals
MEASURE := build/measure
CORNER ?= ss
MEASURE_ODB ?= $(RESULTS)/6_final.odb

# held-wire check of the ECO: every net that it did not route again keeps
# its wires, and no placed cell moves
HELD_CASES := tests/cases/held_wires
held-wires: $(RESULTS)/5_2_eco.odb
	python3 scripts/compare_wires.py $(RESULTS)/5_2_eco_before.def $(RESULTS)/5_2_eco_after.def \
	  --changed $(RESULTS)/5_2_eco_changed_nets.txt

held-wires-case:
	python3 scripts/compare_wires.py $(HELD_CASES)/before.def $(HELD_CASES)/after_good.def --changed $(HELD_CASES)/changed.txt
	@echo "make: comparing a route with one untouched net moved, which must fail"
	@if python3 scripts/compare_wires.py $(HELD_CASES)/before.def $(HELD_CASES)/after_bad.def --changed $(HELD_CASES)/changed.txt; then \
	  echo "make: the held-wire check passed the bad case"; exit 1; \
	else echo "make: the held-wire check failed the bad case, as it must"; fi

measure-layout: $(RESULTS)/2_1_floorplan.odb $(RESULTS)/6_final.odb
	@mkdir -p $(MEASURE)
	MEASURE_DATABASE=$(RESULTS)/2_1_floorplan.odb $(OPENROAD) scripts/measure_layout.tcl 2>&1 | tee $(MEASURE)/layout_floorplan.log
	MEASURE_DATABASE=$(RESULTS)/6_final.odb $(OPENROAD) scripts/measure_layout.tcl 2>&1 | tee $(MEASURE)/layout_final.log

measure-layout-case: $(RESULTS)/2_1_floorplan.odb
	@mkdir -p $(MEASURE)
	@echo "make: measuring the layout with tests/cases/layout_bad.tcl, which must fail"
	@MEASURE_CASE=tests/cases/layout_bad.tcl MEASURE_DATABASE=$(RESULTS)/2_1_floorplan.odb MEASURE_REPORT=$(MEASURE)/layout_case.rpt \
	  $(OPENROAD) scripts/measure_layout.tcl 2>&1 | tee $(MEASURE)/layout_case.log || true
	@if grep -q "FAIL  starting utilization" $(MEASURE)/layout_case.log && grep -q "FAIL  free M7 tracks" $(MEASURE)/layout_case.log; then \
	  echo "make: the bad case failed both measurements, as it must"; \
	else echo "make: the layout measurement passed the bad case"; exit 1; fi

measure-clocks: $(MEASURE_ODB)
	@mkdir -p $(MEASURE)
	MEASURE_CORNER=$(CORNER) MEASURE_DATABASE=$(MEASURE_ODB) $(OPENROAD) scripts/measure_clocks.tcl 2>&1 | tee $(MEASURE)/clocks_$(CORNER).log

measure-clocks-case: $(RESULTS)/4_cts.odb
	@mkdir -p $(MEASURE)
	@echo "make: measuring the clocks with tests/cases/clocks_bad.tcl, which must fail"
	@MEASURE_CASE=tests/cases/clocks_bad.tcl MEASURE_DATABASE=$(RESULTS)/4_cts.odb MEASURE_REPORT=$(MEASURE)/clocks_case.rpt \
	  $(OPENROAD) scripts/measure_clocks.tcl 2>&1 | tee $(MEASURE)/clocks_case.log || true
	@if grep -q "FAIL  .*(samples_out, clk_core) arrives" $(MEASURE)/clocks_case.log; then \
	  echo "make: the bad case failed the port-register spread, as it must"; \
	else echo "make: the clock measurement passed the bad case"; exit 1; fi

# pictures of the static drop at 1.25 times the workload's power, scaled from
# the voltages that sign-off's ir check solved at that power; IR_SIGNOFF is
# the run's --out folder and IR_RUN names the layout's run for the titles
IR_SIGNOFF ?= build/signoff/typhoon_acq
IR_PICTURES ?= doc/images

ir-picture:
	@if [ -z "$(IR_RUN)" ]; then echo "make: name the layout's run with IR_RUN=NAME"; exit 1; fi
	python3 scripts/ir_picture.py --vdd $(IR_SIGNOFF)/ir/VDD.voltage.csv --vss $(IR_SIGNOFF)/ir/VSS.voltage.csv \
	  --scale 1.25 --run $(IR_RUN) --out $(IR_PICTURES)

# A voltage file with a cut-off line, an empty one and a missing one must each fail.
ir-picture-case:
	@mkdir -p $(MEASURE)/ir_picture_case
	@: > $(MEASURE)/ir_picture_case/empty.csv
	@echo "make: drawing from tests/cases/ir_bad_line.csv, an empty file and a missing file, which must fail"
	@python3 scripts/ir_picture.py --vdd tests/cases/ir_bad_line.csv --vss tests/cases/ir_bad_line.csv \
	  --run case --out $(MEASURE)/ir_picture_case > $(MEASURE)/ir_picture_case/bad_line.log 2>&1 || true
	@python3 scripts/ir_picture.py --vdd $(MEASURE)/ir_picture_case/empty.csv --vss $(MEASURE)/ir_picture_case/empty.csv \
	  --run case --out $(MEASURE)/ir_picture_case > $(MEASURE)/ir_picture_case/empty.log 2>&1 || true
	@python3 scripts/ir_picture.py --vdd $(MEASURE)/ir_picture_case/missing.csv --vss $(MEASURE)/ir_picture_case/missing.csv \
	  --run case --out $(MEASURE)/ir_picture_case > $(MEASURE)/ir_picture_case/missing.log 2>&1 || true
	@cat $(MEASURE)/ir_picture_case/bad_line.log $(MEASURE)/ir_picture_case/empty.log $(MEASURE)/ir_picture_case/missing.log
	@if grep -q "FAIL: .*ir_bad_line.csv:5: unparsed line" $(MEASURE)/ir_picture_case/bad_line.log \
	    && grep -q "FAIL: .*empty.csv:1: header" $(MEASURE)/ir_picture_case/empty.log \
	    && grep -q "FAIL: .*missing.csv does not exist" $(MEASURE)/ir_picture_case/missing.log \
	    && ! ls $(MEASURE)/ir_picture_case/*.png > /dev/null 2>&1; then \
	  echo "make: the three bad inputs failed the IR picture, as they must"; \
	else echo "make: the IR picture did not fail a bad input as it must (see $(MEASURE)/ir_picture_case)"; exit 1; fi

# the power grid table in the specification, from the final database
grid-table: $(RESULTS)/6_final.odb
	$(OPENROAD) scripts/grid_table.tcl 2>&1 | tee $(LOGS)/grid_table.log

# outline, pin, supply and M7 band tables of the integration notes, named by run
PIN_MAP_RUN ?= route-a

pin-map: $(RESULTS)/6_final.odb
	@mkdir -p $(LOGS)
	PIN_MAP_RUN=$(PIN_MAP_RUN) PIN_MAP_DATABASE=$(RESULTS)/6_final.odb $(OPENROAD) scripts/pin_map.tcl 2>&1 | tee $(LOGS)/pin_map.log

# floorplan and scan targets on the placed design
check-floorplan: $(RESULTS)/3_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# The kept bad case must fail the check, so that the check is seen to work.
check-floorplan-case: $(RESULTS)/3_place.odb
	@echo "make: running the floorplan check on tests/cases/floorplan_bad.tcl, which must fail"
	@CHECK_CASE=tests/cases/floorplan_bad.tcl $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan_case.log || true
	@if grep -q "^check: [1-9][0-9]* failures" $(LOGS)/check_floorplan_case.log; then \
	  echo "make: the bad case failed the floorplan check, as it must"; \
	else echo "make: the floorplan check did not report failures on the bad case"; exit 1; fi

counts: $(RESULTS)/3_place.odb
	$(OPENROAD) scripts/cell_counts.tcl 2>&1 | tee $(LOGS)/cell_counts.log

unit-slack: $(RESULTS)/3_place.odb
	$(OPENROAD) scripts/unit_slack.tcl 2>&1 | tee $(LOGS)/unit_slack.log | grep "^unit"

# placement picture for the README, generated from the placed database
picture: $(RESULTS)/3_place.odb
	PICTURE_ODB=$(RESULTS)/3_place.odb PICTURE_CSV=$(FLOW)/placement.csv $(OPENROAD) scripts/layout_picture.tcl
	python3 scripts/layout_picture.py $(FLOW)/placement.csv doc/images/placement.png

# the picture of the final GDS, in the platform's layer colours
layout-picture: $(RESULTS)/6_final.gds
	$(PYTHON_EXE) scripts/gds_picture.py $(RESULTS)/6_final.gds $(PLATFORM)/KLayout/asap7.lyp doc/images/layout.png $(MACRO_LEFS)

# top-level testbench on the RTL, outside sign-off
bench:
	tb/run_bench.sh

# A payload whose carrier turns by 90 degrees must fail the 15 dB update
# check of seed_phase. The bench takes the case's folder relative to
# tests/cases/.
BENCH_CASE := build/bench_case
bench-case:
	tb/run_bench.sh workload
	python3 tests/cases/quadrant_step.py $(BENCH_CASE)
	@echo "make: running the bench on $(BENCH_CASE)/quadrant_step, which must fail"
	@build/verif/obj_dir/typhoon_acq_tb +test=../../$(BENCH_CASE)/quadrant_step +period_ns=0.941 \
	  > $(BENCH_CASE)/quadrant_step.log 2>&1 || true
	@grep "^BENCH FAIL\|^bench: .*missed" $(BENCH_CASE)/quadrant_step.log || true
	@if grep -q "^BENCH FAIL update of burst 2 (ONU 12) at tracked word 128 against the channel: carrier phase" \
	    $(BENCH_CASE)/quadrant_step.log; then \
	  echo "make: the bench failed the updates after the quadrant step, as it must"; \
	else echo "make: the bench did not fail the quadrant step as it must (see $(BENCH_CASE)/quadrant_step.log)"; exit 1; fi

# the power window of the sign-off configuration against the ends of the
# workload's traffic on both sides that the workload run prints
power-span:
	tb/run_bench.sh workload
	python3 scripts/power_span.py --config signoff/typhoon_acq.toml --log build/verif/workload.log

power-span-case:
	tb/run_bench.sh workload
	@echo "make: comparing tests/cases/power_span_bad.toml, a window one cycle short, which must fail"
	@if python3 scripts/power_span.py --config tests/cases/power_span_bad.toml --log build/verif/workload.log; then \
	  echo "make: the power window check passed the bad case"; exit 1; \
	else echo "make: the power window check failed the bad case, as it must"; fi

# Formal proofs that surviving mutants change no output (doc/verification.rst,
# section Mutants). Each proof must report PASS within PROOF_SECONDS, and
# dly_spacing and dly_pair stand for their proofs in all their parts. Each
# proof runs on one core, PROOF_JOBS of them side by side.
PROOF_SECONDS ?= 600
PROOF_JOBS ?= 3
MUTANT_PROOFS := norm_bound norm_equiv track_pair track_reads input_spacing dly_spacing out_writeback \
                 io_pair corr_pair ctl_pair est_pair seed_pair state_pair regs_pair dly_pair

prove-mutants:
	python3 tests/formal/prove.py --seconds $(PROOF_SECONDS) --jobs $(PROOF_JOBS) $(MUTANT_PROOFS)

# the normalizer's miter, the loop's pair, the loop's reads, the write-back
# chain and the unit pairs on mutants or assumptions that break them, which
# must fail: the count at bit 16, a loop that moves its phase on idle edges,
# a sequencer that sets looping at every tstart, a training field of one
# word, a flag line that a clear does not empty, free tstarts and late seeds
# at the output sequencer, and units that change state on idle edges
prove-mutants-case:
	@echo "make: proving the normalizer against a mutant at bit 16, which must fail"
	python3 tests/formal/prove.py --seconds $(PROOF_SECONDS) norm_equiv_case
	@echo "make: proving the loop's pair on a loop that moves its phase on idle edges, which must fail"
	python3 tests/formal/prove.py --seconds $(PROOF_SECONDS) track_pair_case
	@echo "make: proving the loop's reads on a sequencer that sets looping at every tstart, which must fail"
	python3 tests/formal/prove.py --seconds $(PROOF_SECONDS) track_reads_case
	@echo "make: proving the input side's spacing on an input sequencer whose training field ends after one word, which must fail"
	python3 tests/formal/prove.py --seconds $(PROOF_SECONDS) input_spacing_case
	@echo "make: proving the delay line's spacing on a flag line that a clear does not empty, which must fail"
	python3 tests/formal/prove.py --seconds $(PROOF_SECONDS) dly_spacing_case
	@echo "make: proving the write-back at the output sequencer with tstarts at any spacing, which must fail"
	python3 tests/formal/prove.py --seconds $(PROOF_SECONDS) out_writeback_case
	@echo "make: proving the write-back at the output sequencer with late seeds allowed, which must fail"
	python3 tests/formal/prove.py --seconds $(PROOF_SECONDS) out_writeback_late
	@echo "make: proving the ingress and egress pair on an ingress that takes the port's valid bit on idle edges, which must fail"
	python3 tests/formal/prove.py --seconds $(PROOF_SECONDS) io_pair_case
	@echo "make: proving the correlator pair on a correlator that does not clear while disabled, which must fail"
	python3 tests/formal/prove.py --seconds $(PROOF_SECONDS) corr_pair_case
	@echo "make: proving the sequencers' pair on an input sequencer whose timer runs while disabled, which must fail"
	python3 tests/formal/prove.py --seconds $(PROOF_SECONDS) ctl_pair_case
	@echo "make: proving the estimators' pair on estimators whose last flag sets the sums' valid bit without its word, which must fail"
	python3 tests/formal/prove.py --seconds $(PROOF_SECONDS) est_pair_case
	@echo "make: proving the solver's pair on a solver whose schedule steps on at idle edges, which must fail"
	python3 tests/formal/prove.py --seconds $(PROOF_SECONDS) seed_pair_case
	@echo "make: proving the state memory's pair on a state memory whose host read word follows the macros at every edge, which must fail"
	python3 tests/formal/prove.py --seconds $(PROOF_SECONDS) state_pair_case
	@echo "make: proving the register file's pair on a seed counter that counts every edge without a seed, which must fail"
	python3 tests/formal/prove.py --seconds $(PROOF_SECONDS) regs_pair_case
	@echo "make: proving the delay line's pair on a delay line whose cycle count runs on while disabled, which must fail"
	python3 tests/formal/prove.py --seconds $(PROOF_SECONDS) dly_pair_case

# the grid's stack count on a grid that has lost stacks, which must fail
pdn-stacks-case: $(RESULTS)/2_floorplan.odb
	@echo "make: running the stack count on tests/cases/stacks_bad.tcl, which must fail"
	@STACK_CASE=tests/cases/stacks_bad.tcl $(OPENROAD) scripts/stack_check.tcl 2>&1 | tee $(LOGS)/stacks_case.log || true
	@if grep -q "M5 and M8 strap crossings have no via stack" $(LOGS)/stacks_case.log; then \
	  echo "make: the bad case failed the stack count, as it must"; \
	else echo "make: the stack count did not fail on the bad case"; exit 1; fi

ci-flow: $(RESULTS)/3_place.odb check-floorplan-case pdn-stacks-case
	@echo "make: flow through placement passed"

ci:
	scripts/ci.sh

# everything to GDS, the sign-off command and the own checks; outside CI
signoff:
	scripts/signoff.sh

clean-flow:
	rm -rf $(STAMPS) $(LOGS) $(RESULTS)/*.odb $(RESULTS)/1_synth.v

FORCE:
