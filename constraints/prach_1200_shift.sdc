# ==============================================================
# prach_1200_shift.sdc  Scan shift mode of the 1.2 GHz grade
# ==============================================================

# Both clocks at the 10 ns shift period and 3 ns on every port; the
# crossing and core-reset bounds follow the grade's 833 ps core period.
# scan_en stays free, as in the 1.0625 GHz grade's shift file.
set prach_mode   shift
set prach_period 833
source [file join [file dirname [info script]] prach_flow.sdc]

# Detection floor exceptions
source [file join [file dirname [info script]] prach_floor.sdc]
