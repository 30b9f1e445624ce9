NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
RTL_DIR ?= rtl
export TMPDIR = /tmp

# The platform sets its own list of cells that are not used, so the flow gets the whole list here.
# DFFHQx4 has no scan twin, and the scan flops come in by the swap after the floorplan.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(CURDIR)/build/$(1) \
	RTL_DIR=$(abspath $(RTL_DIR)) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)'
results = build/$(1)/results/asap7/$(1)/base
stamp = scripts/flow/stamp

LEVELS = rmt_slice riverine_rmt

.PHONY: all synth floorplan globalplace place ci-flow check-flow check-floorplan check-floorplan-fails clean
all: place

synth: $(foreach level,$(LEVELS),build/$(level)/synth.odb)
floorplan: $(foreach level,$(LEVELS),build/$(level)/floorplan.odb)
globalplace: $(foreach level,$(LEVELS),build/$(level)/globalplace.odb)
place: $(foreach level,$(LEVELS),build/$(level)/place.odb)

$(foreach level,$(LEVELS),$(eval $(level)-synth: build/$(level)/synth.odb))
$(foreach level,$(LEVELS),$(eval $(level)-floorplan: build/$(level)/floorplan.odb))
$(foreach level,$(LEVELS),$(eval $(level)-globalplace: build/$(level)/globalplace.odb))
$(foreach level,$(LEVELS),$(eval $(level)-place: build/$(level)/place.odb))

# The inputs of each stage are hashed into its key when make starts. A key changes only with the
# content of its inputs, which include the key of the stage before, so a stage runs again exactly
# when something that it reads has changed.
inputs_netlist = $(sort $(wildcard $(RTL_DIR)/*.v)) flow/$(1)/config.mk:design flow/$(1)/config.mk:corners \
	flow/$(1)/config.mk:synthesis
inputs_synth = build/$(1)/netlist.key $(wildcard constraints/*.sdc) $(call inputs_views,$(1))
inputs_floorplan = build/$(1)/synth.key flow/$(1)/config.mk:floorplan flow/$(1)/config.mk:power flow/$(1)/outline.tcl \
	flow/$(1)/pins.tcl flow/$(1)/floorplan.tcl flow/$(1)/pdn.tcl $(wildcard flow/$(1)/fastroute.tcl) flow/common/pins.tcl \
	flow/common/scan.tcl
inputs_globalplace = build/$(1)/floorplan.key flow/$(1)/config.mk:placement $(wildcard flow/$(1)/registers.tcl) \
	$(wildcard flow/$(1)/scan.tcl) flow/common/supplies.tcl
inputs_place = build/$(1)/globalplace.key
# The slice's views are written later in the same make, so the top keys on what they are made from.
inputs_views = $(if $(filter riverine_rmt,$(1)),build/rmt_slice/place.key scripts/flow/write_views.tcl)
STAGES = netlist synth floorplan globalplace place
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
	$(call orfs,$*) do-1_synth
	cp $(call results,$*)/1_synth.odb $@

# floorplan, macros, taps and power grid
build/%/floorplan.odb: build/%/floorplan.key build/%/synth.odb
	$(call orfs,$*) do-floorplan
	cp $(call results,$*)/2_floorplan.odb $@

# global placement with the scan chains stitched
build/%/globalplace.odb: build/%/globalplace.key build/%/floorplan.odb
	$(call orfs,$*) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(call results,$*)/3_3_place_gp.odb $@

# repair of slew and load, and detailed placement
build/%/place.odb: build/%/place.key build/%/globalplace.odb
	$(call orfs,$*) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $(call results,$*)/3_place.odb $@

# The slice's clock tree and its timing repair. The stage is keyed only when it is asked for, so
# that the placement targets and CI read exactly the keys that they read before.
.PHONY: rmt_slice-cts
rmt_slice-cts: build/rmt_slice/cts.odb
ifneq ($(filter rmt_slice-cts build/rmt_slice/cts.odb,$(MAKECMDGOALS)),)
inputs_cts = build/$(1)/place.key flow/$(1)/config.mk:clock flow/$(1)/cts.tcl flow/$(1)/clock.tcl
$(if $(shell $(stamp) build/rmt_slice/cts.key $(call inputs_cts,rmt_slice) || echo failed),\
	$(error cannot hash the inputs of rmt_slice cts))
endif
build/rmt_slice/cts.odb: build/rmt_slice/cts.key build/rmt_slice/place.odb
	cp build/rmt_slice/place.odb $(call results,rmt_slice)/3_place.odb
	$(call orfs,rmt_slice) do-4_1_cts do-4_cts
	cp $(call results,rmt_slice)/4_cts.odb $@

.SECONDARY:

# The slice's abstract and timing views for the top, each corner in a session of its own.
build/rmt_slice/views/rmt_slice.lef: build/rmt_slice/place.odb
	$(foreach corner,slow fast typical,VIEW_CORNER=$(corner) VIEW_ODB=$(CURDIR)/$< VIEW_SDC=constraints/rmt_slice_func.sdc \
		VIEW_DIR=$(CURDIR)/build/rmt_slice/views $(call orfs,rmt_slice) run RUN_SCRIPT=$(CURDIR)/scripts/flow/write_views.tcl \
		RUN_LOG_NAME_STEM=views_$(corner) &&) true
build/riverine_rmt/netlist.v: | build/rmt_slice/views/rmt_slice.lef

# CI: the slice through global placement, held to its constraints, macros and supplies
ci-flow: check-flow

check-flow: build/rmt_slice/globalplace.odb
	$(foreach mode,func shift flow,CHECK_ODB=$(CURDIR)/$< CHECK_SDC=constraints/rmt_slice_$(mode).sdc \
		$(if $(filter shift,$(mode)),CHECK_GATED_CLOCKS_OPEN=1) \
		$(call orfs,rmt_slice) run RUN_SCRIPT=$(CURDIR)/scripts/flow/check_flow.tcl RUN_LOG_NAME_STEM=check_flow_$(mode) &&) true

# timing, congestion and pictures of a placed level
report-%: build/%/place.odb
	REPORT_ODB=$(CURDIR)/$< REPORT_SDC=constraints/$*_func.sdc REPORT_DIR=$(CURDIR)/build/$* \
		$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/scripts/flow/report_place.tcl RUN_LOG_NAME_STEM=report_place

# the placed slice held to its floorplan and scan targets
check-floorplan: build/rmt_slice/place.odb
	CHECK_ODB=$(CURDIR)/$< CHECK_CONFIG=flow/rmt_slice/config.mk \
		openroad -no_init -no_splash -exit tests/floorplan/check_floorplan.tcl

# The same check must fail on a layout with a macro turned away from its channel.
check-floorplan-fails: build/rmt_slice/place.odb
	CHECK_ODB=$(CURDIR)/$< CHECK_CONFIG=flow/rmt_slice/config.mk CHECK_CASE=tests/cases/floorplan_macro_turned.tcl \
		openroad -no_init -no_splash -exit tests/floorplan/check_floorplan.tcl > build/rmt_slice/check_floorplan_fails.log 2>&1; \
		status=$$?; cat build/rmt_slice/check_floorplan_fails.log; \
		test $$status -ne 0 && grep -q "is R0, not MY" build/rmt_slice/check_floorplan_fails.log

# continuous integration, the README's test command
.PHONY: ci
ci:
	scripts/ci/run_checks.sh

include tests/tests.mk
-include tests/checks/checks.mk

clean:
	rm -rf $(foreach level,$(LEVELS),build/$(level))
