# ============================================================================
# kirton_rce.toml  Sign-off configuration of the flat block
# ============================================================================

include = "signoff/kirton_rce.limits.toml"
design  = "design.json"
patience = 4

# make signoff builds into build/flow/signoff; -D run=NAME judges another run
[vars]
run = "signoff"

[files]
synth = "build/flow/$run/1_synth.v"
odb   = "build/flow/$run/final.odb"
gds   = "build/flow/$run/final.gds"

# ----------------------------------------------------------------------------
# Platform and supply
# ----------------------------------------------------------------------------

# No [platform] table. The seven-layer platform differs from the kit only in
# its technology LEF, which drops V7 to Pad, and the cell and macro views are
# the kit's own. The locked [routing] table holds signal and supply wires to
# M7, and the GDS layer check of the project covers M8 and M9.

# No [power] table. The M7 feed points are block pins of VDD and VSS, so ir
# feeds each net there, in the default mode (func) and corner (TT).

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/kirton_rce_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kirton_rce_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros and their simulation models
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and chains stitched in the layout; the RTL holds scan_out low"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["mem_wr_tag[9]"]
reason = "the top bit of the entry field in the write tag is 0 while TRACKER_DEPTH is 8 or less"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "an AHB-Lite slave tells a transfer from IDLE and BUSY by HTRANS[1] alone"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Only the functional mode is searched. Shift mode moves data along chains
# that stay inside one domain, so the reset entry names func alone and shift
# has no entry (an entry for shift matches no crossing and fails).

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_fabric_n"]
modes  = ["func"]
reason = "asynchronous reset inputs, each into the two-stage reset synchronizer of its own domain"

# Synthesis shares the top Gray bit with the top bit of the binary pointer,
# so a pointer crossing can start at either register.

[[crossing]]
scheme = "synchroniser"
from   = ["u_desc_fifo.wr_*"]
to     = ["u_desc_fifo.u_wr_gray_sync.meta*"]
reason = "descriptor FIFO write pointer, Gray-coded, into the core domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_desc_fifo.rd_*"]
to     = ["u_desc_fifo.u_rd_gray_sync.meta*"]
reason = "descriptor FIFO read pointer, Gray-coded, into the fabric domain"

[[crossing]]
scheme = "qualified"
from   = ["u_desc_fifo.g_word*"]
reason = "descriptor FIFO words, read by the core only below the write pointer seen through its synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cpl_fifo.wr_*"]
to     = ["u_cpl_fifo.u_wr_gray_sync.meta*"]
reason = "completion FIFO write pointer, Gray-coded, into the fabric domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cpl_fifo.rd_*"]
to     = ["u_cpl_fifo.u_rd_gray_sync.meta*"]
reason = "completion FIFO read pointer, Gray-coded, into the core domain"

[[crossing]]
scheme = "qualified"
from   = ["u_cpl_fifo.g_word*"]
reason = "completion records, read by the fabric only below the write pointer seen through its synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_slave.enable_f", "u_ahb_slave.ack_f", "u_ahb_slave.fabric_in_reset_f", "u_ahb_slave.release_req_f"]
to     = ["u_scheduler.u_fabric_sync.meta*"]
reason = "CTRL.ENABLE, the reset acknowledgement, fabric in reset and the RELEASE request, levels into the core domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_scheduler.reset_req_c", "u_scheduler.idle_c", "u_scheduler.core_in_reset_c", "u_scheduler.release_ack_c"]
to     = ["u_ahb_slave.u_core_sync.meta*"]
reason = "reset request, IDLE, core in reset and the RELEASE acknowledgement, levels into the fabric domain"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_slave.arena_base_f*"]
to     = ["u_scheduler.arena_base_c*"]
reason = "ARENA_BASE changes only while ENABLE is 0, by a write or by the fabric reset that clears ENABLE on the same edge; the core copy is clock-gated by the synchronized ENABLE at 0, and a take, which needs it at 1, reads the copy and never the fabric register"

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# Release 2.0: release 1.1's 87.35 mW, plus 0.05 mW for interrupt
# coalescing and 0.05 mW for the spare cells
[[goal]]
figure = "power_mw"
max    = 87.45

# Release 2.0: setup at SS no worse than release 1.1's +57.5 ps less 5 ps,
# and hold at least +5 ps at FF
[[goal]]
figure = "setup_slack_ns"
min    = 0.0525

[[goal]]
figure = "hold_slack_ns"
min    = 0.005
