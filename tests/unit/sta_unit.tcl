# Unit timing at 1 ns, slow corner, ideal wires
set platform /opt/orfs/flow/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
set macro_libs [glob -nocomplain $::env(LIB_DIR)/fakeram*.lib]
foreach lib $macro_libs {
  read_lef $platform/lef/[file rootname [file tail $lib]].lef
}
foreach lib [concat [glob $::env(LIB_DIR)/*_LVT_*.lib] $macro_libs] {
  read_liberty $lib
}
read_verilog $::env(OUT_DIR)/$::env(UNIT_TOP).v
link_design $::env(UNIT_TOP)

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

# worst register-to-register path, then the worst of all
report_checks -path_delay max -digits 1 -fields {fanout} -from [all_registers -clock_pins] -to [all_registers -data_pins]
report_checks -path_delay max -digits 1 -fields {fanout}
report_worst_slack
