# inv_txfm timing at 1 ns, slow corner, ideal wires
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram7_64x256.lef
foreach lib [glob $::env(LIB_DIR)/*LVT*.lib] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_verilog $::env(OUT_DIR)/inv_txfm.v
link_design inv_txfm

# clock and ports
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk [all_outputs]

# buffer the high fanout nets, which abc leaves unbuffered
set_wire_rc -signal -resistance 0 -capacitance 0
set_max_fanout 16 [current_design]
repair_design -buffer_gain 4

# report
report_checks -path_delay max -digits 1 -from [all_registers -clock_pins] -to [all_registers -data_pins]
report_checks -path_delay max -digits 1
report_worst_slack
report_tns
