CHECKS_STAGE ?= place
checks_odb = $(or $(CHECKS_ODB_$(1)),build/$(1)/$(CHECKS_STAGE).odb)
checks_openroad = openroad -no_init -no_splash -threads 4 -exit

# Each check writes its log and shows it. A check passes on its PASS line and exit status, and a
# bad-input case passes when its check fails for the reason that the case provokes.
checks_run = mkdir -p $(dir $(2)) && { $(1); } > $(2) 2>&1; status=$$?; cat $(2); test $$status -eq 0
checks_fail = mkdir -p $(dir $(2)) && { $(1); } > $(2) 2>&1; status=$$?; cat $(2); test $$status -ne 0

.PHONY: checks checks-fails
checks: check-scan-rmt_slice check-scan-riverine_rmt check-slvt-rmt_slice check-slvt-riverine_rmt check-outline \
	check-spares-rmt_slice check-spares-riverine_rmt
checks-fails: check-scan-fails check-slvt-fails check-outline-fails check-spares-fails

# scan shift simulation through every chain
SCAN_MODELS := build/checks/cells.v
SCAN_MACROS := tb/macros/fakeram_256x64.v tb/macros/fakeram7_64x28.v

$(SCAN_MODELS): scripts/checks/scan_cell_models.sh
	mkdir -p $(dir $@)
	FLOW_HOME=$(FLOW_HOME) scripts/checks/scan_cell_models.sh $@

# netlist and chain table: level, database, folder, further environment
scan_trace = $(call checks_run,SCAN_ODB=$(2) SCAN_DIR=$(3) $(4) $(checks_openroad) scripts/checks/scan_chains.tcl,$(3)/trace.log)

# simulation: level, folder, further netlists, further compiler options
define scan_simulate
	iverilog -g2005 -o $(2)/sim -s scan_shift_tb -Pscan_shift_tb.WIDTH=$$(wc -l < $(2)/chains.hex) -DSCAN_DUT=$(1) $(4) \
		scripts/checks/scan_shift_tb.v $(2)/netlist.v $(3) $(SCAN_MACROS) $(SCAN_MODELS) > $(2)/compile.log 2>&1 \
		|| { cat $(2)/compile.log; false; }
	$(call checks_run,vvp -n $(2)/sim +chains=$(2)/chains.hex +level=$(1),$(2)/sim.log)
endef

.PHONY: check-scan-rmt_slice check-scan-riverine_rmt check-scan-fails
check-scan-rmt_slice: $(call checks_odb,rmt_slice) $(SCAN_MODELS)
	$(call scan_trace,rmt_slice,$<,build/checks/rmt_slice/scan)
	$(call scan_simulate,rmt_slice,build/checks/rmt_slice/scan)
	grep -q '^SCAN PASS' build/checks/rmt_slice/scan/sim.log

# The slices run their placed netlist, because the slice RTL ties its scan outputs low.
check-scan-riverine_rmt: $(call checks_odb,riverine_rmt) $(call checks_odb,rmt_slice) $(SCAN_MODELS)
	$(call scan_trace,rmt_slice,$(call checks_odb,rmt_slice),build/checks/riverine_rmt/slice)
	$(call scan_trace,riverine_rmt,$<,build/checks/riverine_rmt/scan,SCAN_BLOCK_CHAINS=build/checks/riverine_rmt/slice/chains.txt)
	$(call scan_simulate,riverine_rmt,build/checks/riverine_rmt/scan,build/checks/riverine_rmt/slice/netlist.v,-DSCAN_HCLK)
	grep -q '^SCAN PASS' build/checks/riverine_rmt/scan/sim.log

check-scan-fails: $(call checks_odb,rmt_slice) $(SCAN_MODELS)
	$(call scan_trace,rmt_slice,$<,build/checks/cases/scan,SCAN_CASE=tests/cases/checks_scan_chain_broken.tcl)
	$(call scan_simulate,rmt_slice,build/checks/cases/scan)
	grep -q '^SCAN FAIL' build/checks/cases/scan/sim.log && grep -q '^chain 3: FAIL' build/checks/cases/scan/sim.log

# SLVT share of each level
.PHONY: check-slvt-rmt_slice check-slvt-riverine_rmt check-slvt-fails
check-slvt-rmt_slice: $(call checks_odb,rmt_slice)
	$(call checks_run,CHECK_ODB=$< $(checks_openroad) scripts/checks/slvt_share.tcl,build/checks/rmt_slice/slvt.log)
	grep -q '^SLVT PASS' build/checks/rmt_slice/slvt.log

check-slvt-riverine_rmt: $(call checks_odb,riverine_rmt)
	$(call checks_run,CHECK_ODB=$< $(checks_openroad) scripts/checks/slvt_share.tcl,build/checks/riverine_rmt/slvt.log)
	grep -q '^SLVT PASS' build/checks/riverine_rmt/slvt.log

check-slvt-fails: $(call checks_odb,rmt_slice)
	$(call checks_fail,CHECK_ODB=$< CHECK_CASE=tests/cases/checks_slvt_swapped.tcl $(checks_openroad) scripts/checks/slvt_share.tcl,build/checks/cases/slvt.log)
	grep -q '^SLVT FAIL' build/checks/cases/slvt.log

# outline aspect and channels of the block
.PHONY: check-outline check-outline-fails
check-outline: $(call checks_odb,riverine_rmt)
	$(call checks_run,CHECK_ODB=$< CHECK_CONFIG=flow/riverine_rmt/config.mk $(checks_openroad) scripts/checks/outline.tcl,build/checks/riverine_rmt/outline.log)
	grep -q '^OUTLINE PASS' build/checks/riverine_rmt/outline.log

check-outline-fails: $(call checks_odb,riverine_rmt)
	$(call checks_fail,CHECK_ODB=$< CHECK_CONFIG=flow/riverine_rmt/config.mk CHECK_CASE=tests/cases/checks_outline_slice_apart.tcl \
		$(checks_openroad) scripts/checks/outline.tcl,build/checks/cases/outline.log)
	grep -q '^FAIL channel between .* over 12 um' build/checks/cases/outline.log

# spare cells: coverage, area and clocks
.PHONY: check-spares-rmt_slice check-spares-riverine_rmt check-spares-fails
check-spares-rmt_slice: $(call checks_odb,rmt_slice)
	$(call checks_run,CHECK_ODB=$< $(checks_openroad) scripts/checks/spares.tcl,build/checks/rmt_slice/spares.log)
	grep -q '^SPARES PASS' build/checks/rmt_slice/spares.log

check-spares-riverine_rmt: $(call checks_odb,riverine_rmt)
	$(call checks_run,CHECK_ODB=$< $(checks_openroad) scripts/checks/spares.tcl,build/checks/riverine_rmt/spares.log)
	grep -q '^SPARES PASS' build/checks/riverine_rmt/spares.log

check-spares-fails: $(call checks_odb,rmt_slice)
	$(call checks_fail,CHECK_ODB=$< CHECK_CASE=tests/cases/checks_spares_cluster_removed.tcl $(checks_openroad) scripts/checks/spares.tcl,build/checks/cases/spares.log)
	grep -q '^case: removed' build/checks/cases/spares.log && grep -q '^FAIL .* over 25 um from a spare' build/checks/cases/spares.log
	$(call checks_fail,CHECK_ODB=$< CHECK_CASE=tests/cases/checks_spares_clock_buffer_stray.tcl $(checks_openroad) scripts/checks/spares.tcl,build/checks/cases/spares_clock.log)
	grep -q '^case: added spare_stray_flop_0_clock' build/checks/cases/spares_clock.log && \
		grep -q '^FAIL spare spare_stray_flop_0_clock is a BUFx4_ASAP7_75t_L, neither a spare flop nor a spare gate' \
		build/checks/cases/spares_clock.log
