export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
export BLOCK_DIR := $(PROJECT_DIR)/flow/riverine_rmt
export COMMON_DIR := $(PROJECT_DIR)/flow/common
export SLICE_VIEWS := $(PROJECT_DIR)/build/rmt_slice/views

# design
export DESIGN_NAME = riverine_rmt
export DESIGN_NICKNAME = riverine_rmt
export PLATFORM = asap7
RTL_DIR ?= $(PROJECT_DIR)/rtl
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.v))
export SYNTH_BLACKBOXES = rmt_slice
export SDC_FILE = $(PROJECT_DIR)/constraints/riverine_rmt_flow.sdc
export ADDITIONAL_LEFS = $(SLICE_VIEWS)/rmt_slice.lef
export ADDITIONAL_LIBS = $(SLICE_VIEWS)/rmt_slice_slow.lib
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/rmt_slice/final.gds

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/rmt_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/rmt_slice_fast.lib

# synthesis
# The top's counters, buffers and AHB logic have slack, so the script is chosen for the fewest
# cells. Without -noabc the generic ABC pass adds cells here (20,106 against 19,775, 22,644 with
# the area script), and the stock adder map brings in HAxp5, which the flow does not use.
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 943

# floorplan
export TOP_STRIP = 16.2
export SLICE_CHANNEL = 5.4
export BLOCK_MARGIN = 5.4
export PRE_FLOORPLAN_TCL = $(BLOCK_DIR)/outline.tcl
export FOOTPRINT_TCL = $(BLOCK_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(BLOCK_DIR)/floorplan.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(BLOCK_DIR)/fastroute.tcl

# power
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl
export STRAP_PITCH = 5.4
export M5_STRAP_OFFSET = 0.300
export M6_STRAP_OFFSET = 0.513
export M7_STRAP_PITCH = 5.4

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/place.tcl
# slice outputs whose loads lie this far (um) get a buffer beside the pin
export SLICE_OUTPUT_REACH = 20
export POST_RESIZE_TCL = $(COMMON_DIR)/supplies.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/supplies.tcl
# Slew is repaired to the limit before routing, and the timing ECO repairs it with its own margin.
# With 20% from placement on, the top of record Make signoff 5 reached global route with setup
# -54.8 ps on a scan input of a slice and hold -53.8 ps that the repair there could not mend.

# clock
export PRE_CTS_TCL = $(BLOCK_DIR)/cts.tcl
export GATE_GROUP = 20
export GATE_SPAN = 24
# One buffer per 100 um of the register tree's H-tree branches, where the builder's default put two
# on each branch of its four levels. With the earlier views of the routed slice, the repair after
# the tree then met hold with 1,288 buffers at 744 endpoints on this placement, where the default
# had needed 1,626 at 904 on the top's previous placement (trials, record Top clock tree 2).
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BLOCK_DIR)/clock.tcl
# leaves of each level-2 net of the hclk gated tree, grouped behind a buffer (bus_clock.tcl)
export BUS_CLOCK_GROUP = 4
export BUS_CLOCK_SPAN = 40
# spare flops farther than this (um) from their leaf buffer get a buffer beside them (spare_clock.tcl)
export SPARE_CLOCK_REACH = 25
# registers of these leaf nets farther than this (um) from their leaf buffer get a buffer near them (register_clock.tcl)
export REGS_CLOCK_NETS = clknet_*_hclk_regs
export REGS_CLOCK_REACH = 25
export FLOW_SDC = $(SDC_FILE)
# Repair after the tree and after global route works to 30 ps of setup. The top of record Top
# sign-off 3, repaired to +0.3 ps at global route, read -47.4 ps at SS in sign-off on a slice output
# that crosses the strip to a counter.
export SETUP_SLACK_MARGIN = 30
# Hold is repaired without margin. With 15 ps the repair after the tree stopped at its buffer limit
# (RSZ-0060, 6,611 buffers), most of them on scan hops between registers of different leaves.
export HOLD_SLACK_MARGIN = 0

# routing
export PRE_DETAIL_ROUTE_TCL = $(BLOCK_DIR)/route.tcl
# The global route's own capacity adjustment (see grt.tcl, record Make signoff 9).
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/grt.tcl
# hold repair again after the stage's own repairs and legalisation (grt_hold.tcl)
export POST_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/grt_hold.tcl
export GRT_LAYER_ADJUSTMENT = 0.20
# registers whose mux joins the slices' read data: the nets after a join are kept from buffering (grt.tcl)
export RESPONSE_REGISTERS = u_read_return.response_data*
# Detailed routing starts from a global route within 30 ps of timing. At 20 ps the gate stopped the
# top of record Top clock tree and global route 1 (setup -28.0 ps on the slices' header inputs,
# hold -20.5 ps behind a widely spread hclk clock-gate clone).
export DETAILED_ROUTE_SLACK_LIMIT = 30
# The kit's technology LEF has no antenna rules, so there is nothing to repair.
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# eco
# One round of repair on extracted parasitics after detailed routing, with a detailed route of the
# changed nets; none runs when the routed level has no miss. Without a round the top of record Top
# sign-off 3 read hold -14.4 ps at FF and 17 slew misses.
# The route that keeps wires still lays neighbours again where it mends violations, and on the top of
# record Make signoff 5 a scan hop repaired to +6.0 ps read -7.8 ps at sign-off once its wire had been
# laid again shorter (12.8 fF of load down to 7.7 fF). A margin of 15 ps against that added about
# 2,950 cells in record Make signoff 6, whose route then stalled at 136 to 160 violations. So the first
# round repairs hold to 5 ps, as in Make signoff 5 (about 650 cells, routed clean). The level has one round:
# a second one on the round's routed copy (flow/riverine_rmt/eco2.tcl) is not in the build.
export ECO_HOLD_MARGIN = 5
# The port budgets' reference registers are those of the placed tree, which sign-off chooses again on
# the extracted one: the same top read setup -28.5 ps at ahb_hrdata[9] here and -0.8 ps at sign-off.
# With the constraints read again over the extraction (ECO_REREAD_SDC), the setup repair of the first
# start of record Make signoff 6 removed a buffer on a slice output and the global router stopped on
# the merged net (GRT-0013), so the top leaves them as they are.
# The second start stopped there as well, at the buffer that the placement puts on that slice output
# (u_slice7_init_done_wire), so the ECO's setup repair removes no buffer.
export ECO_SKIP_BUFFER_REMOVAL = 1
# Slew is repaired to 35% under the limit, as in the slice: sign-off read 338.3 ps on 3 pins of the
# top of record Make signoff 3 after the round had repaired slew on the global-route estimate.
export ECO_SLEW_MARGIN = 35
# The routed level keeps its wires. A pin that a new cell leaves without access stops the router,
# and kept wires can leave violations: the nets of that cell, or those in the violations, are then
# routed anew and the route starts again, at most this often before every net is laid again.
export ECO_ROUTE_ATTEMPTS = 4
# Each attempt stops after this many passes, so that one that stalls (13 passes at 136 to 160
# violations, Make signoff 6) hands the nets in its violations to the next attempt.
export ECO_ROUTE_END_ITERATION = 12
# Each route that stopped on a pin without access stopped at a flop's scan enable (records Top
# closure 1 and Make signoff 5), so the scan enable nets are routed anew from the first attempt on.
# The first route attempt of Make signoff 10 stopped in its third pass at the scan inputs of two
# command-buffer flops (g_slice[1] word[67] and g_slice[0] word[8], DRT-1231), so the scan input nets
# are routed anew too. Of the 5,720 scan inputs, 5,160 share their net with a functional input (the
# previous flop's output), so those nets take new wires along their guides after the repair.
export ECO_STRIP_PINS = SE SI

# final
export PRE_FINAL_REPORT_TCL = $(COMMON_DIR)/names.tcl
export POST_FINAL_REPORT_TCL = $(BLOCK_DIR)/final.tcl
