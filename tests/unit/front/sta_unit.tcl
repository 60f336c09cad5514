# ============================================================
# sta_unit.tcl  Register-to-register timing of one synthesized unit
# ============================================================

# Environment: UNIT, FORMAT, PLATFORM_DIR, LIB_DIR, OUT_DIR
# No placement, so there are no wires and repair_design only sizes
# cells for fanout. The figures show logic depth, not sign-off timing.
set unit     $::env(UNIT)
set format   $::env(FORMAT)
set platform $::env(PLATFORM_DIR)
set out_dir  $::env(OUT_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
foreach lib [lsort [glob $::env(LIB_DIR)/*.lib]] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_verilog $out_dir/${unit}_f${format}.v
link_design $unit

# Liberty time unit is 1 ps
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_max_fanout 16 [current_design]

# Unit inputs come from flops of the next unit, except the ingest port
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay 376 -clock clk [get_ports -quiet {in_valid in_last in_data*}]
set_output_delay 0 -clock clk [all_outputs]

repair_design

report_checks -path_delay max -format end -group_path_count 5 > $out_dir/${unit}_f${format}_timing.txt
report_checks -path_delay max -fields {fanout} >> $out_dir/${unit}_f${format}_timing.txt
report_worst_slack -max >> $out_dir/${unit}_f${format}_timing.txt
