# Static drop under load, both levels, on the final databases

IR_LOAD_DIR := build/ir_load
IR_LOAD_SUPPLY := 0.7
IR_LOAD_SCALE := 1.25
IR_LOAD_LIMIT_PCT := 3.0
IR_LOAD_PARTITION_POWER := build/signoff/$(PARTITION)/power/instances.tsv
IR_LOAD_TOP_POWER := build/signoff/$(TOP)/power/instances.tsv
IR_LOAD_PARTITION_LIMITS := signoff/$(PARTITION).limits.toml
IR_LOAD_TOP_LIMITS := signoff/$(TOP).limits.toml
IR_LOAD_INPUTS := $(PARTITION_DIR)/final.odb $(TOP_DIR)/final.odb $(IR_LOAD_PARTITION_POWER) $(IR_LOAD_TOP_POWER) \
  $(TOP_DIR)/partition_landings.toml $(TOP_DIR)/power_sources.toml build/signoff/$(PARTITION)/report.json \
  build/signoff/$(TOP)/report.json $(IR_LOAD_PARTITION_LIMITS) $(IR_LOAD_TOP_LIMITS)

.PHONY: ir-load ir-load-partition ir-load-top ir-load-inputs

# Check the inputs. The final databases are read as they stand: naming them as prerequisites would
# let make rebuild a level's back end from here.
ir-load-inputs:
	@for input in $(IR_LOAD_INPUTS); do \
	  test -s $$input || { echo "ir_load: FAIL $$input is missing or empty"; exit 1; }; done
	@macro_mw=$$(sed -n 's/^macro_mw.fakeregfile_128x64 = //p' $(IR_LOAD_PARTITION_LIMITS)); \
	  [[ $$macro_mw =~ ^[0-9.]+$$ ]] || { echo "ir_load: FAIL no macro_mw.fakeregfile_128x64 in $(IR_LOAD_PARTITION_LIMITS)"; exit 1; }

# Run one level at the workload's own power and at the scale, and stop on any warning or error of
# the tool: $(1) level, $(2) database, $(3) power table, $(4) feed points, $(5) further settings
define ir_load_level
	@for scale in 1.0 $(IR_LOAD_SCALE); do \
	  run=$(IR_LOAD_DIR)/$(1)_$$scale; mkdir -p $$run; \
	  echo "ir_load: $(1) at $$scale times the workload's power"; \
	  ( cd $$run && /usr/bin/time -f "ir_load: $(1) at $$scale took %e s" env OUT_DIR=. SCALE=$$scale \
	    SUPPLY=$(IR_LOAD_SUPPLY) ODB=$(abspath $(2)) POWER_TSV=$(abspath $(3)) SOURCES=$(abspath $(4)) \
	    MACRO_MW=$$(sed -n 's/^macro_mw.fakeregfile_128x64 = //p' $(abspath $(IR_LOAD_PARTITION_LIMITS))) $(5) \
	    $(OPENROAD) $(CURDIR)/flow/ir_load.tcl > ir_load.log 2>&1 ) || { tail -20 $$run/ir_load.log; exit 1; }; \
	  grep "^ir_load" $$run/ir_load.log; \
	  if grep "^\[WARNING\|^\[ERROR" $$run/ir_load.log; then echo "ir_load: FAIL $(1) at $$scale, see $$run/ir_load.log"; exit 1; fi; \
	  for net in VDD VSS; do grep -q "PSM-0040\] All shapes on net $$net are connected" $$run/ir_load.log || \
	    { echo "ir_load: FAIL $(1) at $$scale: $$net is not reported connected"; exit 1; }; done; \
	done
endef

ir-load-partition: ir-load-inputs
	$(call ir_load_level,partition,$(PARTITION_DIR)/final.odb,$(IR_LOAD_PARTITION_POWER),$(TOP_DIR)/partition_landings.toml)

ir-load-top: ir-load-inputs
	$(call ir_load_level,top,$(TOP_DIR)/final.odb,$(IR_LOAD_TOP_POWER),$(TOP_DIR)/power_sources.toml,BLOCK_POWER_TSV=$(abspath $(IR_LOAD_PARTITION_POWER)))

# Both levels: maps at the scale, the check against sign-off and the summed drop. Each map marks its
# level's share of the limit, scaled like the power.
ir-load: ir-load-partition ir-load-top
	@for level in partition top; do \
	  design=$$([ $$level = partition ] && echo $(PARTITION) || echo $(TOP)); \
	  limits=$$([ $$level = partition ] && echo $(IR_LOAD_PARTITION_LIMITS) || echo $(IR_LOAD_TOP_LIMITS)); \
	  limit=$$(sed -n 's/^ir_drop_pct = //p' $$limits); \
	  limit=$$(awk -v pct="$$limit" -v scale=$(IR_LOAD_SCALE) 'BEGIN { if (pct !~ /^[0-9.]+$$/) exit 1; print pct * scale }') || \
	    { echo "ir_load: FAIL no ir_drop_pct in $$limits"; exit 1; }; \
	  for net in VDD VSS; do \
	    map=$(IR_LOAD_DIR)/$${level}_ir_load_$$net; \
	    $(PYTHON) scripts/ir_map.py --csv $(IR_LOAD_DIR)/$${level}_$(IR_LOAD_SCALE)/ir_load_$$net.csv --net $$net \
	      --supply $(IR_LOAD_SUPPLY) --limit-pct $$limit --title "make ir-load: $$design $$net at $(IR_LOAD_SCALE) x workload power" \
	      --out $$map.png > $$map.log || { cat $$map.log; exit 1; }; \
	    tail -1 $$map.log; done; done
	$(PYTHON) scripts/ir_load_sum.py --supply $(IR_LOAD_SUPPLY) --scale $(IR_LOAD_SCALE) --limit $(IR_LOAD_LIMIT_PCT) \
	  $(foreach level,partition top,$(foreach scale,1.0 $(IR_LOAD_SCALE),--run $(level) $(scale) $(IR_LOAD_DIR)/$(level)_$(scale)/ir_load.txt)) \
	  --signoff partition build/signoff/$(PARTITION)/report.json --signoff top build/signoff/$(TOP)/report.json
