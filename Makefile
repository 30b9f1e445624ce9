NUM_CORES ?= 8
# Threads of each level's flow, pinned: the detailed router's result depends on the count. The
# slice's flow runs alone, before the top's; the top's runs beside the slice's sign-off on 3 cores.
THREADS_rmt_slice = 14
THREADS_riverine_rmt = 12
FLOW_HOME ?= /opt/orfs/flow
RTL_DIR ?= rtl
export TMPDIR = /tmp

# The platform sets its own list of cells that are not used, so the flow gets the whole list here.
# DFFHQx4 has no scan twin, and the scan flops come in by the swap after the floorplan.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	$(if $(filter riverine_rmt,$(1)),SLICE_VIEWS=$(CURDIR)/build/rmt_slice/$(if $(2),views,views_place)) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(CURDIR)/build/$(1) \
	RTL_DIR=$(abspath $(RTL_DIR)) \
	NUM_CORES=$(THREADS_$(1)) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)'
results = build/$(1)/results/asap7/$(1)/base
stamp = scripts/flow/stamp

LEVELS = rmt_slice riverine_rmt

.PHONY: all synth floorplan globalplace place final ci-flow check-flow check-floorplan check-floorplan-fails clean
all: final

synth: $(foreach level,$(LEVELS),build/$(level)/synth.odb)
floorplan: $(foreach level,$(LEVELS),build/$(level)/floorplan.odb)
globalplace: $(foreach level,$(LEVELS),build/$(level)/globalplace.odb)
place: $(foreach level,$(LEVELS),build/$(level)/place.odb)
final: $(foreach level,$(LEVELS),build/$(level)/final.odb)

$(foreach level,$(LEVELS),$(eval $(level)-synth: build/$(level)/synth.odb))
$(foreach level,$(LEVELS),$(eval $(level)-floorplan: build/$(level)/floorplan.odb))
$(foreach level,$(LEVELS),$(eval $(level)-globalplace: build/$(level)/globalplace.odb))
$(foreach level,$(LEVELS),$(eval $(level)-place: build/$(level)/place.odb))
$(foreach level,$(LEVELS),$(eval $(level)-cts: build/$(level)/cts.odb))
$(foreach level,$(LEVELS),$(eval $(level)-grt: build/$(level)/grt.odb))
$(foreach level,$(LEVELS),$(eval $(level)-route: build/$(level)/route.odb))
$(foreach level,$(LEVELS),$(eval $(level)-eco: build/$(level)/eco.odb))
$(foreach level,$(LEVELS),$(eval $(level)-final: build/$(level)/final.odb))

# The inputs of each stage are hashed into its key when make starts. A key changes only with the
# content of its inputs, which include the key of the stage before, so a stage runs again exactly
# when something that it reads has changed.
# A level's netlist keys on the RTL files of its own hierarchy, so that an edit in the top's RTL leaves
# the slice as it is.
inputs_netlist = $(shell scripts/flow/rtl_files $(RTL_DIR) $(1)) flow/$(1)/config.mk:design flow/$(1)/config.mk:corners \
	flow/$(1)/config.mk:synthesis
# A level's synthesis keys on its own constraints and the two files that they source, so that an edit in
# the top's constraints leaves the slice as it is.
inputs_synth = build/$(1)/netlist.key $(wildcard constraints/$(1)_*.sdc) constraints/derate.sdc constraints/drivers.sdc \
	$(call inputs_final_views,$(1))
inputs_floorplan = build/$(1)/synth.key flow/$(1)/config.mk:floorplan flow/$(1)/config.mk:power flow/$(1)/outline.tcl \
	flow/$(1)/pins.tcl flow/$(1)/floorplan.tcl flow/$(1)/pdn.tcl $(wildcard flow/$(1)/fastroute.tcl) flow/common/pins.tcl \
	flow/common/scan.tcl
inputs_globalplace = build/$(1)/floorplan.key flow/$(1)/config.mk:placement $(wildcard flow/$(1)/registers.tcl) \
	$(wildcard flow/$(1)/scan.tcl flow/$(1)/place.tcl flow/$(1)/slice_outputs.tcl) flow/common/supplies.tcl flow/common/spares.tcl
inputs_place = build/$(1)/globalplace.key
inputs_cts = build/$(1)/place.key flow/$(1)/config.mk:clock $(wildcard flow/$(1)/cts.tcl flow/$(1)/clock.tcl \
	flow/$(1)/bus_clock.tcl flow/$(1)/spare_clock.tcl flow/$(1)/register_clock.tcl) \
	flow/common/gates.tcl constraints/$(1)_flow.sdc $(call inputs_final_views,$(1))
inputs_grt = build/$(1)/cts.key flow/$(1)/config.mk:routing $(wildcard flow/$(1)/route.tcl flow/$(1)/fastroute.tcl flow/$(1)/grt.tcl \
	flow/$(1)/grt_hold.tcl)
inputs_route = build/$(1)/grt.key
inputs_eco = build/$(1)/route.key flow/$(1)/config.mk:eco flow/common/eco.tcl flow/common/eco_route.tcl $(wildcard flow/$(1)/sram_clock.tcl)
inputs_final = build/$(1)/eco.key flow/$(1)/config.mk:final $(wildcard flow/$(1)/final.tcl) flow/common/names.tcl
# The slice's views are written later in the same make, so the top keys on what they are made from: those of the
# routed slice from the top's database on. The top's netlist alone is synthesized against the placed slice's views.
inputs_final_views = $(if $(filter riverine_rmt,$(1)),build/rmt_slice/final.key scripts/flow/write_views.tcl)
STAGES = netlist synth floorplan globalplace place cts grt route eco final
$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),\
	$(if $(shell $(stamp) build/$(level)/$(stage).key $(call inputs_$(stage),$(level)) || echo failed),\
		$(error cannot hash the inputs of $(level) $(stage)))))

# synthesis, then the netlist with its constraints
build/%/netlist.v: build/%/netlist.key
	$(call orfs,$*) clean_synth
	$(call orfs,$*) do-yosys-canonicalize do-yosys
	cp $(call results,$*)/1_2_yosys.v $@
build/%/synth.odb: build/%/synth.key build/%/netlist.v
	cp constraints/$*_flow.sdc $(call results,$*)/1_2_yosys.sdc
	$(call orfs,$*,final) do-1_synth
	cp $(call results,$*)/1_synth.odb $@

# floorplan, macros, taps and power grid
build/%/floorplan.odb: build/%/floorplan.key build/%/synth.odb
	$(call orfs,$*,final) do-floorplan
	cp $(call results,$*)/2_floorplan.odb $@

# the top's feed points on its M7 straps, for the static drop analysis of its sign-off and of the
# own flat check, written from the grid of its floorplan. The sign-off configuration includes the
# committed copy (signoff/riverine_rmt.power.toml), which runs before any layout, such as CI's early
# and function runs, need too; check-power-sources fails when that copy differs from the points of
# the present floorplan, so that a moved grid is not analysed at stale points.
build/riverine_rmt/power.toml: build/riverine_rmt/floorplan.odb scripts/flow/power_sources.tcl
	POWER_ODB=$< POWER_TOML=$@ openroad -no_init -no_splash -exit scripts/flow/power_sources.tcl
.PHONY: check-power-sources
check-power-sources: build/riverine_rmt/power.toml
	@if cmp -s $< signoff/riverine_rmt.power.toml; then \
		echo "POWER SOURCES PASS: signoff/riverine_rmt.power.toml matches the floorplan"; \
	else \
		diff $< signoff/riverine_rmt.power.toml | head -n 10; \
		echo "POWER SOURCES FAIL: signoff/riverine_rmt.power.toml differs from $<; copy it over and commit"; \
		exit 1; \
	fi

# global placement with the scan chains stitched
build/%/globalplace.odb: build/%/globalplace.key build/%/floorplan.odb
	$(call orfs,$*,final) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(call results,$*)/3_3_place_gp.odb $@

# repair of slew and load, and detailed placement
build/%/place.odb: build/%/place.key build/%/globalplace.odb
	$(call orfs,$*,final) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $(call results,$*)/3_place.odb $@
	cp $(call results,$*)/3_place.sdc build/$*/place.sdc

# Each later stage starts from the database and constraints that the stage before saved, so that
# it can run again alone in a checkout whose build folder holds only those.
stage_in = cp build/$(1)/$(2).odb $(call results,$(1))/$(3).odb && cp build/$(1)/$(2).sdc $(call results,$(1))/$(3).sdc
stage_out = cp $(call results,$(1))/$(2).odb build/$(1)/$(3).odb && cp $(call results,$(1))/$(2).sdc build/$(1)/$(3).sdc

# clock tree, and timing repair against it
build/%/cts.odb: build/%/cts.key build/%/place.odb
	$(call stage_in,$*,place,3_place)
	$(call orfs,$*,final) do-4_1_cts do-4_cts
	$(call stage_out,$*,4_cts,cts)

# global route, with its repairs
build/%/grt.odb: build/%/grt.key build/%/cts.odb
	$(call stage_in,$*,cts,4_cts)
	$(call orfs,$*,final) do-5_1_grt
	$(call stage_out,$*,5_1_grt,grt)

# detailed route and filler cells
build/%/route.odb: build/%/route.key build/%/grt.odb
	$(call stage_in,$*,grt,5_1_grt)
	$(call orfs,$*,final) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call stage_out,$*,5_route,route)

# timing ECO on extracted parasitics, with the changed nets routed again
build/%/eco.odb: build/%/eco.key build/%/route.odb
	$(call stage_in,$*,route,5_route)
	rm -f $(call results,$*)/5_eco.odb $(call results,$*)/5_eco.sdc
	$(call orfs,$*,final) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(call stage_out,$*,5_eco,eco)

# metal fill, extraction, final reports and GDS
build/%/final.odb: build/%/final.key build/%/eco.odb
	$(call stage_in,$*,eco,5_route)
	$(call orfs,$*,final) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	for file in gds v spef; do cp $(call results,$*)/6_final.$$file build/$*/final.$$file || exit 1; done
	$(call stage_out,$*,6_final,final)

.SECONDARY:

# The slice's abstract and timing views for the top, each corner in a session of its own: those of the
# placed slice for the top's netlist alone, and those of the routed slice for its database from the start.
# The placed slice's abstract leaves open a strip along the slice's edge that routing fills later, and a
# top placed and routed on it had its wires there (record Top sign-off 1).
build/rmt_slice/views_place/rmt_slice.lef: build/rmt_slice/place.odb
	$(foreach corner,slow fast typical,VIEW_CORNER=$(corner) VIEW_ODB=$(CURDIR)/$< VIEW_SDC=constraints/rmt_slice_func.sdc \
		VIEW_DIR=$(CURDIR)/build/rmt_slice/views_place $(call orfs,rmt_slice) run \
		RUN_SCRIPT=$(CURDIR)/scripts/flow/write_views.tcl RUN_LOG_NAME_STEM=views_place_$(corner) &&) true
build/rmt_slice/views/rmt_slice.lef: build/rmt_slice/final.odb
	$(foreach corner,slow fast typical,VIEW_CORNER=$(corner) VIEW_ODB=$(CURDIR)/$< VIEW_SPEF=$(CURDIR)/build/rmt_slice/final.spef \
		VIEW_SDC=constraints/rmt_slice_func.sdc VIEW_DIR=$(CURDIR)/build/rmt_slice/views $(call orfs,rmt_slice) run \
		RUN_SCRIPT=$(CURDIR)/scripts/flow/write_views.tcl RUN_LOG_NAME_STEM=views_$(corner) &&) true
build/riverine_rmt/netlist.v: | build/rmt_slice/views_place/rmt_slice.lef
build/riverine_rmt/synth.odb: build/rmt_slice/views/rmt_slice.lef

# CI: the slice through global placement, held to its constraints, macros and supplies
ci-flow: check-flow

check-flow: build/rmt_slice/globalplace.odb
	$(foreach mode,func shift flow,CHECK_ODB=$(CURDIR)/$< CHECK_SDC=constraints/rmt_slice_$(mode).sdc \
		$(if $(filter shift,$(mode)),CHECK_GATED_CLOCKS_OPEN=1) \
		$(call orfs,rmt_slice) run RUN_SCRIPT=$(CURDIR)/scripts/flow/check_flow.tcl RUN_LOG_NAME_STEM=check_flow_$(mode) &&) true

# timing, congestion and pictures of a placed level
report-%: build/%/place.odb
	REPORT_ODB=$(CURDIR)/$< REPORT_SDC=constraints/$*_func.sdc REPORT_DIR=$(CURDIR)/build/$* \
		$(call orfs,$*,final) run RUN_SCRIPT=$(CURDIR)/scripts/flow/report_place.tcl RUN_LOG_NAME_STEM=report_place

# the placed slice held to its floorplan and scan targets
FLOORPLAN_STAGE ?= place
check-floorplan: build/rmt_slice/$(FLOORPLAN_STAGE).odb
	CHECK_ODB=$(CURDIR)/$< CHECK_CONFIG=flow/rmt_slice/config.mk $(if $(CHECK_ROUTED),CHECK_ROUTED=1) \
		openroad -no_init -no_splash -exit tests/floorplan/check_floorplan.tcl

# The same check must fail on a layout with a macro turned away from its channel, and on one whose
# chain is broken at a flop's scan input.
check-floorplan-fails: build/rmt_slice/place.odb
	CHECK_ODB=$(CURDIR)/$< CHECK_CONFIG=flow/rmt_slice/config.mk CHECK_CASE=tests/cases/floorplan_macro_turned.tcl \
		openroad -no_init -no_splash -exit tests/floorplan/check_floorplan.tcl > build/rmt_slice/check_floorplan_fails.log 2>&1; \
		status=$$?; cat build/rmt_slice/check_floorplan_fails.log; \
		test $$status -ne 0 && grep -q "is R0, not MY" build/rmt_slice/check_floorplan_fails.log
	CHECK_ODB=$(CURDIR)/$< CHECK_CONFIG=flow/rmt_slice/config.mk CHECK_CASE=tests/cases/floorplan_chain_broken.tcl \
		openroad -no_init -no_splash -exit tests/floorplan/check_floorplan.tcl > build/rmt_slice/check_floorplan_chain_fails.log 2>&1; \
		status=$$?; cat build/rmt_slice/check_floorplan_chain_fails.log; \
		test $$status -ne 0 && grep -q "does not reach scan_out" build/rmt_slice/check_floorplan_chain_fails.log

# every level from its RTL to GDS, the sign-off command on each and the project's own scripts
.PHONY: signoff
signoff:
	NUM_CORES=$(NUM_CORES) scripts/flow/signoff.sh

# continuous integration, the README's test command
.PHONY: ci
ci:
	scripts/ci/run_checks.sh

include tests/tests.mk
include scripts/checks/cells.mk
include scripts/flow/handoff.mk
include eco/a1.mk
include eco/a1_eco.mk
-include tests/checks/checks.mk
-include tests/checks/flat.mk

clean:
	rm -rf $(foreach level,$(LEVELS),build/$(level))

# congestion map of a level's global route
report-route-%: build/%/grt.odb
	REPORT_ODB=$(CURDIR)/$< REPORT_DIR=$(CURDIR)/build/$* \
		$(call orfs,$*,final) run RUN_SCRIPT=$(CURDIR)/scripts/flow/report_route.tcl RUN_LOG_NAME_STEM=report_route

# layout picture of a routed level (build/LEVEL/final.png), the source of the pictures in runs/
picture-%: build/%/final.odb
	PICTURE_ODB=$(CURDIR)/$< PICTURE_PNG=$(CURDIR)/build/$*/final.png PICTURE_RESOLUTION=$(if $(filter rmt_slice,$*),0.2,0.4) \
		$(call orfs,$*,final) run RUN_SCRIPT=$(CURDIR)/scripts/flow/picture.tcl RUN_LOG_NAME_STEM=picture

# layout picture of a level's routed revision A1 (build/a1/LEVEL/final.png)
picture-a1-%: build/a1/%/final.odb
	PICTURE_ODB=$(CURDIR)/$< PICTURE_PNG=$(CURDIR)/build/a1/$*/final.png PICTURE_RESOLUTION=$(if $(filter rmt_slice,$*),0.2,0.4) \
		$(call orfs,$*,final) run RUN_SCRIPT=$(CURDIR)/scripts/flow/picture.tcl RUN_LOG_NAME_STEM=picture_a1

# hold at FF on every SRAM input of the routed slice and each SRAM clock's lead, from sign-off's FF extraction
sram-hold: build/rmt_slice/final.odb
	REPORT_ODB=$(CURDIR)/$< REPORT_SPEF=$(CURDIR)/build/signoff/rmt_slice/parasitics/FF.spef \
		$(call orfs,rmt_slice) run RUN_SCRIPT=$(CURDIR)/scripts/flow/sram_hold.tcl RUN_LOG_NAME_STEM=sram_hold
