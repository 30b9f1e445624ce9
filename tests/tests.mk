# project's own simulations and checks that signoff does not make

RTL_FILES := $(sort $(wildcard rtl/*.v))
MACRO_MODELS := tb/macros/fakeram_256x64.v tb/macros/fakeram7_64x28.v

build/xprop/kit_cells.v: scripts/sim/kit_cell_models.sh
	mkdir -p $(dir $@)
	scripts/sim/kit_cell_models.sh $@ ICGx1_ASAP7_75t_R

# four-state simulation: no control output unknown after reset
.PHONY: xprop
xprop: build/xprop/kit_cells.v
	iverilog -g2005 -o build/xprop/sim tests/xprop/rmt_xprop_tb.v $(RTL_FILES) $(MACRO_MODELS) build/xprop/kit_cells.v
	vvp -n build/xprop/sim | tee build/xprop/sim.log
	grep -q '^XPROP PASS' build/xprop/sim.log
