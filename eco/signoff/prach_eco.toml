# ==============================================================
# prach_eco.toml  Sign-off of release 1.1, the floor ECO
# ==============================================================

include = ["signoff/prach.limits.toml", "signoff/prach_eco.frozen.toml"]
name    = "prach-eco"
design  = "eco/design.json"
patience = 4

# --------------------------------------------------------------
# Results of the flow
# --------------------------------------------------------------

[files]
synth = "build/flow/results/asap7/prach/eco11/1_2_yosys.v"
odb   = "build/flow/results/asap7/prach/eco11/6_final.odb"
gds   = "build/flow/results/asap7/prach/eco11/6_final.gds"

# --------------------------------------------------------------
# Run-time platform without the withdrawn 256x128 shape
# --------------------------------------------------------------

[platform]
lef = [
  "build/platform/asap7/lef/asap7_tech_1x_201209.lef",
  "build/platform/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "build/platform/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]
gds = [
  "build/platform/asap7/gds/asap7sc7p5t_28_L_220121a.gds",
  "build/platform/asap7/gds/asap7sc7p5t_28_SL_220121a.gds",
]

# --------------------------------------------------------------
# Macros, with the project's own behavioural models
# --------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
lef   = "build/platform/asap7/lef/fakeram_256x64.lef"
lib   = { typical = "build/platform/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
lef   = "build/platform/asap7/lef/fakeregfile_128x64.lef"
lib   = { typical = "build/platform/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
lef   = "build/platform/asap7/lef/fakeregfile_64x64.lef"
lib   = { typical = "build/platform/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["tb/models/fakeregfile_64x64.v"]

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
# Scan, added after synthesis
# --------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched by placement after synthesis"

# --------------------------------------------------------------
# Structure
# --------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ are served alike and IDLE and BUSY are both ignored, so only HTRANS[1] is read"

# --------------------------------------------------------------
# Crossings, as in the specification's crossing table
# --------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["core_reset.meta"]
reason = "the core reset pin enters clk only through the three-stage reset_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["front_end.core_request", "registers.active", "registers.done", "core_reset.late"]
reason = "four-phase access handshake and the core reset state, each through a sync_2ff"

[[crossing]]
scheme   = "qualified"
from     = ["front_end.core_address", "front_end.core_wdata", "front_end.core_write"]
gated_by = ["front_end.core_request"]
reason   = "held stable by the AHB front end while the request is high; clk takes them only after the synchronised request"

[[crossing]]
scheme   = "qualified"
from     = ["registers.response_rdata", "registers.response_error"]
gated_by = ["registers.done"]
reason   = "held stable by the core while done is high; hclk takes them only after the synchronised done"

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
files    = ["build/eco/tree/tb/ahb_master.sv", "build/eco/tree/tb/ingest_driver.sv",
            "build/eco/tree/tb/report_monitor.sv", "build/eco/tree/tb/prach_tb.sv",
            "build/eco/tree/tb/prach_probes.sv"]
plusargs = [
            "+test=workload +probes +cases=build/eco/tree/tests/cases",
            "+test=latency +probes +cases=build/eco/tree/tests/cases",
            "+test=basic +probes +cases=build/eco/tree/tests/cases",
            "+test=shift_large +probes +cases=build/eco/tree/tests/cases",
            "+test=shift_small +probes +cases=build/eco/tree/tests/cases",
            "+test=list_max +probes +cases=build/eco/tree/tests/cases",
            "+test=list_one +probes +cases=build/eco/tree/tests/cases",
            "+test=mixed +probes +cases=build/eco/tree/tests/cases",
            "+test=stall +probes +cases=build/eco/tree/tests/cases",
            "+test=errors +probes +cases=build/eco/tree/tests/cases",
            "+test=resets +probes +cases=build/eco/tree/tests/cases",
            "+test=registers +probes +cases=build/eco/tree/tests/cases"
]

[power]
mode    = "func"
from_ns = "busy_start_ns"
to_ns   = "busy_end_ns"

# --------------------------------------------------------------
# Ports outside the interface budgets in the functional mode
# --------------------------------------------------------------

# Clocks, the asynchronous core reset and the scan ports have no budget
# in the functional mode; they are driven and loaded like every other
# port. The scan ports carry data only in shift, where the limits give
# them 3.0 ns.
[[timing.port]]
name = "clk"
modes = ["func"]
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "hclk"
modes = ["func"]
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# --------------------------------------------------------------
# Bounds of the ECO, from the patch's size
# --------------------------------------------------------------

# The patch adds 1,348 cells and removes 482; 2,049 nets lose their
# wires and the 482 nets of the removed cells go (run 13). Run 12's
# figure, 2,786, lay above its 2,349 routed nets by about its 482
# removed ones, so the bound counts removed nets as rerouted, which
# the run 12 bound of 2,420 did not. The cell bounds leave 10% for the timing
# repair's buffers and delay cells; the net bound is the patch's
# routed and removed nets plus 20% of the routed ones for the held
# nets that the router releases and the repair's nets. No start cell
# may move.
[[goal]]
figure = "cells_added"
max    = 1480

[[goal]]
figure = "cells_removed"
max    = 530

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 2941
