# revision A1, built on the routed A0 level

A1_THREADS ?= 2
A1_SPARE_LIMIT ?= 30
A1_SIGNOFF_DIR ?= build/a1/signoff
a1_levels = rmt_slice riverine_rmt
a1_results = build/a1/$(1)/results/asap7/$(1)/$(if $(2),$(2),a1)

# The top's A1 places the A1 slice, by its views and its GDS. Synthesis has a variant of its own.
a1_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(CURDIR)/build/a1/$(1) \
	FLOW_VARIANT=$(if $(2),$(2),a1) \
	RTL_DIR=$(CURDIR)/build/a1/src/rtl \
	NUM_CORES=$(A1_THREADS) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	$(if $(filter riverine_rmt,$(1)),SLICE_VIEWS=$(CURDIR)/build/a1/rmt_slice/views \
		ADDITIONAL_GDS=$(CURDIR)/build/a1/rmt_slice/final.gds)

.PHONY: a1-eco a1-spares a1-spares-fails a1-layers a1-equiv a1-signoff \
	$(foreach level,$(a1_levels),a1-spares-$(level) a1-equiv-$(level) a1-signoff-$(level))

a1-eco: $(foreach level,$(a1_levels),build/a1/$(level)/final.odb)

.PRECIOUS: build/a1/%/patch.tcl

# gate-level patch on the A0 netlist, checked there by simulation
build/a1/%/patch.tcl: build/%/final.odb build/%/final.v eco/a1_patch.py
	mkdir -p $(@D)
	$(PYTHON_EXE) eco/a1_patch.py $* build/$*/final.v $@ > build/a1/$*/patch.log 2>&1; status=$$?; \
		cat build/a1/$*/patch.log; test $$status -eq 0

# spare cells wired in, the changed nets routed, then the flow's final report, extraction and GDS
build/a1/%/final.odb: build/a1/%/patch.tcl build/%/final.odb build/%/final.sdc eco/a1_eco.tcl eco/a1_route.tcl
	rm -rf $(call a1_results,$*)
	mkdir -p $(call a1_results,$*)
	cp build/$*/final.sdc $(call a1_results,$*)/5_route.sdc
	A1_START_ODB=$(CURDIR)/build/$*/final.odb A1_PATCH=$(CURDIR)/$< $(call a1_orfs,$*) run \
		RUN_SCRIPT=$(CURDIR)/eco/a1_eco.tcl RUN_LOG_NAME_STEM=a1_eco
	test -f $(call a1_results,$*)/6_1_fill.odb
	$(call a1_orfs,$*) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	for file in gds v spef sdc odb; do cp $(call a1_results,$*)/6_final.$$file build/a1/$*/final.$$file || exit 1; done

build/a1/riverine_rmt/final.odb: build/a1/rmt_slice/final.odb build/a1/rmt_slice/views/rmt_slice.lef

# the A1 slice's abstract and timing views, each corner in a session of its own
build/a1/rmt_slice/views/rmt_slice.lef: build/a1/rmt_slice/final.odb scripts/flow/write_views.tcl
	$(foreach corner,slow fast typical,VIEW_CORNER=$(corner) VIEW_ODB=$(CURDIR)/$< \
		VIEW_SPEF=$(CURDIR)/build/a1/rmt_slice/final.spef VIEW_SDC=constraints/rmt_slice_func.sdc \
		VIEW_DIR=$(CURDIR)/build/a1/rmt_slice/views $(call a1_orfs,rmt_slice) run \
		RUN_SCRIPT=$(CURDIR)/scripts/flow/write_views.tcl RUN_LOG_NAME_STEM=views_$(corner) &&) true

# spare gates of each change, against the specification's bound of under 30
a1-spares: $(foreach level,$(a1_levels),a1-spares-$(level))

$(foreach level,$(a1_levels),a1-spares-$(level)): a1-spares-%: build/a1/%/final.odb eco/a1_spares.tcl
	$(call checks_run,SPARES_BEFORE=build/$*/final.odb SPARES_AFTER=build/a1/$*/final.odb SPARES_LIMIT=$(A1_SPARE_LIMIT) \
		openroad -no_init -no_splash -threads $(A1_THREADS) -exit eco/a1_spares.tcl,build/a1/$*/spares.log)
	grep -q '^A1 SPARES PASS' build/a1/$*/spares.log

# The same count must fail on the A1 slice with a bound of 1.
a1-spares-fails: build/a1/rmt_slice/final.odb eco/a1_spares.tcl
	$(call checks_fail,SPARES_BEFORE=build/rmt_slice/final.odb SPARES_AFTER=build/a1/rmt_slice/final.odb SPARES_LIMIT=1 \
		openroad -no_init -no_splash -threads $(A1_THREADS) -exit eco/a1_spares.tcl,build/a1/cases/spares_limit.log)
	grep -q '^A1 SPARES FAIL rmt_slice: .* spare gates used, the limit is under 1' build/a1/cases/spares_limit.log

# base layers of A1 against A0, by the hand-off's comparison
a1-layers: check-layers

$(foreach level,$(a1_levels),check-layers-$(level)): check-layers-%: build/a1/%/final.odb

# the patched RTL synthesized as A0 was, which the A1 sign-off takes as its synthesized netlist
build/a1/%/netlist.v: build/a1/src/patched
	$(call a1_orfs,$*,a1_synth) clean_synth
	$(call a1_orfs,$*,a1_synth) do-yosys-canonicalize do-yosys
	cp $(call a1_results,$*,a1_synth)/1_2_yosys.v $@

build/a1/riverine_rmt/netlist.v: build/a1/rmt_slice/views/rmt_slice.lef

# the A1 netlist against the patched RTL
a1-equiv: $(foreach level,$(a1_levels),a1-equiv-$(level))

$(foreach level,$(a1_levels),a1-equiv-$(level)): a1-equiv-%: build/a1/%/final.odb build/a1/%/netlist.v
	signoff run signoff/$*_a1.toml --only equiv --out $(A1_SIGNOFF_DIR)/$*_equiv -j $(A1_THREADS)

# whole sign-off of each A1 level, the slice before the top
a1-signoff: a1-signoff-rmt_slice a1-signoff-riverine_rmt

$(foreach level,$(a1_levels),a1-signoff-$(level)): a1-signoff-%: build/a1/%/final.odb build/a1/%/netlist.v
	signoff run signoff/$*_a1.toml --out $(A1_SIGNOFF_DIR)/$* -j $(A1_THREADS)

a1-signoff-riverine_rmt: a1-signoff-rmt_slice
