source /opt/signoff/sdc.tcl

create_clock -name core_clk -period 943 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

source constraints/derate.sdc

# scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]

source constraints/drivers.sdc

# Timing views are written without the clock's driver, because write_timing_model counts its delay into every arc.
if {![info exists ::env(RMT_TIMING_VIEW)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports core_clk]
}

set outside [at_mean_arrival core_clk]

# west edge, from the parser
set_input_delay {*}$outside -max 420 [get_ports {in_valid in_header[*]}]
set_input_delay {*}$outside -min 0 [get_ports {in_valid in_header[*]}]

# east edge, to the forwarding lookup
set_output_delay {*}$outside -max 465 [get_ports {out_valid out_header[*] out_result[*]}]
set_output_delay {*}$outside -min 0 [get_ports {out_valid out_header[*] out_result[*]}]

# top-facing edge, from the command and reset registers of the top
set_input_delay {*}$outside -max 150 [get_ports {rst_n cmd_valid cmd_read cmd_target[*] cmd_index[*] cmd_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n cmd_valid cmd_read cmd_target[*] cmd_index[*] cmd_data[*]}]

# top-facing edge, to the response, counter and status registers of the top
set_output_delay {*}$outside -max 150 [get_ports {cmd_ack rsp_valid rsp_data[*] evt_* init_done}]
set_output_delay {*}$outside -min 0 [get_ports {cmd_ack rsp_valid rsp_data[*] evt_* init_done}]

# scan ports
set_input_delay {*}$outside -max 473 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 473 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
