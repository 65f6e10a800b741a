# ============================================================================
# rdu_slice.toml : sign-off configuration of the slice partition
# ============================================================================
include = "signoff/rdu_slice.limits.toml"
design  = "designs/rdu_slice.json"

[files]
synth = "build/slice/1_synth.v"
odb   = "build/slice/7_final.odb"
gds   = "build/slice/rdu_slice.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/rdu_slice/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rdu_slice/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/rdu_slice/capture.sdc"]

# The scan enable switches between shift and capture only while the test
# clocks stop (doc/integration.rst, section 5). This mode leaves it free, so
# its paths are timed against that window.
[[mode]]
name = "scan_enable"
sdc  = ["constraints/rdu_slice/scan_enable.sdc"]

[[timing.clock]]
name           = "clk_test*"
modes          = ["scan_enable"]
period_ns      = 5.0
uncertainty_ns = [0.010, 0.035]

# ---------------------------------------------------------------------------
# Port budgets of the partition
# ---------------------------------------------------------------------------
# The top allows 470 ps outside a core port and adds a buffer and wire within
# 40 ps. The spine ports are registered on both sides and share the period.
[[timing.port]]
name      = "core_*"
input_ns  = [0.0, 0.510]
output_ns = [0.0, 0.510]

[[timing.port]]
name       = "*"
input_pct  = [0, 50]
output_pct = [0, 50]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 4.0

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.sv"]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched by location after synthesis"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "the slice reset is asynchronous at the partition edge and enters a two-flop synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift", "capture", "scan_enable"]
reason = "test modes bypass the reset synchronizer so the tester drives the reset directly"

[[crossing]]
scheme = "static"
from   = ["test_mode"]
reason = "test_mode is set before a test and held for all of it"

[routing]
top_supply_layer = "M7"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["xbr_flit[79]", "ctl_length[0]", "ctl_length[12]"]
reason = "the receive side keeps its own turn count and needs no job-end flag; LENGTH is even and at most 4,096, so its lowest bit is 0 and bit 12 is implied by the 11-bit last index wrapping"

[[allow]]
what   = "constant_output"
names  = ["drn_addr[0]", "xbs_flit[76]", "xbs_flit[77]"]
reason = "a result beat always starts at an even word, and at two lanes every flit carries both lanes, so these bits are constant by design"
