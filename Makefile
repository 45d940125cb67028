# Implementation flow

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
export TMPDIR := /tmp
OPENROAD := openroad -no_init -exit
SHELL := /bin/bash
YOSYS := yosys -q
PYTHON := python3

PARTITION := ecs_partition
PARTITION_DIR := build/$(PARTITION)
PARTITION_JSON := designs/$(PARTITION).json
PARTITION_SDC := constraints/$(PARTITION)_func.sdc
rtl_files = $(if $(wildcard $(1)),$(shell $(PYTHON) -c "import json; print(' '.join(f for f in json.load(open('$(1)'))['files'] if f.startswith('rtl/')))"))
PARTITION_RTL := $(call rtl_files,$(PARTITION_JSON))
OPENROAD_COMMON := flow/common.tcl flow/settings.tcl

.PHONY: synth-partition floorplan-partition place-partition ci-flow lookup-ports check-tests synth-top early-partition early-top FORCE
.DELETE_ON_ERROR:
.SECONDARY:

# Stamp a stage's inputs by content, so that a stage reruns only when they change
define stamp
	@mkdir -p $(dir $@)
	@{ md5sum $(filter-out FORCE,$^); echo "$(STAMP_EXTRA)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run an OpenROAD stage of the partition with its log
define partition_stage
	@echo "flow: $(notdir $@)"
	@cd $(PARTITION_DIR) && /usr/bin/time -f "flow: $(notdir $@) took %e s" env OUT_DIR=. SDC=$(CURDIR)/$(PARTITION_SDC) DESIGN=$(PARTITION) \
	  $(OPENROAD) $(CURDIR)/$(1) > $(basename $(notdir $@)).log 2>&1 || { tail -20 $(basename $(notdir $@)).log; exit 1; }
	@grep "^flow\|^place:\|^floorplan:\|^pdn:\|^scan_" $(PARTITION_DIR)/$(basename $(notdir $@)).log || true
endef

# Synthesis
synth-partition: $(PARTITION_DIR)/synth.v $(PARTITION_DIR)/synth_vt.txt

$(PARTITION_DIR)/synth.inputs: $(PARTITION_JSON) $(PARTITION_RTL) flow/synth.tcl flow/settings.tcl flow/abc_delay.script FORCE
	$(stamp)

$(PARTITION_DIR)/synth.v: $(PARTITION_DIR)/synth.inputs
	@echo "flow: synthesis of $(PARTITION)"
	@/usr/bin/time -f "flow: synthesis took %e s" env DESIGN=$(PARTITION) DESIGN_JSON=$(PARTITION_JSON) OUT_DIR=$(PARTITION_DIR) \
	  $(YOSYS) -l $(PARTITION_DIR)/synth.log -c flow/synth.tcl
	@grep -E "^ +[0-9]+ +[0-9.E+]+ +cells$$" $(PARTITION_DIR)/synth_stat.txt

$(PARTITION_DIR)/synth_vt.txt: $(PARTITION_DIR)/synth.v scripts/vt_share.py
	$(PYTHON) scripts/vt_share.py $< --report $@

# Cell counts at both legal numbers of lookup ports
lookup-ports: $(PARTITION_DIR)/lookup_ports_4/synth.v $(PARTITION_DIR)/lookup_ports_2/synth.v
	@for ports in 4 2; do \
	  printf "LOOKUP_PORTS=%s: " $$ports; grep -E "^ +[0-9]+ +[0-9.E+]+ +cells$$" $(PARTITION_DIR)/lookup_ports_$$ports/synth_stat.txt; done

$(PARTITION_DIR)/lookup_ports_%/synth.inputs: STAMP_EXTRA = LOOKUP_PORTS=$*
$(PARTITION_DIR)/lookup_ports_%/synth.inputs: $(PARTITION_JSON) $(PARTITION_RTL) flow/synth.tcl flow/settings.tcl flow/abc_delay.script FORCE
	$(stamp)

$(PARTITION_DIR)/lookup_ports_%/synth.v: $(PARTITION_DIR)/lookup_ports_%/synth.inputs
	@echo "flow: synthesis of $(PARTITION) with LOOKUP_PORTS=$*"
	@env DESIGN=$(PARTITION) DESIGN_JSON=$(PARTITION_JSON) OUT_DIR=$(dir $@) PARAMETERS=LOOKUP_PORTS=$* \
	  $(YOSYS) -l $(dir $@)synth.log -c flow/synth.tcl

# Floorplan, scan flop swap and power grid
floorplan-partition: $(PARTITION_DIR)/pdn.odb $(PARTITION_DIR)/synth_vt.txt

$(PARTITION_DIR)/floorplan.inputs: $(PARTITION_DIR)/synth.v flow/floorplan.tcl $(OPENROAD_COMMON) FORCE
	$(stamp)
$(PARTITION_DIR)/floorplan.odb: $(PARTITION_DIR)/floorplan.inputs
	$(call partition_stage,flow/floorplan.tcl)

$(PARTITION_DIR)/scan_swap.inputs: $(PARTITION_DIR)/floorplan.odb flow/scan_swap.tcl $(OPENROAD_COMMON) FORCE
	$(stamp)
$(PARTITION_DIR)/scan_swap.odb: $(PARTITION_DIR)/scan_swap.inputs
	$(call partition_stage,flow/scan_swap.tcl)

$(PARTITION_DIR)/pdn.inputs: $(PARTITION_DIR)/scan_swap.odb flow/pdn.tcl flow/partition_grid.tcl $(OPENROAD_COMMON) FORCE
	$(stamp)
$(PARTITION_DIR)/pdn.odb: $(PARTITION_DIR)/pdn.inputs
	$(call partition_stage,flow/pdn.tcl)

# Global placement, scan stitching, repair and legalization
place-partition: $(PARTITION_DIR)/synth_vt.txt $(PARTITION_DIR)/place.odb $(PARTITION_DIR)/place.png $(PARTITION_DIR)/place_check.txt

$(PARTITION_DIR)/global_place.inputs: $(PARTITION_DIR)/pdn.odb $(PARTITION_SDC) flow/global_place.tcl $(OPENROAD_COMMON) FORCE
	$(stamp)
$(PARTITION_DIR)/global_place.odb: $(PARTITION_DIR)/global_place.inputs
	$(call partition_stage,flow/global_place.tcl)

$(PARTITION_DIR)/scan_stitch.inputs: $(PARTITION_DIR)/global_place.odb $(PARTITION_SDC) flow/scan_stitch.tcl $(OPENROAD_COMMON) FORCE
	$(stamp)
$(PARTITION_DIR)/scan_stitch.odb: $(PARTITION_DIR)/scan_stitch.inputs
	$(call partition_stage,flow/scan_stitch.tcl)

$(PARTITION_DIR)/place.inputs: $(PARTITION_DIR)/scan_stitch.odb $(PARTITION_SDC) flow/place.tcl $(OPENROAD_COMMON) FORCE
	$(stamp)
$(PARTITION_DIR)/place.odb: $(PARTITION_DIR)/place.inputs
	$(call partition_stage,flow/place.tcl)
	@cat $(PARTITION_DIR)/place_paths.txt

$(PARTITION_DIR)/place.png: $(PARTITION_DIR)/place.odb flow/picture.tcl
	@cd $(PARTITION_DIR) && QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-root env OUT_DIR=. $(OPENROAD) $(CURDIR)/flow/picture.tcl > picture.log 2>&1
	@echo "flow: picture in $@"

$(PARTITION_DIR)/place_check.txt: $(PARTITION_DIR)/place.odb scripts/floorplan_check.tcl
	@ODB=$(PARTITION_DIR)/place.odb CHAINS=$(PARTITION_DIR)/scan_chains.txt LEGALIZED=1 \
	  $(OPENROAD) scripts/floorplan_check.tcl 2>&1 | grep "^floorplan_check" > $@.new; status=$${PIPESTATUS[0]}; cat $@.new; \
	  if [ $$status -eq 0 ]; then mv $@.new $@; else exit 1; fi

# CI: the partition through global placement, with its constraint, macro, supply and floorplan checks
ci-flow: $(PARTITION_DIR)/synth_vt.txt $(PARTITION_DIR)/scan_stitch.odb
	@ODB=$(PARTITION_DIR)/scan_stitch.odb CHAINS=$(PARTITION_DIR)/scan_chains.txt \
	  $(OPENROAD) scripts/floorplan_check.tcl 2>&1 | grep "^floorplan_check"; exit $${PIPESTATUS[0]}

# The own checks, each on an input that it must reject
check-tests: $(PARTITION_DIR)/scan_stitch.odb
	@echo "check-tests: SLVT share of a netlist with 30% SLVT"
	@if $(PYTHON) scripts/vt_share.py tests/cases/vt_share_slvt_heavy.v; then echo "check-tests: FAIL, accepted"; exit 1; fi
	@echo "check-tests: floorplan check of a pair with both macros in R0"
	@ODB=$(PARTITION_DIR)/scan_stitch.odb BAD_ODB=$(PARTITION_DIR)/case_mirrored_pair.odb $(OPENROAD) tests/cases/floorplan_mirrored_pair.tcl > /dev/null
	@if ODB=$(PARTITION_DIR)/case_mirrored_pair.odb CHAINS=$(PARTITION_DIR)/scan_chains.txt \
	  $(OPENROAD) scripts/floorplan_check.tcl 2>&1 | grep "^floorplan_check"; test $${PIPESTATUS[0]} -eq 0; then \
	  echo "check-tests: FAIL, accepted"; exit 1; fi
	@echo "check-tests: constraint and supply checks of the flow on bad inputs"
	@cd $(PARTITION_DIR) && FLOW_DIR=$(CURDIR)/flow CASES=$(CURDIR)/tests/cases ODB=scan_stitch.odb OUT_DIR=. \
	  $(OPENROAD) $(CURDIR)/tests/cases/flow_checks.tcl 2>&1 | grep "^flow_checks"; exit $${PIPESTATUS[0]}
	@echo "check-tests: summed drop of a top at 1.9% on VDD"
	@if $(PYTHON) scripts/ir_sum.py --partition tests/cases/ir_sum_partition.json --top tests/cases/ir_sum_top_over.json; then \
	  echo "check-tests: FAIL, accepted"; exit 1; fi
	@echo "check-tests: IR map of a voltage file with an unparsed line"
	@$(PYTHON) scripts/ir_map.py --csv tests/cases/ir_map_unparsed.csv --net VDD --supply 0.7 \
	  --out $(PARTITION_DIR)/case_ir_map_unparsed.png | grep "^ir_map: FAIL unparsed" || { echo "check-tests: FAIL, accepted"; exit 1; }
	@echo "check-tests: hand-off views of a block whose timing view gives one input as an output"
	@$(PYTHON) scripts/view_ports.py --netlist tests/cases/view_ports/block.v --module tiny_block \
	  --lef tests/cases/view_ports/block.lef --lib tests/cases/view_ports/good.lib --supply VDD --supply VSS > /dev/null
	@if $(PYTHON) scripts/view_ports.py --netlist tests/cases/view_ports/block.v --module tiny_block \
	  --lef tests/cases/view_ports/block.lef --lib tests/cases/view_ports/good.lib --lib tests/cases/view_ports/flipped.lib \
	  --supply VDD --supply VSS; then echo "check-tests: FAIL, accepted"; exit 1; fi
	@echo "check-tests: clock tree report of a top with seven partition copies"
	@CORNER=SS SDC=constraints/ecs_top_func.sdc TOP_NETLIST=tests/cases/clock_tree/top_seven.v \
	  PARTITION_NETLIST=tests/cases/clock_tree/partition.v TOP_SPEF=tests/cases/clock_tree/unread.spef \
	  PARTITION_SPEF=tests/cases/clock_tree/unread.spef sta -no_init -exit scripts/clock_tree.tcl 2>&1 | \
	  grep "^clock_tree: FAIL found 7 partition copies" || { echo "check-tests: FAIL, accepted"; exit 1; }
	@echo "check-tests: cells by unit from a flat synthesis's statistics"
	@$(PYTHON) scripts/units_stat.py tests/cases/units_stat_flat.txt --top ecs_top --blackbox ecs_partition | \
	  grep "^units_stat: FAIL no design hierarchy section" || { echo "check-tests: FAIL, accepted"; exit 1; }
	@echo "check-tests: instance count of a database that does not exist"
	@ODB=tests/cases/no_such.odb $(OPENROAD) scripts/instance_count.tcl 2>&1 | \
	  grep "^instance_count: FAIL tests/cases/no_such.odb does not exist" || { echo "check-tests: FAIL, accepted"; exit 1; }
	@$(MAKE) --no-print-directory handoff-check-cases
	@echo "check-tests: scan port check of a pclk chain whose ports have the clk budget"
	@NETLISTS=tests/cases/scan_port_checks/two_chains.v TOP=tiny_scan SDC=tests/cases/scan_port_checks/core_budget.sdc MODE=shift \
	  sta -no_init -exit scripts/scan_port_checks.tcl 2>&1 | \
	  grep "^scan_port_checks: FAIL shift scan_in\[1\] has no hold check" || { echo "check-tests: FAIL, accepted"; exit 1; }
	@echo "check-tests: Liberty mend of a clock gate whose fall arc has another condition"
	@LIB=tests/cases/gate_liberty/other_condition.lib sta -no_init -exit tests/cases/gate_liberty/read.tcl 2>&1 | \
	  grep "^gate_liberty: FAIL .* has 1 clock gates but 0 fall arcs to mend" || { echo "check-tests: FAIL, accepted"; exit 1; }
	@echo "check-tests: reset path check of a synchronizer that clears its flops at once"
	@NETLISTS=tests/cases/reset_paths/async_assert.v TOP=tiny_reset SDC=tests/cases/reset_paths/async_assert.sdc PORTS=rst_n \
	  SYNCHRONIZERS=u_stage2 sta -no_init -exit scripts/reset_paths.tcl 2>&1 | \
	  grep "^reset_paths: FAIL rst_n asserts u_register/D through a clear or preset arc" || { echo "check-tests: FAIL, accepted"; exit 1; }
	@echo "check-tests: every check rejected its bad input"

# Top synthesis with the partition as a black box, for the top's early constraint check
TOP := ecs_top
TOP_DIR := build/$(TOP)
TOP_RTL := $(call rtl_files,design.json)
synth-top: $(TOP_DIR)/synth.v

$(TOP_DIR)/synth.inputs: design.json $(TOP_RTL) flow/synth.tcl flow/settings.tcl flow/abc_delay.script FORCE
	$(stamp)

$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.inputs
	@echo "flow: synthesis of $(TOP) with $(PARTITION) as a black box"
	@/usr/bin/time -f "flow: synthesis took %e s" env DESIGN=$(TOP) DESIGN_JSON=design.json OUT_DIR=$(TOP_DIR) BLACKBOXES=$(PARTITION) \
	  $(YOSYS) -l $(TOP_DIR)/synth.log -c flow/synth.tcl
	@grep -E "^ +[0-9]+ +[0-9.E+]+ +cells$$" $(TOP_DIR)/synth_stat.txt

# Early sign-off of the constraints and taps
early-partition: $(PARTITION_DIR)/place.odb
	signoff run signoff/$(PARTITION).toml --early $< --out build/signoff/early_$(PARTITION)

early-top: $(TOP_DIR)/synth.v
	signoff run signoff/$(TOP).toml --early $< --out build/signoff/early_$(TOP)

# The reset ports' assertion paths, on the synthesized netlists of both levels linked flat, or on the
# netlists given: every register that rst_n or presetn reaches is reached through timed paths
.PHONY: reset-paths
RESET_PATH_NETLISTS ?= $(PARTITION_DIR)/synth.v $(TOP_DIR)/synth.v
reset-paths: $(RESET_PATH_NETLISTS) scripts/reset_paths.tcl
	@status=0; for mode in func mbist; do \
	  NETLISTS="$(RESET_PATH_NETLISTS)" TOP=$(TOP) SDC=constraints/$(TOP)_$$mode.sdc PORTS="rst_n presetn" \
	  SYNCHRONIZERS="u_reset_sync.reset_stage2* u_preset_sync.reset_stage2*" sta -no_init -exit scripts/reset_paths.tcl 2>&1 | \
	  grep "^reset_paths" | sed "s/^/$$mode: /"; test $${PIPESTATUS[0]} -eq 0 || status=1; done; exit $$status

# Every scan port that reaches a register keeps a setup and a hold check in every mode, on both levels'
# final netlists linked flat
.PHONY: scan-port-checks
scan-port-checks: $(PARTITION_DIR)/final.v $(TOP_DIR)/final.v scripts/scan_port_checks.tcl scripts/gate_liberty.tcl
	@status=0; for mode in func shift mbist; do \
	  NETLISTS="$(PARTITION_DIR)/final.v $(TOP_DIR)/final.v" TOP=$(TOP) SDC=constraints/$(TOP)_$$mode.sdc MODE=$$mode \
	  sta -no_init -exit scripts/scan_port_checks.tcl 2>&1 | grep "^scan_port_checks"; test $${PIPESTATUS[0]} -eq 0 || status=1; \
	done; exit $$status

# SLVT share of both levels' final netlists, which are delivered
.PHONY: vt-final
vt-final: $(PARTITION_DIR)/final_vt.txt $(TOP_DIR)/final_vt.txt
$(PARTITION_DIR)/final_vt.txt: $(PARTITION_DIR)/final.v scripts/vt_share.py
	$(PYTHON) scripts/vt_share.py $< --report $@
$(TOP_DIR)/final_vt.txt: $(TOP_DIR)/final.v scripts/vt_share.py
	$(PYTHON) scripts/vt_share.py $< --report $@

# Summed static drop of both levels' sign-off runs
.PHONY: ir-sum
ir-sum:
	$(PYTHON) scripts/ir_sum.py --partition build/signoff/$(PARTITION)/report.json --top build/signoff/$(TOP)/report.json

# Each level's hand-off views held to its final netlist: the same signal pins, the same directions
.PHONY: view-ports
view-ports:
	$(PYTHON) scripts/view_ports.py --netlist $(PARTITION_DIR)/final.v --module $(PARTITION) --lef $(PARTITION_DIR)/$(PARTITION).lef \
	  $(foreach corner,SS TT FF,--lib $(PARTITION_DIR)/$(PARTITION)_$(corner).lib) --supply VDD --supply VSS
	$(PYTHON) scripts/view_ports.py --netlist $(TOP_DIR)/final.v --module $(TOP) --lef $(TOP_DIR)/$(TOP).lef \
	  $(foreach corner,SS TT FF,--lib $(TOP_DIR)/$(TOP)_$(corner).lib) --supply VDD --supply VSS

# Later stages of both levels
include flow/top.mk
include flow/backend.mk
include flow/top_backend.mk
include flow/checks.mk
include flow/report.mk
include flow/handoff.mk
include flow/mbist_top.mk
include flow/ir_load.mk

# Every level from a clean checkout to GDS, then sign-off and the own checks. The partition is built
# first; its sign-off and simulations then run beside the top's build, the top's simulations beside the
# top's sign-off, and the checks that read the sign-off reports side by side.
SIGNOFF_CORES := 6
PARTITION_CHECK_VARS := PARTITION_NETLIST=$(PARTITION_DIR)/final.v PARTITION_CHAINS=$(PARTITION_DIR)/scan_chains.txt
RESET_FINAL_VARS := RESET_PATH_NETLISTS="$(PARTITION_DIR)/final.v $(TOP_DIR)/final.v"
.PHONY: signoff
signoff:
	@mkdir -p build/signoff && rm -f build/signoff/own_checks.failed
	$(MAKE) gds-partition views-partition
	@echo "signoff: the partition's sign-off and simulations run beside the top's build, log in build/signoff/partition_stage.log"
	@{ signoff run -j $(SIGNOFF_CORES) signoff/$(PARTITION).toml --out build/signoff/$(PARTITION); \
	  $(MAKE) -k scan-sim-partition mbist-sim-partition reset-sim $(PARTITION_DIR)/final_vt.txt $(PARTITION_CHECK_VARS) || \
	  echo "partition simulations or SLVT share" >> build/signoff/own_checks.failed; } > build/signoff/partition_stage.log 2>&1 & \
	$(MAKE) synth-top gds-top views-top; status=$$?; wait; \
	grep "SIGNOFF\|^make.*Error\|PASS\|FAIL" build/signoff/partition_stage.log; exit $$status
	@echo "signoff: the top's simulations run beside its sign-off, log in build/signoff/top_simulations.log"
	@{ $(MAKE) -k scan-sim-top mbist-sim-top view-ports instance-count vt-final reset-paths scan-port-checks $(PARTITION_CHECK_VARS) \
	  $(RESET_FINAL_VARS) || echo "scan-sim-top, mbist-sim-top, view-ports, instance-count, vt-final, reset-paths or scan-port-checks" \
	  >> build/signoff/own_checks.failed; } \
	  > build/signoff/top_simulations.log 2>&1 & \
	signoff run -j $(SIGNOFF_CORES) signoff/$(TOP).toml --out build/signoff/$(TOP); wait; \
	grep "PASS\|FAIL\|^make.*Error" build/signoff/top_simulations.log; true
	$(MAKE) -k -j 4 ir-sum flat-timing clock-tree ir-load handoff || \
	  echo "ir-sum, flat-timing, clock-tree, ir-load or handoff" >> build/signoff/own_checks.failed
	@for level in $(PARTITION) $(TOP); do \
	  grep -q '"verdict": "PASS"' build/signoff/$$level/report.json || { echo "signoff: $$level is not signed off"; exit 1; }; done
	@if [ -s build/signoff/own_checks.failed ]; then echo "signoff: own checks failed:"; cat build/signoff/own_checks.failed; exit 1; fi
	@echo "signoff: both levels SIGNOFF PASS and every own check passed"

# Landing checks, the README's test command
.PHONY: ci
ci:
	bash scripts/ci.sh

FORCE:
