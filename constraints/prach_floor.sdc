# ==============================================================
# prach_floor.sdc  Detection floor exceptions
# ==============================================================

# FLOOR is written only while its format is disabled and idle, and a
# root's limit takes FLOOR - 1 two cycles after the root starts, so the
# decrement into the limit has two cycles. The bench's floor probe
# checks that FLOOR holds its value from the start through the fold.
# The flow's own file names no register, so the flow times this path
# in one cycle.
foreach format {long short} {
  set floor_registers [get_cells -quiet registers.${format}_floor*]
  if {![llength $floor_registers]} continue
  set limit_registers [get_cells ${format}_detector.root_limit*]
  # FLOOR to the limit, two cycles for setup
  set_multicycle_path 2 -setup -from $floor_registers -to $limit_registers
  # hold stays at the launch edge
  set_multicycle_path 1 -hold -from $floor_registers -to $limit_registers
}
