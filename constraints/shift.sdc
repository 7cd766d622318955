# intra_lane scan shift mode

# core clock at the tester rate, in the Liberty's ps
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# fabric clock at the tester rate
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# Select the reset bypass and the scan path of every flop.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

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

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set fabric_clock [at_mean_arrival hclk]

# scan chains: the last chain holds the fabric domain, the others the core domain
set core_scan_in {}
set core_scan_out {}
set scan_chains 128
set fabric_chain [expr {$scan_chains - 1}]
for {set chain 0} {$chain < $fabric_chain} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_clock -max 2000 [get_ports $core_scan_in]
set_input_delay {*}$core_clock -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_clock -max 2000 [get_ports $core_scan_out]
set_output_delay {*}$core_clock -min 0 [get_ports $core_scan_out]
set_input_delay {*}$fabric_clock -max 2000 [get_ports "scan_in\[$fabric_chain\]"]
set_input_delay {*}$fabric_clock -min 0 [get_ports "scan_in\[$fabric_chain\]"]
set_output_delay {*}$fabric_clock -max 2000 [get_ports "scan_out\[$fabric_chain\]"]
set_output_delay {*}$fabric_clock -min 0 [get_ports "scan_out\[$fabric_chain\]"]

# functional ports keep their budgets
set_input_delay {*}$core_clock -max 400 [get_ports src_*]
set_input_delay {*}$core_clock -min 0 [get_ports src_*]
set_output_delay {*}$core_clock -max 450 [get_ports dec_*]
set_output_delay {*}$core_clock -min 0 [get_ports dec_*]
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hready hwdata[*]}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay {*}$fabric_clock -max 1000 $ahb_inputs
set_input_delay {*}$fabric_clock -min 0 $ahb_inputs
set_output_delay {*}$fabric_clock -max 1000 $ahb_outputs
set_output_delay {*}$fabric_clock -min 0 $ahb_outputs

# resets
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_input_delay {*}$fabric_clock 0 [get_ports hresetn]

# In shift the core reset pin passes the synchronizer's bypass and ends on the common reset register
# of u_core_copies, so bound it by one shift period.
set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_n]
# The core reset has no hold relation to clk.
set_false_path -hold -from [get_ports rst_n]

# Same bound for the fabric reset through its bypass.
set_max_delay -ignore_clock_latency 10000 -from [get_ports hresetn]
# The fabric reset has no hold relation to hclk.
set_false_path -hold -from [get_ports hresetn]

# No chain crosses domains, and the AHB handshake paths only matter at speed. Bound them by one
# shift period.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk] -to [get_clocks hclk]
# Same bound for the other direction.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks hclk] -to [get_clocks clk]
# The clocks stay asynchronous in shift, with no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# Same for the other direction.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
