# ==============================================================
# prach_shift.sdc  Scan shift mode for sign-off
# ==============================================================

# Both clocks at the 10 ns shift period and 3 ns on every port.
# scan_en stays free: held at 1, it would stop every clock gate's test
# enable path in the timer and leave the flip-flops behind the gates
# without a clock.
set prach_mode shift
source [file join [file dirname [info script]] prach_flow.sdc]

# Release 1.1 floor exceptions
source [file join [file dirname [info script]] prach_floor.sdc]
