# ==============================================================
# prach_1200.toml  Sign-off of the 1.2 GHz grade
# ==============================================================

include  = ["signoff/prach_1200.limits.toml", "signoff/prach_common.toml"]
design   = "design_1200.json"
patience = 4

# --------------------------------------------------------------
# Modes
# --------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/prach_1200_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/prach_1200_shift.sdc"]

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
plusargs = [
  "+test=workload +probes +period_ns=0.833",
  "+test=latency +probes +period_ns=0.833",
  "+test=basic +probes +period_ns=0.833",
  "+test=shift_large +probes +period_ns=0.833",
  "+test=shift_small +probes +period_ns=0.833",
  "+test=list_max +probes +period_ns=0.833",
  "+test=list_one +probes +period_ns=0.833",
  "+test=mixed +probes +period_ns=0.833",
  "+test=stall +probes +period_ns=0.833",
  "+test=errors +probes +period_ns=0.833",
  "+test=resets +probes +period_ns=0.833",
  "+test=registers +probes +period_ns=0.833"
]
