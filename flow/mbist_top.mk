# Chip-level memory test

MBIST_TOP_NETLIST ?= build/ecs_top/final.v
MBIST_PARTITION_NETLIST ?= $(PARTITION_DIR)/final.v
MBIST_TOP_DIR ?= build/checks/mbist_top
MBIST_TOP_JOBS ?= 2

.PHONY: mbist-sim-top mbist-sim-top-cases

# Run the memory test through the APB on the top's netlist with its eight partitions, clean and with planted faults
mbist-sim-top: $(MBIST_TOP_NETLIST) $(MBIST_PARTITION_NETLIST)
	$(CHECKS_PYTHON) scripts/mbist_sim_top.py --top-netlist $(MBIST_TOP_NETLIST) --partition-netlist $(MBIST_PARTITION_NETLIST) \
	  --jobs $(MBIST_TOP_JOBS) --work $(MBIST_TOP_DIR)

# Judge a planted cell fault against a clean expectation, which the check must reject at that macro
mbist-sim-top-cases: $(MBIST_TOP_NETLIST) $(MBIST_PARTITION_NETLIST)
	@mkdir -p $(MBIST_TOP_DIR)
	@echo "mbist-sim-top-cases: a planted fault in partition 6, macro 3 where a clean result is expected"
	@$(CHECKS_PYTHON) scripts/mbist_sim_top.py --top-netlist $(MBIST_TOP_NETLIST) --partition-netlist $(MBIST_PARTITION_NETLIST) \
	  --jobs $(MBIST_TOP_JOBS) --work $(MBIST_TOP_DIR) --runs "" --case tests/cases/mbist_top_unexpected_fault.args \
	  | tee $(MBIST_TOP_DIR)/cases.log; test $${PIPESTATUS[0]} -ne 0 \
	  && grep -q "partition 6 macro 3 fail 1 address 77, expected fail 0 address 0: MISMATCH" $(MBIST_TOP_DIR)/cases.log \
	  && grep -q "^mbist_sim_top: FAIL" $(MBIST_TOP_DIR)/cases.log \
	  || { echo "mbist-sim-top-cases: FAIL, accepted"; exit 1; }
	@echo "mbist-sim-top-cases: the check rejected its bad input"
