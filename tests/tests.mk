# project's own simulations and checks that signoff does not make

RTL_FILES := $(sort $(wildcard rtl/*.v))
MACRO_MODELS := tb/macros/fakeram_256x64.v tb/macros/fakeram7_64x28.v

build/xprop/kit_cells.v: scripts/sim/kit_cell_models.sh
	mkdir -p $(dir $@)
	FLOW_HOME=$(FLOW_HOME) scripts/sim/kit_cell_models.sh $@ ICGx1_ASAP7_75t_R

# four-state simulation: no control output unknown after reset
.PHONY: xprop
xprop: build/xprop/kit_cells.v
	iverilog -g2005 -o build/xprop/sim tests/xprop/rmt_xprop_tb.v $(RTL_FILES) $(MACRO_MODELS) build/xprop/kit_cells.v
	vvp -n build/xprop/sim | tee build/xprop/sim.log
	grep -q '^XPROP PASS' build/xprop/sim.log

# the same simulation must fail on a slice whose output valid register has no reset
.PHONY: xprop-fails
xprop-fails: build/xprop/kit_cells.v
	rm -rf build/xprop_fault
	mkdir -p build/xprop_fault
	cp -r rtl build/xprop_fault/rtl
	patch -d build/xprop_fault -p1 < tests/faults/xprop_output_valid_reset.patch
	iverilog -g2005 -o build/xprop_fault/sim tests/xprop/rmt_xprop_tb.v build/xprop_fault/rtl/*.v \
		$(MACRO_MODELS) build/xprop/kit_cells.v
	vvp -n build/xprop_fault/sim > build/xprop_fault/sim.log
	grep -q '^XPROP FAIL' build/xprop_fault/sim.log

# no register that keeps its value through a fabric reset reads ahb_hresetn, which may fall at any moment
.PHONY: fabric-reset
fabric-reset:
	mkdir -p build
	python3 tests/reset/fabric_reset_cone.py rtl build/fabric_reset | tee build/fabric_reset.log
	grep -q '^FABRIC RESET PASS' build/fabric_reset.log

# the same check must fail on RTL whose command push reads the port again
.PHONY: fabric-reset-fails
fabric-reset-fails:
	rm -rf build/fabric_reset_fault
	mkdir -p build/fabric_reset_fault
	cp -r rtl build/fabric_reset_fault/rtl
	patch -d build/fabric_reset_fault -p1 --fuzz=0 < tests/faults/fabric_reset_raw_push.patch
	python3 tests/reset/fabric_reset_cone.py build/fabric_reset_fault/rtl build/fabric_reset_fault/work \
		> build/fabric_reset_fault/check.log; status=$$?; cat build/fabric_reset_fault/check.log; \
		test $$status -ne 0 && grep -q '^FABRIC RESET FAIL' build/fabric_reset_fault/check.log && \
		grep -q 'u_word_gate.u_icg is not open' build/fabric_reset_fault/check.log
