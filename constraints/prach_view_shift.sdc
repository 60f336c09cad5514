# ==============================================================
# prach_view_shift.sdc  Scan shift mode for the block's timing views
# ==============================================================

# The shift constraints without input drive, for the same reason as in
# the functional view file: write_timing_model would count the clock
# ports' driving cell into every arc. scan_en stays free as in shift
# sign-off, so the views hold the scan paths behind the clock gates as
# well as the functional paths at the shift period.
rename set_driving_cell prach_view_driving_cell
proc set_driving_cell {args} {}

try {
  source [file join [file dirname [info script]] prach_shift.sdc]
} finally {
  rename set_driving_cell {}
  rename prach_view_driving_cell set_driving_cell
}
