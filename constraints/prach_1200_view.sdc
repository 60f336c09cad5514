# ==============================================================
# prach_1200_view.sdc  Timing views of the 1.2 GHz functional mode
# ==============================================================

# The 1.2 GHz functional constraints without input drive, for the same
# reason as in prach_view.sdc: write_timing_model would count the clock
# ports' driving cell into every arc.
rename set_driving_cell prach_view_driving_cell
proc set_driving_cell {args} {}

try {
  source [file join [file dirname [info script]] prach_1200_func.sdc]
} finally {
  rename set_driving_cell {}
  rename prach_view_driving_cell set_driving_cell
}
