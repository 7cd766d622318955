# intra_pred timing at 1 ns, slow corner, ideal wires
set platform /opt/orfs/flow/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach lib [glob $::env(LIB_DIR)/*_LVT_*.lib] {
  read_liberty $lib
}
read_verilog $::env(OUT_DIR)/intra_pred.v
link_design intra_pred

# clock and ports
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk [all_outputs]

# Rebuffer the high fanout nets. The buffers that abc inserts are removed
# first, because repair_design would otherwise extend them into long chains.
set_wire_rc -signal -resistance 0 -capacitance 0
set_max_fanout 16 [current_design]
remove_buffers
repair_design -buffer_gain 4

# report
report_checks -path_delay max -digits 1 -fields {fanout}
report_worst_slack
