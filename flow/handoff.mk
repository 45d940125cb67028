# Hand-off of both levels

HANDOFF_DIR := build/handoff
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift mbist
HANDOFF_SCRIPTS := scripts/handoff_sdc.tcl scripts/handoff_sdc_reread.tcl flow/settings.tcl

.PHONY: handoff handoff-partition handoff-top handoff-check-cases

handoff: $(HANDOFF_DIR)/manifest.tsv
	@echo "handoff: $(HANDOFF_DIR)/$(PARTITION) and $(HANDOFF_DIR)/$(TOP) written and checked, manifest in $<"

$(HANDOFF_DIR)/manifest.tsv: $(HANDOFF_DIR)/$(PARTITION)/manifest.tsv $(HANDOFF_DIR)/$(TOP)/manifest.tsv scripts/handoff_manifest.py
	@$(PYTHON) scripts/handoff_manifest.py whole --out $@ $(filter %/manifest.tsv,$^)

# Copy one view into a level's folder
define handoff_copy
$(HANDOFF_DIR)/$(1)/$(2): $(3)
	@mkdir -p $$(dir $$@)
	@echo "handoff: copy $$< to $$@"
	@cp $$< $$@.part && mv $$@.part $$@
endef

# One level's views, constraints and manifest: the level, its build folder, its make targets' suffix,
# and the Liberty of any block that it places
define handoff_level
handoff-$(3): $(HANDOFF_DIR)/$(1)/manifest.tsv

$(eval $(call handoff_copy,$(1),$(1).gds,$(2)/final.gds))
$(eval $(call handoff_copy,$(1),$(1).lef,$(2)/$(1).lef))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_copy,$(1),$(1)_$(corner).lib,$(2)/$(1)_$(corner).lib)))
$(eval $(call handoff_copy,$(1),$(1).v,$(2)/final.v))
$(eval $(call handoff_copy,$(1),$(1).spef,$(2)/final.spef))
$(eval $(call handoff_copy,$(1),$(1).def,$(2)/final.def))
$(eval $(call handoff_copy,$(1),$(1).odb,$(2)/final.odb))

# Resolve each mode's budgets on the routed database at SS, then re-read the result alone on the netlist
$(HANDOFF_DIR)/$(1)/$(1)_%.sdc: constraints/$(1)_%.sdc $(2)/final.odb $(2)/final.spef $(2)/final.v $(4) $(HANDOFF_SCRIPTS)
	@mkdir -p $$(dir $$@) $(HANDOFF_LOGS)
	@echo "handoff: $$(notdir $$@) from $$<"
	@env DESIGN=$(1) MODE=$$* SDC=$$< ODB=$(2)/final.odb SPEF=$(2)/final.spef BLOCK_LIBS="$(4)" OUT=$$@.part \
	  $(OPENROAD) -threads 1 scripts/handoff_sdc.tcl > $(HANDOFF_LOGS)/$(1)_$$*_sdc.log 2>&1; status=$$$$?; \
	  grep "^handoff_sdc" $(HANDOFF_LOGS)/$(1)_$$*_sdc.log; test $$$$status -eq 0 || { rm -f $$@.part; exit 1; }
	@env DESIGN=$(1) NETLIST=$(2)/final.v BLOCK_LIBS="$(4)" HANDOFF_SDC=$$@.part \
	  sta -no_init -exit scripts/handoff_sdc_reread.tcl > $(HANDOFF_LOGS)/$(1)_$$*_reread.log 2>&1; status=$$$$?; \
	  grep "^handoff_sdc_reread" $(HANDOFF_LOGS)/$(1)_$$*_reread.log; \
	  test $$$$status -eq 0 && grep -q "re-read cleanly" $(HANDOFF_LOGS)/$(1)_$$*_reread.log || { rm -f $$@.part; exit 1; }
	@mv $$@.part $$@

$(HANDOFF_DIR)/$(1)/manifest.tsv: $(foreach view,$(1).gds $(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib) \
  $(1).v $(1).spef $(1).def $(1).odb $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc),$(HANDOFF_DIR)/$(1)/$(view)) \
  scripts/handoff_manifest.py
	@$(PYTHON) scripts/handoff_manifest.py level --design $(1) --dir $(HANDOFF_DIR)/$(1) --out $$@ \
	  --signoff-dir build/signoff/$(1) $(5) \
	  --origin $(1).gds gds-$(3) $(2)/final.gds \
	  --origin $(1).lef views-$(3) $(2)/$(1).lef \
	  $(foreach corner,$(HANDOFF_CORNERS),--origin $(1)_$(corner).lib views-$(3) $(2)/$(1)_$(corner).lib) \
	  --origin $(1).v finish-$(3) $(2)/final.v \
	  --origin $(1).spef finish-$(3) "$(2)/final.spef, extracted once by the finish stage with the kit's one rule set (rcx_patterns.rules), which serves SS, TT and FF" \
	  --origin $(1).def finish-$(3) $(2)/final.def \
	  --origin $(1).odb finish-$(3) $(2)/final.odb \
	  $(foreach mode,$(HANDOFF_MODES),--origin $(1)_$(mode).sdc handoff-$(3) \
	    "constraints/$(1)_$(mode).sdc resolved on $(2)/final.odb with final.spef at SS, re-read alone on final.v")
endef

# The top places the partition by its hand-off view, so that its constraints are resolved on what is handed off
$(eval $(call handoff_level,$(PARTITION),$(PARTITION_DIR),partition,,))
$(eval $(call handoff_level,$(TOP),$(TOP_DIR),top,$(HANDOFF_DIR)/$(PARTITION)/$(PARTITION)_SS.lib,--gds-cell $(PARTITION)))

# Show that the manifest writer rejects a bad view: a small complete block first, then each fault alone
HANDOFF_CASES := tests/cases/handoff
HANDOFF_CASES_DIR := build/handoff_cases
HANDOFF_CASE_VIEWS := tiny_block.lef $(foreach corner,$(HANDOFF_CORNERS),tiny_block_$(corner).lib) tiny_block.v tiny_block.spef \
  tiny_block.def $(foreach mode,$(HANDOFF_MODES),tiny_block_$(mode).sdc)
HANDOFF_CASE_ORIGINS := $(foreach view,tiny_block.gds tiny_block.odb $(HANDOFF_CASE_VIEWS),--origin $(view) handoff-check-cases $(HANDOFF_CASES))

# Write a case's manifest, and fail unless it is rejected with the reason given
define handoff_case
	@echo "handoff-check-cases: $(1)"
	@rm -rf $(HANDOFF_CASES_DIR)/$(2) && cp -r $(HANDOFF_CASES_DIR)/good $(HANDOFF_CASES_DIR)/$(2) && rm $(HANDOFF_CASES_DIR)/$(2)/manifest.tsv
	@$(3)
	@$(PYTHON) scripts/handoff_manifest.py level --design tiny_block --dir $(HANDOFF_CASES_DIR)/$(2) \
	  --out $(HANDOFF_CASES_DIR)/$(2)/manifest.tsv $(HANDOFF_CASE_ORIGINS) > $(HANDOFF_CASES_DIR)/$(2).log 2>&1; status=$$?; \
	  grep "FAIL" $(HANDOFF_CASES_DIR)/$(2).log; \
	  if [ $$status -eq 0 ]; then echo "handoff-check-cases: FAIL, accepted"; exit 1; fi; \
	  grep -q "FAIL $(4)" $(HANDOFF_CASES_DIR)/$(2).log || { echo "handoff-check-cases: FAIL, rejected for another reason"; exit 1; }
endef

handoff-check-cases: scripts/handoff_manifest.py
	@rm -rf $(HANDOFF_CASES_DIR) && mkdir -p $(HANDOFF_CASES_DIR)/good
	@echo "handoff-check-cases: a complete block, which must pass"
	@cp $(addprefix $(HANDOFF_CASES)/,$(HANDOFF_CASE_VIEWS)) $(HANDOFF_CASES_DIR)/good
	@$(KLAYOUT) -zz -rd out_gds=$(HANDOFF_CASES_DIR)/good/tiny_block.gds -r $(HANDOFF_CASES)/tiny_gds.py
	@env DEF=$(HANDOFF_CASES)/tiny_block.def OUT=$(HANDOFF_CASES_DIR)/good/tiny_block.odb \
	  $(OPENROAD) $(HANDOFF_CASES)/tiny_odb.tcl > $(HANDOFF_CASES_DIR)/tiny_odb.log 2>&1 || { tail -5 $(HANDOFF_CASES_DIR)/tiny_odb.log; exit 1; }
	@$(PYTHON) scripts/handoff_manifest.py level --design tiny_block --dir $(HANDOFF_CASES_DIR)/good \
	  --out $(HANDOFF_CASES_DIR)/good/manifest.tsv $(HANDOFF_CASE_ORIGINS) > $(HANDOFF_CASES_DIR)/good.log 2>&1; status=$$?; \
	  grep "FAIL\|wrote" $(HANDOFF_CASES_DIR)/good.log; exit $$status
	$(call handoff_case,an empty TT Liberty,empty_liberty,: > $(HANDOFF_CASES_DIR)/empty_liberty/tiny_block_TT.lib,tiny_block_TT.lib: empty)
	$(call handoff_case,an SS Liberty without the block's cell,liberty_no_cell,cp $(HANDOFF_CASES)/no_cell.lib $(HANDOFF_CASES_DIR)/liberty_no_cell/tiny_block_SS.lib,tiny_block_SS.lib: no cell tiny_block)
	$(call handoff_case,a shift SDC that sources another file,sdc_source,cp $(HANDOFF_CASES)/sourced.sdc $(HANDOFF_CASES_DIR)/sdc_source/tiny_block_shift.sdc,tiny_block_shift.sdc: line 3 reads another file)
	$(call handoff_case,a LEF without the block's macro,lef_no_macro,cp $(HANDOFF_CASES)/no_macro.lef $(HANDOFF_CASES_DIR)/lef_no_macro/tiny_block.lef,tiny_block.lef: no MACRO tiny_block)
	$(call handoff_case,a GDS cut short,gds_short,head -c 100 $(HANDOFF_CASES_DIR)/good/tiny_block.gds > $(HANDOFF_CASES_DIR)/gds_short/tiny_block.gds,tiny_block.gds: no ENDLIB record at the end)
	$(call handoff_case,a missing DEF,def_missing,rm $(HANDOFF_CASES_DIR)/def_missing/tiny_block.def,tiny_block.def: missing)
	$(call handoff_case,a netlist given as a link,netlist_link,ln -sf $(CURDIR)/$(HANDOFF_CASES)/tiny_block.v $(HANDOFF_CASES_DIR)/netlist_link/tiny_block.v,tiny_block.v: is a link)
	@echo "handoff-check-cases: the manifest writer rejected every bad case"
