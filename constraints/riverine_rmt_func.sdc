source /opt/signoff/sdc.tcl

create_clock -name core_clk -period 943 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 28 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

source constraints/derate.sdc

# scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]

source constraints/drivers.sdc
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk hclk}]
set_load 10 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]

set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival hclk]

# crossings between core_clk and hclk
# Every path from core_clk to hclk ends on a two-stage synchronizer, a Gray pointer or data held under a synchronized qualifier, so it is bounded to one core period.
set_max_delay 943 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# The same crossings have no hold relation, because the clocks are asynchronous.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
# Every path from hclk to core_clk is a crossing of the same kinds and gets the same bound.
set_max_delay 943 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
# no hold relation between the asynchronous clocks
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# west edge: core reset and headers
# core_rst_n is asynchronous and enters the two-stage reset synchronizer, so it is bounded to one core
# period. The input delay of 0 only gives the bound a start.
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_max_delay 943 -ignore_clock_latency -from [get_ports core_rst_n]
# The asynchronous reset has no hold relation to any clock.
set_false_path -hold -from [get_ports core_rst_n]
set_input_delay {*}$core -max 380 [get_ports {in_valid[*] in_header[*]}]
set_input_delay {*}$core -min 0 [get_ports {in_valid[*] in_header[*]}]

# east edge
set_output_delay {*}$core -max 425 [get_ports {out_valid[*] out_header[*] out_result[*]}]
set_output_delay {*}$core -min 0 [get_ports {out_valid[*] out_header[*] out_result[*]}]

# north edge: AHB-Lite, with its reset timed as data
set_input_delay {*}$fabric -max 1000 [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fabric -min 0 [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_output_delay {*}$fabric -max 1000 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_output_delay {*}$fabric -min 0 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]

# south edge: scan chains of the slices and of the top's core_clk domain
set_input_delay {*}$core -max 283 [get_ports {scan_en scan_in[51:0]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in[51:0]}]
set_output_delay {*}$core -max 283 [get_ports {scan_out[51:0]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[51:0]}]

# south edge: scan chains of the top's hclk domain
set_input_delay {*}$fabric -max 600 [get_ports {scan_in[56:52]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[56:52]}]
set_output_delay {*}$fabric -max 600 [get_ports {scan_out[56:52]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[56:52]}]
