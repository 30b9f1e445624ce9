# flat timing across both levels, eight slices by their own netlist and parasitics
FLAT_SLICE_NETLIST ?= build/rmt_slice/final.v
FLAT_SLICE_SPEF ?= build/rmt_slice/final.spef
FLAT_TOP_NETLIST ?= build/riverine_rmt/final.v
FLAT_TOP_SPEF ?= build/riverine_rmt/final.spef
FLAT_TOP_REPORT ?= build/signoff/riverine_rmt/report.json
FLAT_MODES ?= func shift
# TT as well: the slice's typical view holds early clock-to-output arrivals, so the top's own setup at TT
# reads optimistic on paths that leave a slice, and only this check reads them whole
FLAT_CORNERS ?= slow typical fast
FLAT_DIR ?= build/checks/flat

.PHONY: flat-timing
flat-timing:
	$(call checks_run,FLAT_SLICE_NETLIST=$(abspath $(FLAT_SLICE_NETLIST)) FLAT_TOP_NETLIST=$(abspath $(FLAT_TOP_NETLIST)) \
		$(if $(FLAT_SLICE_SPEF),FLAT_SLICE_SPEF=$(abspath $(FLAT_SLICE_SPEF)) FLAT_TOP_SPEF=$(abspath $(FLAT_TOP_SPEF))) \
		FLAT_TOP_REPORT=$(abspath $(FLAT_TOP_REPORT)) FLAT_MODES='$(FLAT_MODES)' FLAT_CORNERS='$(FLAT_CORNERS)' \
		FLAT_DIR=$(abspath $(FLAT_DIR)) $(call orfs,rmt_slice) run RUN_SCRIPT=$(CURDIR)/scripts/checks/flat_timing.tcl \
		RUN_LOG_NAME_STEM=flat_timing NUM_CORES=4,$(FLAT_DIR)/flat_timing.log)
	grep -q '^FLAT PASS' $(FLAT_DIR)/flat_timing.log

# The same check must fail when one slice is clocked 300 ps late against the top.
.PHONY: flat-timing-fails
flat-timing-fails:
	$(call checks_fail,FLAT_SLICE_NETLIST=$(abspath $(FLAT_SLICE_NETLIST)) FLAT_TOP_NETLIST=$(abspath $(FLAT_TOP_NETLIST)) \
		$(if $(FLAT_SLICE_SPEF),FLAT_SLICE_SPEF=$(abspath $(FLAT_SLICE_SPEF)) FLAT_TOP_SPEF=$(abspath $(FLAT_TOP_SPEF))) \
		FLAT_TOP_REPORT=$(abspath $(FLAT_TOP_REPORT)) FLAT_MODES=func FLAT_CORNERS='$(FLAT_CORNERS)' \
		FLAT_CASE=$(CURDIR)/tests/cases/checks_flat_slice_clock_late.tcl FLAT_DIR=$(abspath build/checks/cases/flat) \
		$(call orfs,rmt_slice) run RUN_SCRIPT=$(CURDIR)/scripts/checks/flat_timing.tcl RUN_LOG_NAME_STEM=flat_timing_case \
		NUM_CORES=4,build/checks/cases/flat/flat_timing.log)
	grep -q '^FLAT FAIL: .*func' build/checks/cases/flat/flat_timing.log

# The same check must fail when the top's nets have no parasitics: here a top SPEF that annotates no net.
.PHONY: flat-timing-fails-annotation
flat-timing-fails-annotation:
	$(call checks_fail,FLAT_SLICE_NETLIST=$(abspath $(FLAT_SLICE_NETLIST)) FLAT_TOP_NETLIST=$(abspath $(FLAT_TOP_NETLIST)) \
		FLAT_SLICE_SPEF=$(abspath $(FLAT_SLICE_SPEF)) FLAT_TOP_SPEF=$(CURDIR)/tests/cases/checks_flat_top_unannotated.spef \
		FLAT_TOP_REPORT=$(abspath $(FLAT_TOP_REPORT)) FLAT_MODES=func FLAT_CORNERS=slow \
		FLAT_DIR=$(abspath build/checks/cases/flat_annotation) \
		$(call orfs,rmt_slice) run RUN_SCRIPT=$(CURDIR)/scripts/checks/flat_timing.tcl RUN_LOG_NAME_STEM=flat_timing_annotation \
		NUM_CORES=4,build/checks/cases/flat_annotation/flat_timing.log)
	grep -q '^FLAT FAIL: .*drivers have no parasitics' build/checks/cases/flat_annotation/flat_timing.log

# static drop of the top with the slices laid out flat in it, from both levels' sign-off power
FLAT_IR_TOP ?= build/riverine_rmt/final.odb
FLAT_IR_SLICE ?= build/rmt_slice/final.odb
FLAT_IR_TOP_POWER ?= build/signoff/riverine_rmt/power/instances.tsv
FLAT_IR_SLICE_POWER ?= build/signoff/rmt_slice/power/instances.tsv
FLAT_IR_SOURCES ?= signoff/riverine_rmt.power.toml
flat_ir = FLAT_IR_TOP=$(abspath $(FLAT_IR_TOP)) FLAT_IR_SLICE=$(abspath $(FLAT_IR_SLICE)) \
	FLAT_IR_SLICE_LEFS='$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x28.lef' \
	FLAT_IR_TOP_POWER=$(abspath $(FLAT_IR_TOP_POWER)) FLAT_IR_SLICE_POWER=$(abspath $(FLAT_IR_SLICE_POWER)) \
	FLAT_IR_SLICE_LIMITS=signoff/rmt_slice.limits.toml FLAT_IR_SOURCES=$(FLAT_IR_SOURCES)

.PHONY: flat-ir flat-ir-fails flat-ir-fails-feed
flat-ir:
	$(call checks_run,$(flat_ir) FLAT_IR_DIR=$(abspath build/checks/flat_ir) \
		openroad -no_init -no_splash -threads 1 -exit scripts/checks/flat_ir.tcl,build/checks/flat_ir/flat_ir.log)
	grep -q '^FLAT IR PASS' build/checks/flat_ir/flat_ir.log

# The same check must fail when one slice's M6 straps lose their vias to the top's M7 straps.
flat-ir-fails:
	$(call checks_fail,$(flat_ir) FLAT_IR_NETS=VDD FLAT_IR_DIR=$(abspath build/checks/cases/flat_ir) \
		FLAT_IR_CASE=$(CURDIR)/tests/cases/checks_flat_ir_slice_unjoined.tcl \
		openroad -no_init -no_splash -threads 1 -exit scripts/checks/flat_ir.tcl,build/checks/cases/flat_ir/flat_ir.log)
	grep -q '^FLAT IR FAIL: .*analysis of VDD stopped' build/checks/cases/flat_ir/flat_ir.log

# The same check must fail when its feed squares are too short to hold a node of the solved grid.
flat-ir-fails-feed:
	$(call checks_fail,$(flat_ir) FLAT_IR_NETS=VDD FLAT_IR_FEED_HEIGHT=0.002 FLAT_IR_DIR=$(abspath build/checks/cases/flat_ir_feed) \
		openroad -no_init -no_splash -threads 1 -exit scripts/checks/flat_ir.tcl,build/checks/cases/flat_ir_feed/flat_ir.log)
	grep -q '^FLAT IR FAIL: .*feed points of VDD hold no node' build/checks/cases/flat_ir_feed/flat_ir.log
