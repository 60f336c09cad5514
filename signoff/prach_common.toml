# ==============================================================
# prach_common.toml  Layout, macros and crossings of both grades
# ==============================================================

# --------------------------------------------------------------
# Results of the flow
# --------------------------------------------------------------

[files]
synth = "build/flow/results/asap7/prach/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/prach/base/6_final.odb"
gds   = "build/flow/results/asap7/prach/base/6_final.gds"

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
reason   = "loaded only on the edge that raises the request and outside the AHB reset, so they hold until the core has answered or is in reset; clk takes them only after the synchronised request"

[[crossing]]
scheme   = "qualified"
from     = ["registers.response_rdata", "registers.response_error"]
gated_by = ["registers.done"]
reason   = "loaded when an access starts and outside the core reset, so they hold until the next access, which cannot start before the front end lowers the request; hclk takes them only after the synchronised done"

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
