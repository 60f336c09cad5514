# ==============================================================
# prach_func.sdc  Functional mode for sign-off
# ==============================================================

# Functional clocks and port budgets, with scan_en held at 0
set prach_mode func
source [file join [file dirname [info script]] prach_flow.sdc]

# Release 1.1 floor exceptions
source [file join [file dirname [info script]] prach_floor.sdc]
