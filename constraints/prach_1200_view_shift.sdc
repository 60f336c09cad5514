# ==============================================================
# prach_1200_view_shift.sdc  Timing views of the 1.2 GHz shift mode
# ==============================================================

# The 1.2 GHz shift constraints without input drive, as in
# prach_view_shift.sdc. Both clocks run at the shift period, and only
# the crossing and core-reset bounds follow the 833 ps core period.
rename set_driving_cell prach_view_driving_cell
proc set_driving_cell {args} {}

try {
  source [file join [file dirname [info script]] prach_1200_shift.sdc]
} finally {
  rename set_driving_cell {}
  rename prach_view_driving_cell set_driving_cell
}
