# ==============================================================
# grt_pre.tcl  Margins and held sinks for global-route repair
# ==============================================================

# Run 7 left 3 data pins over the slew limit after detailed routing,
# against estimates from the global routes that met it. The repair after
# global routing keeps 20% of slew and capacitance in hand for the
# routed wires. Hold keeps the tree's margin of 15 ps: with 25 ps,
# 13,315 endpoints needed a buffer each.
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN)  20

source [file join [file dirname [info script]] tree_sinks.tcl]
prach_hold_tree_sinks
