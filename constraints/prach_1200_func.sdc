# ==============================================================
# prach_1200_func.sdc  Functional mode of the 1.2 GHz grade
# ==============================================================

# Functional clocks and port budgets at 833 ps, with scan_en held at 0
set prach_mode   func
set prach_period 833
source [file join [file dirname [info script]] prach_flow.sdc]

# Detection floor exceptions
source [file join [file dirname [info script]] prach_floor.sdc]
