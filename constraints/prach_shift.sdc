# ==============================================================
# prach_shift.sdc  Scan shift mode of the 1.0625 GHz grade
# ==============================================================

# Both clocks at the 10 ns shift period and 3 ns on every port; the
# crossing and core-reset bounds follow the grade's 941 ps core period.
# scan_en stays free: held at 1, it would stop every clock gate's test
# enable path in the timer and leave the flip-flops behind the gates
# without a clock.
set prach_mode   shift
set prach_period 941
source [file join [file dirname [info script]] prach_flow.sdc]

# Detection floor exceptions
source [file join [file dirname [info script]] prach_floor.sdc]
