# ==============================================================
# prach_flow.sdc  Constraints of the flow and both sign-off modes
# ==============================================================

# Times in ps, capacitance in fF. Read alone, this is the flow's set:
# functional clocks of the 1.2 GHz grade with scan_en free, so that the
# clock gates pass their clock and shift paths behind them get hold
# repair. The sign-off files set prach_mode and prach_period first:
# func holds scan_en at 0, shift runs both clocks at the 10,000 ps
# shift period with 3,000 ps on every port, and prach_period is the
# grade's functional core period (941 ps at 1.0625 GHz, 833 ps at
# 1.2 GHz). Every bound that follows the core period is set from it.
# The flow replaces every flip-flop by its scan twin after reading this
# file, so no exception names a register.
if {![info exists prach_mode]} {
  set prach_mode flow
}
# One layout serves both grades and closes at the faster one.
if {![info exists prach_period]} {
  set prach_period 833
}

# --------------------------------------------------------------
# Clocks
# --------------------------------------------------------------

set clk_period  $prach_period
set hclk_period 4000
if {$prach_mode eq "shift"} {
  set clk_period  10000
  set hclk_period 10000
}

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]

set_clock_uncertainty -setup 28 [get_clocks {clk hclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk hclk}]

# --------------------------------------------------------------
# Derates
# --------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The macros have only a typical view, so they get 10% either way.
set macros [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late  -cell_delay 1.10 $macros

# --------------------------------------------------------------
# Drive, load and mode
# --------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Functional sign-off holds the shift enable off. With scan_en at 1 a
# clock gate passes no edge in the timer, so shift keeps it free.
if {$prach_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# --------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core   [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# 40% and 45% of the core period: 376 and 423 ps at 941 ps, 333 and
# 375 ps at 833 ps
set ingest_budget [expr {round(0.40 * $prach_period)}]
set report_budget [expr {round(0.45 * $prach_period)}]
set ahb_budget    2000
set scan_budget   3000
if {$prach_mode eq "shift"} {
  set ingest_budget 3000
  set report_budget 3000
  set ahb_budget    3000
}

# Long and short ingest
set ingest_in  [get_ports {in_l_valid in_l_last in_l_data[*] in_s_valid in_s_last in_s_data[*]}]
set ingest_out [get_ports {in_l_ready in_s_ready}]
set_input_delay  {*}$core -max $ingest_budget $ingest_in
set_input_delay  {*}$core -min 0              $ingest_in
set_output_delay {*}$core -max $ingest_budget $ingest_out
set_output_delay {*}$core -min 0              $ingest_out

# Report
set report_in  [get_ports rpt_ready]
set report_out [get_ports {rpt_valid rpt_data[*]}]
set_input_delay  {*}$core -max $report_budget $report_in
set_input_delay  {*}$core -min 0              $report_in
set_output_delay {*}$core -max $report_budget $report_out
set_output_delay {*}$core -min 0              $report_out

# AHB-Lite on hclk. HRESETn is deasserted on an hclk edge and is timed
# as an ordinary input.
set ahb_in  [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_out [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay  {*}$fabric -max $ahb_budget $ahb_in
set_input_delay  {*}$fabric -min 0           $ahb_in
set_output_delay {*}$fabric -max $ahb_budget $ahb_out
set_output_delay {*}$fabric -min 0           $ahb_out

# --------------------------------------------------------------
# Scan ports
# --------------------------------------------------------------

# scan_en reaches flip-flops and clock gates of both domains and is
# timed against each clock. A chain's scan_in and scan_out are on the
# clock of its flip-flops, or on clk until the chains are stitched.
set_input_delay {*}$core   -max $scan_budget [get_ports scan_en]
set_input_delay {*}$core   -min 0            [get_ports scan_en]
set_input_delay {*}$fabric -max $scan_budget -add_delay [get_ports scan_en]
set_input_delay {*}$fabric -min 0            -add_delay [get_ports scan_en]

proc scan_clock {port} {
  set direction [get_property $port direction]
  set net [get_nets -quiet [get_full_name $port]]
  while {[llength $net]} {
    set next {}
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] ne $direction} continue
      set cell [get_full_name [get_cells -of_objects $pin]]
      set clock_pin [get_pins -quiet $cell/CLK]
      if {[llength $clock_pin] && [llength [get_property $clock_pin clocks]]} {
        return [get_name [lindex [get_property $clock_pin clocks] 0]]
      }
      set next [get_nets -quiet -of_objects [get_pins -quiet $cell/[expr {$direction eq "input" ? "Y" : "A"}]]]
    }
    set net $next
  }
  return clk
}

set arrival [dict create clk $core hclk $fabric]
foreach port [get_ports {scan_in[*]}] {
  set_input_delay  {*}[dict get $arrival [scan_clock $port]] -max $scan_budget $port
  set_input_delay  {*}[dict get $arrival [scan_clock $port]] -min 0            $port
}
foreach port [get_ports {scan_out[*]}] {
  set_output_delay {*}[dict get $arrival [scan_clock $port]] -max $scan_budget $port
  set_output_delay {*}[dict get $arrival [scan_clock $port]] -min 0            $port
}

# Scan ports change only in shift, whose period is 10,000 ps. At the
# functional clocks ten core cycles (9,410 ps at 941 ps, 8,330 ps at
# 833 ps) keep them no looser than shift. The bound also replaces the crossing bound below on scan paths
# that start against one clock and end on the other.
set scan_bound [expr {$prach_mode eq "shift" ? 10000 : 10 * $prach_period}]
set_max_delay -ignore_clock_latency $scan_bound -from [get_ports {scan_en scan_in[*]}]
set_max_delay -ignore_clock_latency $scan_bound -to   [get_ports {scan_out[*]}]

# --------------------------------------------------------------
# Core reset
# --------------------------------------------------------------

# rst_n is asynchronous and feeds only the reset synchronizer, whose
# first stage must see it within one functional core cycle. The zero
# input delay only lets the bound start at the pin.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency $prach_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# --------------------------------------------------------------
# Crossings between clk and hclk
# --------------------------------------------------------------

# Every register path between the two clocks ends in a synchronizer's
# first stage or in a register loaded under a synchronized request or
# acknowledge. Each is bounded by one functional core period in every
# mode, so the data settle before the handshake that qualifies them,
# and has no hold check, because the clocks have no phase relation.
# Port paths to the other clock are only the scan paths bounded above.
set_max_delay -ignore_clock_latency $prach_period -from [get_clocks clk]  -to [get_clocks hclk]
set_max_delay -ignore_clock_latency $prach_period -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

unset prach_mode prach_period
