# ==============================================================
# grt_pre.tcl  Margins and held sinks for global-route repair
# ==============================================================

# Run 7 left 3 data pins over the slew limit and 7.6 ps of hold on
# input ports after detailed routing, against estimates from the global
# routes that met both. The repair after global routing keeps 20% of
# slew and capacitance and 25 ps of hold in hand for the routed wires.
set ::env(SLEW_MARGIN)       20
set ::env(CAP_MARGIN)        20
set ::env(HOLD_SLACK_MARGIN) 25

source [file join [file dirname [info script]] tree_sinks.tcl]
prach_hold_tree_sinks
