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
