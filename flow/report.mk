# Size reports

# Synthesize the top with its hierarchy kept and count its cells by unit
.PHONY: synth-units-top
synth-units-top:
	@mkdir -p $(TOP_DIR)/units
	@env DESIGN=$(TOP) DESIGN_JSON=design.json OUT_DIR=$(TOP_DIR)/units BLACKBOXES=$(PARTITION) \
	  $(YOSYS) -l $(TOP_DIR)/units/synth.log -c flow/synth_units.tcl
	@$(PYTHON) scripts/units_stat.py $(TOP_DIR)/units/units_stat.txt --top $(TOP) --blackbox $(PARTITION) \
	  --flat-cells $$(grep -E "^ +[0-9]+ +[0-9.E+]+ +cells$$" $(TOP_DIR)/synth_stat.txt | awk '{print $$1}')

# Count the placed instances of both levels' final databases by class and origin
.PHONY: instance-count
instance-count: $(PARTITION_DIR)/final.odb $(TOP_DIR)/final.odb
	@for odb in $^; do \
	  ODB=$$odb $(OPENROAD) scripts/instance_count.tcl 2>&1 | tee $$(dirname $$odb)/instance_count.log | grep "^instance_count"; \
	  grep -q "^instance_count: done" $$(dirname $$odb)/instance_count.log || exit 1; done
