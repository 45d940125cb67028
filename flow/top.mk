# Top flow, included by the Makefile after the partition's rules

TOP_CORES ?= 4
TOP_SDC := constraints/$(TOP)_func.sdc
TOP_LEF := $(TOP_DIR)/$(PARTITION).lef
TOP_COMMON := $(OPENROAD_COMMON) flow/top_grid.tcl
# The M7 straps that the partition's grid asks of the top
PARTITION_LANDINGS := $(PARTITION_DIR)/landing_xs.txt

.PHONY: abstract-top floorplan-top place-top power-sources

# Run an OpenROAD stage of the top with its log
define top_stage
	@echo "flow: $(notdir $@)"
	@/usr/bin/time -f "flow: $(notdir $@) took %e s" env OUT_DIR=$(TOP_DIR) NUM_CORES=$(TOP_CORES) SDC=$(TOP_SDC) \
	  PARTITION_LEF=$(TOP_LEF) PARTITION_LANDINGS=$(PARTITION_LANDINGS) $(OPENROAD) $(1) > $(TOP_DIR)/$(basename $(notdir $@)).log 2>&1 || \
	  { tail -20 $(TOP_DIR)/$(basename $(notdir $@)).log; exit 1; }
	@grep "^top_" $(TOP_DIR)/$(basename $(notdir $@)).log || true
endef

# Partition abstract: the routed partition's own LEF view
abstract-top: $(TOP_LEF)

PARTITION_LEF_VIEW ?= $(PARTITION_DIR)/$(PARTITION).lef
$(TOP_LEF): $(PARTITION_LEF_VIEW)
	@mkdir -p $(TOP_DIR)
	cp $< $@

# SLVT share of the top's own cells
$(TOP_DIR)/synth_vt.txt: $(TOP_DIR)/synth.v scripts/vt_share.py
	$(PYTHON) scripts/vt_share.py $< --report $@

# Floorplan and power grid
floorplan-top: $(TOP_DIR)/pdn.odb $(TOP_DIR)/synth_vt.txt

$(TOP_DIR)/floorplan.inputs: $(TOP_DIR)/synth.v $(TOP_LEF) $(PARTITION_LANDINGS) flow/top_floorplan.tcl $(TOP_COMMON) FORCE
	$(stamp)
$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/floorplan.inputs
	$(call top_stage,flow/top_floorplan.tcl)

# Scan flops in place of the top's own flops, the reset synchronizers' aside
$(TOP_DIR)/scan_swap.inputs: $(TOP_DIR)/floorplan.odb flow/top_scan_swap.tcl $(TOP_COMMON) FORCE
	$(stamp)
$(TOP_DIR)/scan_swap.odb: $(TOP_DIR)/scan_swap.inputs
	$(call top_stage,flow/top_scan_swap.tcl)

$(TOP_DIR)/pdn.inputs: $(TOP_DIR)/scan_swap.odb $(PARTITION_LANDINGS) flow/top_pdn.tcl $(TOP_COMMON) FORCE
	$(stamp)
$(TOP_DIR)/pdn.odb: $(TOP_DIR)/pdn.inputs
	$(call top_stage,flow/top_pdn.tcl)

# Global placement around the fixed partitions, and its picture
place-top: $(TOP_DIR)/scan_stitch.odb $(TOP_DIR)/global_place.png

$(TOP_DIR)/global_place.inputs: $(TOP_DIR)/pdn.odb $(TOP_SDC) flow/top_place.tcl $(TOP_COMMON) FORCE
	$(stamp)
$(TOP_DIR)/global_place.odb: $(TOP_DIR)/global_place.inputs
	$(call top_stage,flow/top_place.tcl)

# Scan chains stitched by location on the global placement
$(TOP_DIR)/scan_stitch.inputs: $(TOP_DIR)/global_place.odb $(TOP_SDC) flow/top_scan_stitch.tcl $(TOP_COMMON) FORCE
	$(stamp)
$(TOP_DIR)/scan_stitch.odb: $(TOP_DIR)/scan_stitch.inputs
	$(call top_stage,flow/top_scan_stitch.tcl)

$(TOP_DIR)/global_place.png: $(TOP_DIR)/global_place.odb flow/top_picture.tcl
	@env QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-root OUT_DIR=$(TOP_DIR) STAGE=global_place \
	  $(OPENROAD) flow/top_picture.tcl > $(TOP_DIR)/picture.log 2>&1 || { tail -20 $(TOP_DIR)/picture.log; exit 1; }
	@echo "flow: picture in $@"

# Copy the feed points of the top's grid into both sign-off configurations: the bumps for the top,
# the M7 landings for the partition
power-sources: $(TOP_DIR)/pdn.odb scripts/power_sources.py
	$(PYTHON) scripts/power_sources.py $(TOP_DIR)/partition_landings.toml signoff/ecs_partition.toml
	$(PYTHON) scripts/power_sources.py $(TOP_DIR)/power_sources.toml signoff/ecs_top.toml

# The flow's own drop estimate of the top's grid, on the legalized placement that the clock stage writes
# first: each partition at the power
# of its sign-off run, the top's own cells sharing the rest of the top's power. The defaults are the
# first pass's figures: 56.44 mW per partition, and the top's 465.3 mW less eight partitions.
.PHONY: ir-plan-top
TOP_IR_PLAN_PARTITION_MW ?= 56.44
TOP_IR_PLAN_TOP_MW ?= 13.78
ir-plan-top: $(TOP_DIR)/place.odb
	@mkdir -p $(TOP_DIR)/ir_plan
	@cd $(TOP_DIR)/ir_plan && env ODB=../place.odb SOURCES=../power_sources.toml OUT_DIR=. \
	  PARTITION_MW=$(TOP_IR_PLAN_PARTITION_MW) TOP_MW=$(TOP_IR_PLAN_TOP_MW) \
	  $(OPENROAD) $(CURDIR)/flow/top_ir_plan.tcl > ir_plan.log 2>&1 || { tail -20 ir_plan.log; exit 1; }
	@grep "^top_ir_plan\|Percentage" $(TOP_DIR)/ir_plan/ir_plan.log
