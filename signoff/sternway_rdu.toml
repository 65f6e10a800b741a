# ============================================================================
# sternway_rdu.toml : sign-off configuration of the top level
# ============================================================================
include = ["signoff/sternway_rdu.limits.toml", "signoff/sternway_rdu.sources.toml"]
design  = "design.json"
# clk_axi rises on every other clk_core edge. The tester's two scan clocks
# keep a fixed quarter-period phase (clk_test_q a phase step after clk_test),
# and every phase crossing of the chains and of capture is timed by the SDC.
related_clocks = [["clk_core", "clk_axi"], ["clk_test", "clk_test_q"]]
# The top is read flat, eight slices and its own cells, about nine times the
# slice's instances, so every tool's time-out is four times the default.
patience = 4

# The top's build folder; a trial layout elsewhere is judged with
# -D top_build=FOLDER, and never recorded.
[vars]
top_build = "build/top"

[files]
synth = "$top_build/1_synth.v"
odb   = "$top_build/8_final.odb"
gds   = "$top_build/sternway_rdu.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/sternway_rdu/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sternway_rdu/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/sternway_rdu/capture.sdc"]

# The scan enable switches between shift and capture only while the test
# clocks stop (doc/integration.rst, section 5). This mode leaves it free, so
# its paths are timed against that window.
[[mode]]
name = "scan_enable"
sdc  = ["constraints/sternway_rdu/scan_enable.sdc"]

[[timing.clock]]
name           = "clk_test*"
modes          = ["scan_enable"]
period_ns      = 5.0
uncertainty_ns = [0.010, 0.035]

# ---------------------------------------------------------------------------
# Port budgets beyond the specification's
# ---------------------------------------------------------------------------
# Scan ports carry no functional data, and in the test modes every port is
# timed against the 200 MHz phases, so half of that period is given outside.
[[timing.port]]
name       = "scan_*"
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 50]

# The tester changes the scan enable within one phase step of the left-out
# clk_test edge of the first of two dead cycles (doc/integration.rst,
# section 5).
[[timing.port]]
name       = "scan_en"
modes      = ["scan_enable"]
input_pct  = [0, 25]

[[timing.port]]
name       = "*"
modes      = ["shift", "capture", "scan_enable"]
input_pct  = [0, 50]
output_pct = [0, 50]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.sv"]

[[macro]]
name = "rdu_slice"
lef  = "build/slice/rdu_slice.lef"
gds  = "build/slice/rdu_slice.gds"
lib  = { slow = "build/slice/rdu_slice_SS.lib", typical = "build/slice/rdu_slice_TT.lib", fast = "build/slice/rdu_slice_FF.lib" }

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
# The top's scan stitching rewires the scan_in pins of the hardened slices
# at layout, as it does the top's own scan ports. With scan_en low each
# slice's scan flops take their functional input and its chains carry no
# data, so in the functional comparison those pins are held at 0 like the
# scan enable (the scan shift simulation of make own-checks shifts the
# chains through them).
[[inserted]]
hold   = { scan_en = 0, "u_slice_*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched by location after synthesis, the slices' scan_in pins included"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_axi_n"]
modes  = ["func"]
reason = "both resets are asynchronous inputs, each synchronized in its own domain"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_axi_n"]
modes  = ["shift", "capture", "scan_enable"]
reason = "test modes bypass the reset synchronizers so the tester drives the resets directly"

[[crossing]]
scheme = "static"
from   = ["u_slice_*.drn_addr[0]"]
reason = "each slice ties drn_addr[0] low, as its beats are two words apart, so its timing view gives that pin no arc"

[[crossing]]
scheme = "static"
from   = ["test_mode"]
reason = "test_mode is set before a test and held for all of it"

# ---------------------------------------------------------------------------
# Constant outputs
# ---------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["axi_bresp[0]", "axi_rresp[0]", "l2_addr[0]", "l2_addr[1]", "l2_addr[2]"]
reason = "the interface answers only OKAY (00) or SLVERR (10), and every L2 address is L2_BASE (bits 3:0 read 0) plus eight times the beat index, so these bits are 0 by specification"
