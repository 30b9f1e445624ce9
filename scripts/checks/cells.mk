# placed cells of each routed level by class, held to the count and area of its sign-off report
CELLS_DIR ?= build/checks
cells_openroad = openroad -no_init -no_splash -threads 2 -exit
cells_run = CELLS_ODB=build/$(1)/final.odb CELLS_REPORT=build/signoff/$(1)/report.json $(2) \
	$(cells_openroad) scripts/checks/cell_breakdown.tcl

.PHONY: cell-breakdown cell-breakdown-rmt_slice cell-breakdown-riverine_rmt cell-breakdown-fails
cell-breakdown: cell-breakdown-rmt_slice cell-breakdown-riverine_rmt

cell-breakdown-rmt_slice cell-breakdown-riverine_rmt: cell-breakdown-%: build/%/final.odb build/signoff/%/report.json
	mkdir -p $(CELLS_DIR)/$*
	$(call cells_run,$*) > $(CELLS_DIR)/$*/cells.log 2>&1; status=$$?; cat $(CELLS_DIR)/$*/cells.log; test $$status -eq 0
	grep -q '^CELLS PASS' $(CELLS_DIR)/$*/cells.log

# The same check must fail on the slice with one buffer added under a name of no class.
cell-breakdown-fails: build/rmt_slice/final.odb build/signoff/rmt_slice/report.json
	mkdir -p $(CELLS_DIR)/cases
	$(call cells_run,rmt_slice,CELLS_CASE=tests/cases/checks_cells_stray_buffer.tcl) > $(CELLS_DIR)/cases/cells.log 2>&1; \
		status=$$?; cat $(CELLS_DIR)/cases/cells.log; test $$status -ne 0
	grep -q '^FAIL cell stray_buffer .* falls in no class' $(CELLS_DIR)/cases/cells.log
	grep -q '^FAIL [0-9]* placed cells, where the report reads [0-9]*$$' $(CELLS_DIR)/cases/cells.log
