# The tree of slice 3 is taken as 300 ps later than the top balanced it for, as if its clock pin
# hung on the wrong tap.
set_clock_latency -source 300 [get_pins u_slice3/core_clk]
puts "case: u_slice3/core_clk clocked 300 ps late"
