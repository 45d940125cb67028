# Top back end, included by the Makefile after the top's and the partition's rules

TOP_CORES ?= 4
# Threads of the detailed route and the ECO rounds, pinned so that they repeat exactly. Twelve of the
# machine's fifteen cores: in make signoff the partition's sign-off, beside the top's build, ends before
# the top's global route does.
TOP_ROUTE_CORES ?= 12
TOP_SDC ?= constraints/$(TOP)_func.sdc
TOP_BACKEND_COMMON := $(OPENROAD_COMMON) flow/corners.tcl flow/top_backend.tcl

# The routed partition's timing views, which also give its clock insertion delay
PARTITION_VIEWS := $(PARTITION_DIR)/$(PARTITION)_SS.lib $(PARTITION_DIR)/$(PARTITION)_FF.lib
# All three of its views, which the ECO rounds and the later stages read
PARTITION_ALL_VIEWS := $(foreach corner,SS TT FF,$(PARTITION_DIR)/$(PARTITION)_$(corner).lib)

.PHONY: cts-top route-top detail-route-top eco-top finish-top gds-top

# Run a back-end stage of the top with its log, printing the stage's own progress lines
define top_backend_stage
	@echo "flow: $(notdir $@)"
	@/usr/bin/time -f "flow: $(notdir $@) took %e s" env OUT_DIR=$(TOP_DIR) NUM_CORES=$(or $(3),$(TOP_CORES)) SDC=$(TOP_SDC) $(4) \
	  PARTITION_DIR=$(PARTITION_DIR) QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-root \
	  $(OPENROAD) $(1) > $(TOP_DIR)/$(2).log 2>&1 || { tail -20 $(TOP_DIR)/$(2).log; exit 1; }
	@grep "^flow\|^$(notdir $(basename $(1))):" $(TOP_DIR)/$(2).log || true
endef

# Legalization, the clock trunk and trees, and setup and hold repair at SS and FF
cts-top: $(TOP_DIR)/cts.odb

$(TOP_DIR)/cts.inputs: $(TOP_DIR)/scan_stitch.odb $(PARTITION_VIEWS) $(TOP_SDC) flow/top_cts.tcl $(TOP_BACKEND_COMMON) FORCE
	$(stamp)
$(TOP_DIR)/cts.odb: $(TOP_DIR)/cts.inputs
	$(call top_backend_stage,flow/top_cts.tcl,cts)

# The clock stage writes the legalized placement before it builds the trees
$(TOP_DIR)/place.odb: $(TOP_DIR)/cts.odb

# Global route on M2 to M7 with its congestion map, then repair on its parasitics
route-top: $(TOP_DIR)/global_route.odb

$(TOP_DIR)/route.inputs: $(TOP_DIR)/cts.odb $(PARTITION_VIEWS) $(TOP_SDC) flow/top_route.tcl $(TOP_BACKEND_COMMON) FORCE
	$(stamp)
$(TOP_DIR)/global_route.odb: $(TOP_DIR)/route.inputs
	$(call top_backend_stage,flow/top_route.tcl,route)

# Detailed route on the global route's guides
detail-route-top: $(TOP_DIR)/route.odb

$(TOP_DIR)/detail_route.inputs: private STAMP_EXTRA = threads $(TOP_ROUTE_CORES)
$(TOP_DIR)/detail_route.inputs: $(TOP_DIR)/global_route.odb flow/top_detail_route.tcl $(TOP_BACKEND_COMMON) FORCE
	$(stamp)
$(TOP_DIR)/route.odb: $(TOP_DIR)/detail_route.inputs
	$(call top_backend_stage,flow/top_detail_route.tcl,detail_route,$(TOP_ROUTE_CORES))

# Timing ECO on the routed top, with the extracted parasitics, in every mode at every corner: a first
# round that lays every signal net again, then a second on its wires that keeps the clock nets' wires,
# then a third for slew alone (below)
eco-top: $(TOP_DIR)/route_eco3.odb $(TOP_DIR)/route_eco3.png

TOP_HOLD_MARGIN := 5
TOP_SLEW_MARGIN := 15
$(TOP_DIR)/eco.inputs: private STAMP_EXTRA = threads $(TOP_ROUTE_CORES) hold $(TOP_HOLD_MARGIN) slew $(TOP_SLEW_MARGIN)
$(TOP_DIR)/eco.inputs: $(TOP_DIR)/route.odb $(PARTITION_ALL_VIEWS) $(TOP_SDC) \
  flow/top_eco.tcl flow/top_extract.tcl $(TOP_BACKEND_COMMON) FORCE
	$(stamp)
$(TOP_DIR)/route_eco.odb: $(TOP_DIR)/eco.inputs
	@echo "flow: $(notdir $@)"
	@/usr/bin/time -f "flow: $(notdir $@) took %e s" env OUT_DIR=$(TOP_DIR) NUM_CORES=$(TOP_ROUTE_CORES) \
	  PARTITION_DIR=$(PARTITION_DIR) DESIGN_NAME=$(TOP) IN_ODB=$(TOP_DIR)/route.odb OUT_ODB=$@ \
	  SDC=$(TOP_SDC) HOLD_MARGIN=$(TOP_HOLD_MARGIN) SLEW_MARGIN=$(TOP_SLEW_MARGIN) REROUTE=all \
	  SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M4-M7 LAYER_ADJUSTMENTS="M2-M5 0.25 M6-M7 0.10" \
	  $(OPENROAD) flow/top_eco.tcl > $(TOP_DIR)/eco.log 2>&1 || { tail -20 $(TOP_DIR)/eco.log; exit 1; }
	@grep "^flow\|^eco:" $(TOP_DIR)/eco.log || true

# The second round keeps the clock nets' wires, so that their skew stays as the first round left it;
# its margins are wider than the first's, which the first round's routing ate into (hold -5.7 ps at
# FF and ten pins over the slew limit on the third pass)
TOP_ECO2_HOLD_MARGIN := 8
TOP_ECO2_SLEW_MARGIN := 20
$(TOP_DIR)/eco2.inputs: private STAMP_EXTRA = threads $(TOP_ROUTE_CORES) hold $(TOP_ECO2_HOLD_MARGIN) slew $(TOP_ECO2_SLEW_MARGIN)
$(TOP_DIR)/eco2.inputs: $(TOP_DIR)/route_eco.odb $(PARTITION_ALL_VIEWS) $(TOP_SDC) \
  flow/top_eco.tcl flow/top_extract.tcl $(TOP_BACKEND_COMMON) FORCE
	$(stamp)
$(TOP_DIR)/route_eco2.odb: $(TOP_DIR)/eco2.inputs
	@echo "flow: $(notdir $@)"
	@mkdir -p $(TOP_DIR)/eco2
	@/usr/bin/time -f "flow: $(notdir $@) took %e s" env OUT_DIR=$(TOP_DIR)/eco2 NUM_CORES=$(TOP_ROUTE_CORES) \
	  PARTITION_DIR=$(PARTITION_DIR) DESIGN_NAME=$(TOP) IN_ODB=$(TOP_DIR)/route_eco.odb OUT_ODB=$@ \
	  SDC=$(TOP_SDC) HOLD_MARGIN=$(TOP_ECO2_HOLD_MARGIN) SLEW_MARGIN=$(TOP_ECO2_SLEW_MARGIN) REROUTE=signal \
	  SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M4-M7 LAYER_ADJUSTMENTS="M2-M5 0.25 M6-M7 0.10" \
	  $(OPENROAD) flow/top_eco.tcl > $(TOP_DIR)/eco2.log 2>&1 || { tail -20 $(TOP_DIR)/eco2.log; exit 1; }
	@grep "^flow\|^eco:" $(TOP_DIR)/eco2.log || true

# A third round on the second's wires, for slew alone: a repeater at the middle of each net that misses
# the slew limit on the round's own extraction, with only the nets on and beside the new repeaters laid
# again; the round stops unless its result's extraction has every pin within the limit
TOP_SPLIT_CELL := BUFx12f_ASAP7_75t_R
$(TOP_DIR)/eco3.inputs: private STAMP_EXTRA = threads $(TOP_ROUTE_CORES) cell $(TOP_SPLIT_CELL)
$(TOP_DIR)/eco3.inputs: $(TOP_DIR)/route_eco2.odb $(PARTITION_ALL_VIEWS) $(TOP_SDC) \
  flow/top_slew_eco.tcl flow/top_extract.tcl $(TOP_BACKEND_COMMON) FORCE
	$(stamp)
$(TOP_DIR)/route_eco3.odb: $(TOP_DIR)/eco3.inputs
	@echo "flow: $(notdir $@)"
	@mkdir -p $(TOP_DIR)/eco3
	@/usr/bin/time -f "flow: $(notdir $@) took %e s" env OUT_DIR=$(TOP_DIR)/eco3 NUM_CORES=$(TOP_ROUTE_CORES) \
	  PARTITION_DIR=$(PARTITION_DIR) IN_ODB=$(TOP_DIR)/route_eco2.odb OUT_ODB=$@ SDC=$(TOP_SDC) \
	  SPLIT_CELL=$(TOP_SPLIT_CELL) SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M4-M7 LAYER_ADJUSTMENTS="M2-M5 0.25 M6-M7 0.10" \
	  $(OPENROAD) flow/top_slew_eco.tcl > $(TOP_DIR)/eco3.log 2>&1 || { tail -20 $(TOP_DIR)/eco3.log; exit 1; }
	@grep "^flow\|^slew_eco:" $(TOP_DIR)/eco3.log || true

# The routed top's picture, after the ECO rounds
$(TOP_DIR)/route_eco3.png: $(TOP_DIR)/route_eco3.odb flow/top_picture.tcl
	@QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-root env OUT_DIR=$(TOP_DIR) STAGE=route_eco3 \
	  $(OPENROAD) flow/top_picture.tcl > $(TOP_DIR)/picture_route.log 2>&1 || { tail -20 $(TOP_DIR)/picture_route.log; exit 1; }
	@echo "flow: picture in $@"

# Fill, final database, DEF, netlist and parasitics, after the slew round
finish-top: $(TOP_DIR)/final.odb

$(TOP_DIR)/finish.inputs: $(TOP_DIR)/route_eco3.odb $(PARTITION_ALL_VIEWS) flow/top_finish.tcl $(TOP_BACKEND_COMMON) FORCE
	$(stamp)
$(TOP_DIR)/final.odb: $(TOP_DIR)/finish.inputs
	$(call top_backend_stage,flow/top_finish.tcl,finish,,IN_ODB=$(TOP_DIR)/route_eco3.odb)

$(TOP_DIR)/final.def $(TOP_DIR)/final.v $(TOP_DIR)/final.spef: $(TOP_DIR)/final.odb

# GDS: the top streamed from its DEF with the kit's cells, then the routed partition's layout put in
gds-top: $(TOP_DIR)/final.gds

TOP_LEFS := $(PARTITION_LEFS) $(TOP_LEF)
$(TOP_DIR)/gds.inputs: $(TOP_DIR)/final.def $(PARTITION_DIR)/final.gds $(TOP_LEFS) flow/top_gds.py FORCE
	$(stamp)
$(TOP_DIR)/final.gds: $(TOP_DIR)/gds.inputs
	@echo "flow: $(notdir $@)"
	@$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(TOP_DIR)/klayout.lyt --reference-dir $(TOP_DIR) --lef-files $(TOP_LEFS)
	@/usr/bin/time -f "flow: top stream took %e s" env GDS_ALLOW_EMPTY='fakeregfile.*|ecs_partition' $(KLAYOUT) -zz \
	  -rd design_name=$(TOP) -rd in_def=$(TOP_DIR)/final.def -rd in_files="$(CELL_GDS)" \
	  -rd seal_file= -rd out_file=$(TOP_DIR)/top_stream.gds -rd tech_file=$(TOP_DIR)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP_DIR)/gds.log 2>&1 || { tail -20 $(TOP_DIR)/gds.log; rm -f $(TOP_DIR)/top_stream.gds; exit 1; }
	@grep "ERROR\|WARNING" $(TOP_DIR)/gds.log || true
	@$(KLAYOUT) -zz -rd top_gds=$(TOP_DIR)/top_stream.gds -rd partition_gds=$(PARTITION_DIR)/final.gds \
	  -rd out_gds=$(TOP_DIR)/final_merged.gds -r flow/top_gds.py >> $(TOP_DIR)/gds.log 2>&1 || { tail -20 $(TOP_DIR)/gds.log; exit 1; }
	@grep "^top_gds" $(TOP_DIR)/gds.log
	@mv $(TOP_DIR)/final_merged.gds $@

# The top's hand-off views: its abstract and its SS, TT and FF timing views, each corner in a session
# of its own with the partition's view of that corner
.PHONY: views-top
TOP_VIEW_CORNERS := SS TT FF
views-top: $(TOP_DIR)/$(TOP).lef $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_DIR)/$(TOP)_$(corner).lib)

$(TOP_DIR)/views.inputs: $(TOP_DIR)/final.odb $(TOP_DIR)/final.spef $(PARTITION_ALL_VIEWS) $(TOP_SDC) flow/views.tcl $(TOP_BACKEND_COMMON) FORCE
	$(stamp)
$(TOP_DIR)/$(TOP).lef: $(TOP_DIR)/views.inputs
	$(call top_view_stage,lef)
$(TOP_DIR)/$(TOP)_%.lib: $(TOP_DIR)/views.inputs
	$(call top_view_stage,$*)

define top_view_stage
	@echo "flow: $(notdir $@)"
	@/usr/bin/time -f "flow: $(notdir $@) took %e s" env OUT_DIR=$(TOP_DIR) SDC=$(CURDIR)/$(TOP_SDC) DESIGN=$(TOP) LEVEL=top VIEW=$(1) \
	  PARTITION_DIR=$(PARTITION_DIR) PARTITION=$(PARTITION) $(OPENROAD) flow/views.tcl > $(TOP_DIR)/views_$(1).log 2>&1 || \
	  { tail -20 $(TOP_DIR)/views_$(1).log; exit 1; }
	@grep "^flow\|^views_$(1):" $(TOP_DIR)/views_$(1).log || true
endef
