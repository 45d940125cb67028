# Release 1.1: release 1.0 rebuilt from its commit, and the destination enable ECO on its top

RELEASE_1_0_COMMIT := ec513c19b97f9650184908d934e40577e41e7752
RELEASE_1_0_RECORD := runs/release_1.0_views.tsv

.PHONY: release-1.0 release-1.0-partition enable-eco-top

# Unpack the commit's files, build both levels to their views with the commit's own make, partition
# first, and hold the netlists and DEFs to the release record
release-1.0: $(RELEASE_1_0_DIR)/built.txt
release-1.0-partition: $(RELEASE_1_0_DIR)/partition.txt

$(RELEASE_1_0_DIR)/release.inputs: private STAMP_EXTRA = commit $(RELEASE_1_0_COMMIT)
$(RELEASE_1_0_DIR)/release.inputs: $(RELEASE_1_0_RECORD) scripts/release_match.py FORCE
	$(stamp)
$(RELEASE_1_0_DIR)/partition.txt: $(RELEASE_1_0_DIR)/release.inputs
	@test -f $(RELEASE_1_0_DIR)/Makefile || git archive $(RELEASE_1_0_COMMIT) | tar -x -C $(RELEASE_1_0_DIR)
	$(MAKE) -C $(RELEASE_1_0_DIR) gds-partition views-partition
	@echo "partition of $(RELEASE_1_0_COMMIT) built" > $@
$(RELEASE_1_0_DIR)/built.txt: $(RELEASE_1_0_DIR)/partition.txt
	$(MAKE) -C $(RELEASE_1_0_DIR) gds-partition views-partition gds-top views-top
	$(PYTHON) scripts/release_match.py --record $(RELEASE_1_0_RECORD) --build $(RELEASE_1_0_DIR)/build --out $@

# Patch the released top: the enable registers and their decode, the gate and repeaters of each root
# arbiter's enable, the new flops in the core chains and spare cells along the spine, legalized with every
# start cell held, and the changed nets given new guides
enable-eco-top: $(TOP_DIR)/eco_route.odb

TOP_ENABLE_HOLD_MARGIN := 10
TOP_ENABLE_SLEW_MARGIN := 20
TOP_ENABLE_SPLIT_SLEW := 0.29
TOP_ENABLE_START_HOLD_MARGIN := 10
$(TOP_DIR)/enable_eco.inputs: private STAMP_EXTRA = threads $(TOP_ROUTE_CORES) hold $(TOP_ENABLE_HOLD_MARGIN) slew $(TOP_ENABLE_SLEW_MARGIN) \
  split $(TOP_ENABLE_SPLIT_SLEW) start_hold $(TOP_ENABLE_START_HOLD_MARGIN)
$(TOP_DIR)/enable_eco.inputs: $(RELEASE_1_0_DIR)/built.txt $(PARTITION_ALL_VIEWS) $(TOP_SDC) \
  flow/top_enable_eco.tcl $(TOP_BACKEND_COMMON) FORCE
	$(stamp)
$(TOP_DIR)/enable_eco.odb: $(TOP_DIR)/enable_eco.inputs
	@echo "flow: $(notdir $@)"
	@/usr/bin/time -f "flow: $(notdir $@) took %e s" env OUT_DIR=$(TOP_DIR) NUM_CORES=$(TOP_ROUTE_CORES) \
	  PARTITION_DIR=$(PARTITION_FINAL_DIR) IN_ODB=$(TOP_START_DIR)/final.odb IN_SPEF=$(TOP_START_DIR)/final.spef \
	  IN_CHAINS=$(TOP_START_DIR)/scan_chains.txt OUT_ODB=$@ SDC=$(TOP_SDC) HOLD_MARGIN=$(TOP_ENABLE_HOLD_MARGIN) \
	  SLEW_MARGIN=$(TOP_ENABLE_SLEW_MARGIN) SPLIT_SLEW=$(TOP_ENABLE_SPLIT_SLEW) START_HOLD_MARGIN=$(TOP_ENABLE_START_HOLD_MARGIN) SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M4-M7 LAYER_ADJUSTMENTS="M2-M5 0.25 M6-M7 0.10" \
	  $(OPENROAD) flow/top_enable_eco.tcl > $(TOP_DIR)/enable_eco.log 2>&1 || { tail -20 $(TOP_DIR)/enable_eco.log; exit 1; }
	@grep "^flow\|^enable_eco:" $(TOP_DIR)/enable_eco.log || true

$(TOP_DIR)/scan_chains.txt $(TOP_DIR)/enable_eco_nets.txt: $(TOP_DIR)/enable_eco.odb

# Route the changed nets again. A try that the router stops with DRT-1231 (a pin without an access
# point) is run again with that pin's instance's nets among the changed ones. Routed alone
# (TOP_ECO_REROUTE = changed), the changed nets met DRT-1231 on two tries at pins of nets that kept
# their wires, so every signal net is routed again and the clock nets that the ECO left alone keep theirs.
TOP_ECO_REROUTE := signal
TOP_ECO_ROUTE_TRIES := 4
$(TOP_DIR)/eco_route.inputs: private STAMP_EXTRA = threads $(TOP_ROUTE_CORES) tries $(TOP_ECO_ROUTE_TRIES) reroute $(TOP_ECO_REROUTE)
$(TOP_DIR)/eco_route.inputs: $(TOP_DIR)/enable_eco.odb $(TOP_DIR)/enable_eco_nets.txt flow/top_eco_route.tcl $(OPENROAD_COMMON) FORCE
	$(stamp)
$(TOP_DIR)/eco_route.odb: $(TOP_DIR)/eco_route.inputs
	@echo "flow: $(notdir $@)"
	@extra=""; rm -f $(TOP_DIR)/eco_route_try*.log; for try in $$(seq 1 $(TOP_ECO_ROUTE_TRIES)); do \
	  /usr/bin/time -f "flow: $(notdir $@) try $$try took %e s" env OUT_DIR=$(TOP_DIR) NUM_CORES=$(TOP_ROUTE_CORES) \
	    IN_ODB=$(TOP_DIR)/enable_eco.odb NETS=$(TOP_DIR)/enable_eco_nets.txt OUT_ODB=$@ \
	    SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M4-M7 REROUTE=$(TOP_ECO_REROUTE) EXTRA_INSTS="$$extra" \
	    $(OPENROAD) flow/top_eco_route.tcl > $(TOP_DIR)/eco_route.log 2>&1 && break; \
	  cp $(TOP_DIR)/eco_route.log $(TOP_DIR)/eco_route_try$$try.log; \
	  pin=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(TOP_DIR)/eco_route.log | head -1); \
	  if [ -z "$$pin" ] || [ $$try -eq $(TOP_ECO_ROUTE_TRIES) ]; then tail -20 $(TOP_DIR)/eco_route.log; exit 1; fi; \
	  echo "flow: try $$try stopped with DRT-1231 at $$pin, trying again with its instance's nets"; \
	  extra="$$extra $${pin%/*}"; done
	@grep "^flow\|^eco_route:" $(TOP_DIR)/eco_route.log || true

# Every file of the release 1.0 build comes from its own make, run by release-1.0
$(PARTITION_FINAL_DIR)/%: $(RELEASE_1_0_DIR)/partition.txt ;
$(TOP_START_DIR)/%: $(RELEASE_1_0_DIR)/built.txt ;

# The top's picture after the destination enable ECO
$(TOP_DIR)/eco_route.png: $(TOP_DIR)/eco_route.odb flow/top_picture.tcl
	@QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-root env OUT_DIR=$(TOP_DIR) STAGE=eco_route \
	  $(OPENROAD) flow/top_picture.tcl > $(TOP_DIR)/picture_eco.log 2>&1 || { tail -20 $(TOP_DIR)/picture_eco.log; exit 1; }
	@echo "flow: picture in $@"
