# -----------------------------------------------------------------------------
# achillea_fme_metal.toml   Sign-off configuration of revision B, metal only
# -----------------------------------------------------------------------------

include  = "signoff/achillea_fme_metal.limits.toml"
patience = 4

# Release 1.2's and revision B's patches applied to a copy of the sources,
# whose synthesis is the equivalence reference
design = "$build/metal/src/design.json"

# The build folder can be moved for a trial: -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/metal/synth/achillea_fme.v"
def   = "$build/revision_b/layout/revision_b_held.def"
gds   = "$build/revision_b/layout/revision_b_held.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/achillea_fme_func.sdc", "eco/achillea_fme_eco.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/achillea_fme_shift.sdc", "eco/achillea_fme_eco.sdc"]

# -----------------------------------------------------------------------------
# Frozen spare-cell database
# -----------------------------------------------------------------------------

# Only wires and vias change: the same cells, fill included, stand in the
# same places
[frozen]
start = "$build/spare/layout/spare.def"
keep  = ["ports", "pins", "pin_order", "outline", "base_layers"]

# Own targets from the revision's plan: nothing added, moved, removed or
# resized, and at most 120 nets rerouted (about 40 new nets between spares,
# the tie nets of the groups used, the used flops' QN and D nets, and the
# existing pins moved)
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 120

# -----------------------------------------------------------------------------
# Macros and their models
# -----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["$build/metal/src/model/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["$build/metal/src/model/macros/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["$build/metal/src/model/macros/fakeregfile_64x64.sv"]

# -----------------------------------------------------------------------------
# Ports beyond the locked budgets
# -----------------------------------------------------------------------------

# The AHB reset is released on an hclk edge and timed like the AHB inputs
[[timing.port]]
name     = "hresetn"
modes    = ["func"]
input_ns = [0.0, 1.125]

# In func the scan ports carry functional data only (scan_in unread,
# scan_out a chain's last flop) and take the descriptor and result budget;
# chain 0's pair takes the wider AHB budget on hclk, which this covers
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.357]
output_ns = [0.0, 0.357]

# Shift mode keeps the functional budgets; this floor covers every port
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.285]
output_ns = [0.0, 0.285]

# Drivers and loads of every port, as doc/interface.rst states
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4

# -----------------------------------------------------------------------------
# Scan, added after synthesis
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

# -----------------------------------------------------------------------------
# Crossings between clk and hclk, and the asynchronous reset
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "the engine reset asserts asynchronously and enters its two-flop synchronizer only"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "scan_mode holds the internal engine reset inactive during shift"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ctrl.u_ahb.req"]
reason = "request of the table handshake, hclk to clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ctrl.u_table.ack"]
reason = "acknowledge of the table handshake, clk to hclk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ctrl.status_clk"]
reason = "engine busy, engine in reset, hold echo and barrier held, read in STATUS on hclk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ctrl.u_ahb.hold_send"]
reason = "barrier hold from CONTROL, hclk to clk; a new value is sent only after the clk side has echoed the one before"

[[crossing]]
scheme = "qualified"
from   = ["u_ctrl.u_ahb.req_addr", "u_ctrl.u_ahb.req_write", "u_ctrl.u_ahb.req_wdata"]
reason = "held stable from before the request rises until the acknowledge is seen; taken when the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from   = ["u_ctrl.u_table.reply_error", "u_ctrl.u_table.reply_rdata"]
reason = "written before the acknowledge rises and held until the next access; taken when the synchronized acknowledge is seen"

# -----------------------------------------------------------------------------
# Inputs that the design does not read
# -----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the slave answers every transfer alike, so burst type, protection and the sequential flag change nothing"

[[allow]]
what   = "unread_input"
names  = ["ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register is wider than 12 bits, so the upper write data bits are never stored"

# -----------------------------------------------------------------------------
# Coverage exclusions
# -----------------------------------------------------------------------------

[[coverage.exclude]]
module = "fme_candidate"
text   = ["default: begin"]
reason = "the stage code 3 never reaches a candidate, because the planner's task index stops at 5 and its upper two bits give the stage"

[[coverage.exclude]]
module = "fme_ctrl_table"
text   = ["default: begin"]
reason = "the table state takes only its seven named codes from reset on, so code 7 is never held"

[[coverage.exclude]]
module = "fme_seq_horizontal"
text   = ["default: begin"]
reason = "the planner state takes only its six named codes from reset on, so codes 6 and 7 are never held"
