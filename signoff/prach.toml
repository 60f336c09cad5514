# ==============================================================
# prach.toml  Sign-off of the 1.0625 GHz grade
# ==============================================================

include  = ["signoff/prach.limits.toml", "signoff/prach_common.toml"]
design   = "design.json"
patience = 4

# --------------------------------------------------------------
# Modes
# --------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/prach_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/prach_shift.sdc"]

# --------------------------------------------------------------
# Bench runs
# --------------------------------------------------------------

# The same runs with probes bound inside the design: root gates closed
# in the idle window and open before their unit's first input, the
# access handshake holding its data, and every macro role's read
# latency. The sign-off bench may not reach inside the design, so these
# count for mutants and coverage only.
[[extra_bench]]
top      = "prach_tb"
files    = ["tb/ahb_master.sv", "tb/ingest_driver.sv", "tb/report_monitor.sv", "tb/prach_tb.sv",
            "tb/prach_probes.sv"]
plusargs = ["+test=workload +probes", "+test=latency +probes", "+test=basic +probes",
            "+test=shift_large +probes", "+test=shift_small +probes", "+test=list_max +probes",
            "+test=list_one +probes", "+test=mixed +probes", "+test=stall +probes",
            "+test=errors +probes", "+test=resets +probes", "+test=registers +probes"]
