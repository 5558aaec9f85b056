# ----------------------------------------------------------------------
# tundra_elenc_x4_eco1.toml    sign-off configuration of tundra_elenc_x4, ECO 1
# ----------------------------------------------------------------------

include = "signoff/tundra_elenc_x4_eco1.limits.toml"
design  = "design_x4_eco1.json"

# The stage names the database that a run reads, 6_final by default.
[vars]
results = "build/flow_x4_eco1/results/asap7/tundra_elenc_x4/base"
stage   = "6_final"

[files]
synth = "$results/1_3_eco_synth.v"
odb   = "$results/$stage.odb"
gds   = "$results/6_final.gds"

# ----------------------------------------------------------------------
# frozen layout
# ----------------------------------------------------------------------
# The ECO adds cells and routes the nets that it changed.

[frozen]
start  = "build/flow_x4/results/asap7/tundra_elenc_x4/base/6_final.odb"
keep   = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]

# ----------------------------------------------------------------------
# macros
# ----------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/sim/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/sim/fakeram7_64x256.sv"]

# ----------------------------------------------------------------------
# modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tundra_elenc_x4_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tundra_elenc_x4_shift.sdc"]

# ----------------------------------------------------------------------
# hand-off views
# ----------------------------------------------------------------------
# committed copies of what make DESIGN=tundra_elenc_x4 handoff-views
# builds from the final database

[[rebuilt]]
committed = "views/tundra_elenc_x4.lef"
built     = "build/handoff_x4_eco1/tundra_elenc_x4.lef"

[[rebuilt]]
committed = "views/tundra_elenc_x4_ss.lib"
built     = "build/handoff_x4_eco1/tundra_elenc_x4_ss.lib"

[[rebuilt]]
committed = "views/tundra_elenc_x4_ff.lib"
built     = "build/handoff_x4_eco1/tundra_elenc_x4_ff.lib"

# ----------------------------------------------------------------------
# mutants
# ----------------------------------------------------------------------

[[mutants.keep]]
module = "elenc_clock_gate"
reason = "a wrapper of the kit's integrated clock gate, whose latch the cell model gives"

# ----------------------------------------------------------------------
# scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flip-flops are swapped to SDFH before placement and the chains are stitched after it, so scan_out leaves its RTL tie"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between core_clk and pclk"

[[allow]]
what   = "unread_input"
names  = ["apb_pprot", "apb_paddr[0]", "apb_paddr[1]"]
reason = "PPROT and the byte address bits are ignored, as the interface specification states"

# ----------------------------------------------------------------------
# crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["scan_lockup_*", "core_rst_n", "presetn"]
reason = "in shift mode test_mode holds both internal resets released, and a chain passes between the clocks only through a lockup latch, open while its launching clock is low"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n"]
to     = ["u_core.u_core_reset_sync.stage1"]
reason = "asynchronous core reset into its two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["presetn"]
to     = ["u_core.u_apb_reset_sync.stage1"]
reason = "asynchronous APB reset into its two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["u_core.u_core_reset_sync.sync_out"]
reason = "the core's reset state, passed to the pclk domain through a two-flop synchronizer so that the APB side answers with PSLVERR"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_apb_if.request", "u_core.u_regs.acknowledge"]
reason = "four-phase request and acknowledge, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_apb_if.request_address", "u_core.u_apb_if.request_strobe", "u_core.u_apb_if.request_write", "u_core.u_apb_if.request_write_data"]
reason = "held while the request is up; the core takes them only after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_regs.acknowledge_read_data", "u_core.u_regs.acknowledge_error"]
reason = "held while the acknowledge is up; the APB side takes them only after the synchronized acknowledge rises"

# ----------------------------------------------------------------------
# coverage
# ----------------------------------------------------------------------

# The row-count choice that the released block excludes in elenc_dct_col
# lies in its two-lane branch, which LANES = 4 does not elaborate, so it
# has no exclusion here. The saturation bounds below come from the
# arithmetic alone and hold at either LANES.

[[coverage.exclude]]
module = "elenc_idct_col"
text   = ["if (rounded[k] > 18'sd32767) begin", "end else if (rounded[k] < -18'sd32768) begin"]
reason = "levels from any residual keep the inverse column pass within 12,559 (model/bounds.py), so neither saturation arm can be reached from the ports"

[[coverage.exclude]]
module = "elenc_idct_row"
text   = ["if (rounded[k] > 18'sd32767) begin", "end else if (rounded[k] < -18'sd32768) begin"]
reason = "levels from any residual keep the inverse row pass within 6,683 (model/bounds.py), so neither saturation arm can be reached from the ports"
