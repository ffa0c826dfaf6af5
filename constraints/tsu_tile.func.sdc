create_clock -name clk -period 889 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]

# functional mode keeps the scan muxes and the clock gates' test pins off
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] tsu_tile.common.sdc]

# scan ports
set_input_delay {*}$clk_edge -max 600 $clk_scan_in
set_input_delay {*}$clk_edge -min -15 $clk_scan_in
set_output_delay {*}$clk_edge -max 600 $clk_scan_out
set_output_delay {*}$clk_edge -min -5 $clk_scan_out
set_input_delay {*}$ring_edge -max 2500 $ring_scan_in
set_input_delay {*}$ring_edge -min -15 $ring_scan_in
set_output_delay {*}$ring_edge -max 2500 $ring_scan_out
set_output_delay {*}$ring_edge -min -5 $ring_scan_out
