source /opt/signoff/sdc.tcl

create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 28 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

source constraints/derate.sdc

# every scan flop shifts and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

source constraints/drivers.sdc
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk hclk}]
set_load 10 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]

set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival hclk]

# crossings between core_clk and hclk
# Functional crossings stay asynchronous while shifting, so they keep the bound of one core period.
set_max_delay 943 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# no hold relation between the asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
# the crossings from hclk to core_clk, bounded alike
set_max_delay 943 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
# no hold relation between the asynchronous clocks
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# core reset
# core_rst_n is asynchronous and enters the two-stage reset synchronizer, so it is bounded to one core
# period. The input delay of 0 only gives the bound a start.
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_max_delay 943 -ignore_clock_latency -from [get_ports core_rst_n]
# The asynchronous reset has no hold relation to any clock.
set_false_path -hold -from [get_ports core_rst_n]

# scan chains of the slices and of the top's core_clk domain
set_input_delay {*}$core -max 3000 [get_ports {scan_en scan_in[51:0]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in[51:0]}]
set_output_delay {*}$core -max 3000 [get_ports {scan_out[51:0]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[51:0]}]

# scan chains of the top's hclk domain
set_input_delay {*}$fabric -max 3000 [get_ports {scan_in[56:52]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[56:52]}]
set_output_delay {*}$fabric -max 3000 [get_ports {scan_out[56:52]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[56:52]}]

# west and east edges
set_input_delay {*}$core -max 3000 [get_ports {in_valid[*] in_header[*]}]
set_input_delay {*}$core -min 0 [get_ports {in_valid[*] in_header[*]}]
set_output_delay {*}$core -max 3000 [get_ports {out_valid[*] out_header[*] out_result[*]}]
set_output_delay {*}$core -min 0 [get_ports {out_valid[*] out_header[*] out_result[*]}]

# north edge
set_input_delay {*}$fabric -max 3000 [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fabric -min 0 [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_output_delay {*}$fabric -max 3000 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_output_delay {*}$fabric -min 0 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
