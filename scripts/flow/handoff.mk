HANDOFF_DIR ?= build/handoff
HANDOFF_A1_DIR ?= build/a1
HANDOFF_THREADS ?= 2
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift
handoff_levels = rmt_slice riverine_rmt
handoff_source_A0 = build
handoff_source_A1 = $(HANDOFF_A1_DIR)

.PHONY: handoff handoff-A0 handoff-A1 spare-map check-layers check-layers-fails $(addprefix check-layers-,$(handoff_levels))
handoff: handoff-A0 handoff-A1

handoff_files = $(addprefix $(HANDOFF_DIR)/$(1)/$(2)/,$(2).gds $(2).v $(2).lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(2)_$(corner).lib $(2)_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(2)_$(mode).sdc) spare_map.csv spare_map.rst $(if $(filter A1,$(1)),layers.log))
handoff-A0: $(foreach level,$(handoff_levels),$(call handoff_files,A0,$(level)))
handoff-A1: $(foreach level,$(handoff_levels),$(call handoff_files,A1,$(level)))

# abstract and timing views, each corner in a session of its own
handoff_views_A0_rmt_slice = build/rmt_slice/views
handoff_views_A1_rmt_slice = $(HANDOFF_DIR)/A1/views/rmt_slice
handoff_views_A0_riverine_rmt = $(HANDOFF_DIR)/A0/views/riverine_rmt
handoff_views_A1_riverine_rmt = $(HANDOFF_DIR)/A1/views/riverine_rmt
handoff_view_sdc_rmt_slice = constraints/rmt_slice_func.sdc
handoff_view_sdc_riverine_rmt = $(HANDOFF_DIR)/riverine_rmt_func_view.sdc

handoff_slice_views = $(if $(filter riverine_rmt,$(2)),SLICE_VIEWS=$(abspath $(handoff_views_$(1)_rmt_slice)) \
	TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(abspath $(handoff_views_$(1)_rmt_slice))/rmt_slice_typical.lib')
handoff_write_views = $(foreach corner,$(HANDOFF_CORNERS),VIEW_CORNER=$(corner) \
	VIEW_ODB=$(abspath $(handoff_source_$(1))/$(2)/final.odb) VIEW_SPEF=$(abspath $(handoff_source_$(1))/$(2)/final.spef) \
	VIEW_SDC=$(handoff_view_sdc_$(2)) VIEW_DIR=$(abspath $(handoff_views_$(1)_$(2))) $(call orfs,$(2),final) run \
	RUN_SCRIPT=$(CURDIR)/scripts/flow/write_views.tcl RUN_LOG_NAME_STEM=handoff_views_$(1)_$(corner) \
	NUM_CORES=$(HANDOFF_THREADS) $(call handoff_slice_views,$(1),$(2)) &&) true

# The top's constraints drive its clock ports whether or not a timing view is written, so its views
# read a copy without that line.
$(handoff_view_sdc_riverine_rmt): constraints/riverine_rmt_func.sdc
	mkdir -p $(@D)
	sed '/^set_driving_cell .*get_ports {core_clk hclk}/d' $< > $@
	test "$$(diff $< $@ | grep -c '^<')" = 1

$(handoff_views_A1_rmt_slice)/rmt_slice.lef: $(HANDOFF_A1_DIR)/rmt_slice/final.odb scripts/flow/write_views.tcl
	$(call handoff_write_views,A1,rmt_slice)

define handoff_top_views
$(handoff_views_$(1)_riverine_rmt)/rmt_slice.lef: $(handoff_source_$(1))/riverine_rmt/final.odb \
		$(handoff_views_$(1)_rmt_slice)/rmt_slice.lef $(handoff_view_sdc_riverine_rmt) scripts/flow/write_views.tcl
	$$(call handoff_write_views,$(1),riverine_rmt)
endef
$(foreach revision,A0 A1,$(eval $(call handoff_top_views,$(revision))))

# files of one revision and level
define handoff_rules
$(HANDOFF_DIR)/$(1)/$(2)/$(2).gds: $(handoff_source_$(1))/$(2)/final.odb
	mkdir -p $$(@D) && cp $(handoff_source_$(1))/$(2)/final.gds $$@
$(HANDOFF_DIR)/$(1)/$(2)/$(2).v: $(handoff_source_$(1))/$(2)/final.odb
	mkdir -p $$(@D) && cp $(handoff_source_$(1))/$(2)/final.v $$@

# The kit's extraction rules hold one process corner, so each corner gets the final stage's extraction.
$(HANDOFF_DIR)/$(1)/$(2)/$(2)_%.spef: $(handoff_source_$(1))/$(2)/final.odb
	mkdir -p $$(@D) && cp $(handoff_source_$(1))/$(2)/final.spef $$@

# write_views.tcl names its files and libraries after the slice
$(HANDOFF_DIR)/$(1)/$(2)/$(2).lef: $(handoff_views_$(1)_$(2))/rmt_slice.lef
	mkdir -p $$(@D) && cp $$< $$@
$(HANDOFF_DIR)/$(1)/$(2)/$(2)_%.lib: $(handoff_views_$(1)_$(2))/rmt_slice.lef
	mkdir -p $$(@D)
	sed 's/^library (rmt_slice_/library ($(2)_/' $(handoff_views_$(1)_$(2))/rmt_slice_$$*.lib > $$@
	grep -q '^  cell ("$(2)")' $$@

$(HANDOFF_DIR)/$(1)/$(2)/$(2)_%.sdc: $(handoff_source_$(1))/$(2)/final.odb constraints/$(2)_%.sdc $(wildcard constraints/*.sdc) \
		scripts/flow/write_sdc.tcl $(if $(filter riverine_rmt,$(2)),$(handoff_views_$(1)_rmt_slice)/rmt_slice.lef)
	mkdir -p $$(@D)
	SDC_ODB=$(abspath $(handoff_source_$(1))/$(2)/final.odb) SDC_SPEF=$(abspath $(handoff_source_$(1))/$(2)/final.spef) \
		SDC_MODE=constraints/$(2)_$$*.sdc SDC_OUT=$$(abspath $$@) $$(call orfs,$(2),final) run \
		RUN_SCRIPT=$(CURDIR)/scripts/flow/write_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_$(1)_$$* NUM_CORES=$(HANDOFF_THREADS) \
		$$(call handoff_slice_views,$(1),$(2))

$(HANDOFF_DIR)/$(1)/$(2)/spare_map.%: $(handoff_source_$(1))/$(2)/spare_map.csv
	mkdir -p $$(@D) && cp $(handoff_source_$(1))/$(2)/spare_map.$$* $$@
endef
$(foreach revision,A0 A1,$(foreach level,$(handoff_levels),$(eval $(call handoff_rules,$(revision),$(level)))))

$(foreach level,$(handoff_levels),$(HANDOFF_DIR)/A1/$(level)/layers.log): $(HANDOFF_DIR)/A1/%/layers.log: build/%/final.odb \
		$(HANDOFF_A1_DIR)/%/final.odb scripts/checks/compare_layers.py
	$(call checks_run,$(PYTHON_EXE) scripts/checks/compare_layers.py build/$*/final.gds $(HANDOFF_A1_DIR)/$*/final.gds,$@)
	grep -q '^LAYERS PASS' $@

# spare cells of a routed level, with the coverage that the spare check reads on it
spare-map: $(foreach level,$(handoff_levels),build/$(level)/spare_map.csv)

%/spare_map.csv %/spare_map.rst: %/final.odb scripts/flow/spare_map.tcl scripts/checks/spares.tcl
	CHECK_ODB=$< openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit scripts/checks/spares.tcl \
		> $*/spare_check.log 2>&1 || true
	SPARE_ODB=$< SPARE_MAP=$*/spare_map.csv SPARE_SUMMARY=$*/spare_map.rst SPARE_CHECK_LOG=$*/spare_check.log \
		openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit scripts/flow/spare_map.tcl

# base layers of A1 against A0, level by level
LAYERS_BEFORE_rmt_slice ?= build/rmt_slice/final.gds
LAYERS_BEFORE_riverine_rmt ?= build/riverine_rmt/final.gds
LAYERS_AFTER_rmt_slice ?= $(HANDOFF_A1_DIR)/rmt_slice/final.gds
LAYERS_AFTER_riverine_rmt ?= $(HANDOFF_A1_DIR)/riverine_rmt/final.gds
check-layers: $(addprefix check-layers-,$(handoff_levels))

$(addprefix check-layers-,$(handoff_levels)): check-layers-%:
	$(call checks_run,$(PYTHON_EXE) scripts/checks/compare_layers.py $(LAYERS_BEFORE_$*) $(LAYERS_AFTER_$*),build/checks/$*/layers.log)
	grep -q '^LAYERS PASS' build/checks/$*/layers.log

# The same comparison must fail on a copy of the slice with one logic cell moved by a site.
check-layers-fails: build/rmt_slice/final.odb
	mkdir -p build/checks/cases/layers
	$(PYTHON_EXE) tests/cases/layers_cell_moved.py build/rmt_slice/final.gds build/checks/cases/layers/moved.gds
	$(call checks_fail,$(PYTHON_EXE) scripts/checks/compare_layers.py build/rmt_slice/final.gds \
		build/checks/cases/layers/moved.gds,build/checks/cases/layers/layers.log)
	grep -q '^LAYERS FAIL rmt_slice: .*Active drawing 11/0' build/checks/cases/layers/layers.log
