export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
export BLOCK_DIR := $(PROJECT_DIR)/flow/rmt_slice
export COMMON_DIR := $(PROJECT_DIR)/flow/common

# design
export DESIGN_NAME = rmt_slice
export DESIGN_NICKNAME = rmt_slice
export PLATFORM = asap7
RTL_DIR ?= $(PROJECT_DIR)/rtl
# only the slice's own hierarchy: Yosys numbers its internal names across every file that it reads
export VERILOG_FILES = $(shell $(PROJECT_DIR)/scripts/flow/rtl_files $(RTL_DIR) rmt_slice)
export SDC_FILE = $(PROJECT_DIR)/constraints/rmt_slice_flow.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 943

# floorplan
export UTILIZATION = 0.54
# Cell area grows from synthesis to the routed slice by taps, scan, buffering, the clock tree, hold
# repair, spares and the timing ECO. The slice of Slice sign-off 4 grew by 1.43 (2,350.5 um2 to
# 3,351 um2), where 1.36 had been planned, and its routed utilization read 55.1%.
export CELL_GROWTH = 1.43
export COMMAND_BAND = 7.41
export DIE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(BLOCK_DIR)/outline.tcl
export FOOTPRINT_TCL = $(BLOCK_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(BLOCK_DIR)/floorplan.tcl
export PIN_CHANNEL = 14.04
export EAST_ZONE = 24.0
export BAND_DENSITY = 20
export SUBINTERFACE_MACROS = *subif_way*
export ROUTER_MAC_MACROS = *mac_way*
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# power
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl
export STRAP_PITCH = 5.4
export M5_STRAP_OFFSET = 0.300
export M6_STRAP_OFFSET = 0.513

# placement
export PLACE_DENSITY = 0.60
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(BLOCK_DIR)/registers.tcl
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/scan.tcl
export POST_RESIZE_TCL = $(COMMON_DIR)/supplies.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/supplies.tcl

# clock
export PRE_CTS_TCL = $(BLOCK_DIR)/cts.tcl
export GATE_GROUP = 20
export GATE_SPAN = 24
export HOLD_SLACK_MARGIN = 10
# Repair after the tree and after global route works to 25 ps of setup. On the routed slice of record
# Slice sign-off 1, extraction gave nets over 10 fF 8.6% more wire capacitance than the global-route
# estimate of the same netlist, and the worst path lost 83 ps from global route (+6.0) to sign-off.
export SETUP_SLACK_MARGIN = 25
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BLOCK_DIR)/clock.tcl
export FLOW_SDC = $(SDC_FILE)

# views
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# routing
# layers M2 to M6 (floorplan); the kit has no antenna rules
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/route.tcl

# eco
# One round of repair on extracted parasitics after detailed routing, with a detailed route of the
# changed nets; none runs when the routed level has no miss. A second round stopped in its repair on
# EST-0104 (inconsistent parasitics state) after the first round's extraction (first start of record
# Make signoff 4). One round with the slew margin below left no slew or load miss on its extraction
# (setup -28.1 ps and hold +6.4 ps there; sign-off read setup +21.8 ps at SS where the stage read
# -22.8 ps on the slice of record Make signoff 3).
# Slew is repaired to 35% under the limit: the repair reads the nets from the global route, 240.0 ps
# on a scan-enable net that the extraction put at 282.5 ps at SS and sign-off at 339.1 ps at FF
# (record Make signoff 3), 1.41 times the estimate.
export ECO_SLEW_MARGIN = 35
# The routed level keeps its wires. A pin that a new cell leaves without access stops the router,
# and kept wires can leave violations: the nets of that cell, or those in the violations, are then
# routed anew and the route starts again, at most this often before every net is laid again. The
# slice's route of record Top closure 1 kept its wires at the first attempt.
export ECO_ROUTE_ATTEMPTS = 6
# The SRAM clock tuning (sram_clock.tcl, named by ECO_SRAM_CLOCK_TCL) is left off. Built ahead of the
# parasitics, its cells and the round's repair cells got no global route, and 96 nets stayed without
# wires with no routing violation (record Slice sign-off 5).

# final
export PRE_FINAL_REPORT_TCL = $(COMMON_DIR)/names.tcl
