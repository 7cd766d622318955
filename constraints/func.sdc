# intra_lane functional mode

# core clock, in the Liberty's ps
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# fabric clock
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# Hold the test controls inactive: scan_mode selects the reset bypass and scan_en the shift path.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they take twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 15 [get_ports dec_*]
set_load 10 [get_ports {hreadyout hresp hrdata[*] scan_out[*]}]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# source stream, west edge
set core_clock [at_mean_arrival clk]
set_input_delay {*}$core_clock -max 400 [get_ports src_*]
set_input_delay {*}$core_clock -min 0 [get_ports src_*]

# decisions, east edge
set_output_delay {*}$core_clock -max 450 [get_ports dec_*]
set_output_delay {*}$core_clock -min 0 [get_ports dec_*]

# AHB-Lite slave, north edge
set fabric_clock [at_mean_arrival hclk]
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hready hwdata[*]}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay {*}$fabric_clock -max 1000 $ahb_inputs
set_input_delay {*}$fabric_clock -min 0 $ahb_inputs
set_output_delay {*}$fabric_clock -max 1000 $ahb_outputs
set_output_delay {*}$fabric_clock -min 0 $ahb_outputs

# scan ports take their domain's budgets: the last chain holds the fabric domain
set core_scan_in {}
set core_scan_out {}
set scan_chains 128
set fabric_chain [expr {$scan_chains - 1}]
for {set chain 0} {$chain < $fabric_chain} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_clock -max 400 [get_ports $core_scan_in]
set_input_delay {*}$core_clock -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_clock -max 450 [get_ports $core_scan_out]
set_output_delay {*}$core_clock -min 0 [get_ports $core_scan_out]
set_input_delay {*}$fabric_clock -max 1000 [get_ports "scan_in\[$fabric_chain\]"]
set_input_delay {*}$fabric_clock -min 0 [get_ports "scan_in\[$fabric_chain\]"]
set_output_delay {*}$fabric_clock -max 1000 [get_ports "scan_out\[$fabric_chain\]"]
set_output_delay {*}$fabric_clock -min 0 [get_ports "scan_out\[$fabric_chain\]"]

# resets
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_input_delay {*}$fabric_clock 0 [get_ports hresetn]

# The core reset is asynchronous and only asserts u_core_reset, so bound it by one core period.
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_n]
# The core reset has no hold relation to clk.
set_false_path -hold -from [get_ports rst_n]

# The fabric reset is asynchronous and only asserts u_ahb_reset, so bound it by one fabric period.
set_max_delay -ignore_clock_latency 2000 -from [get_ports hresetn]
# The fabric reset has no hold relation to hclk.
set_false_path -hold -from [get_ports hresetn]

# The AHB slave crosses by a four-phase handshake through sync_2ff, and its address, data and read
# data are held until the other side has seen the request. One core period keeps every crossing
# wire well inside the two destination cycles of the synchronizer.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks hclk]
# Same bound for the request, address and write data into the core domain. The held access is
# loaded only with a rising request, four hclk cycles or more after the last request fell and with
# the acknowledge low. With both bounds a request cut by a fabric reset is captured within 3 ns of
# its fall and any acknowledge of it is seen within 8 ns, before the next access is loaded.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks hclk] -to [get_clocks clk]
# The handshake leaves no hold relation between the asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# Same for the other direction.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
