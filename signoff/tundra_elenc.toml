# ----------------------------------------------------------------------
# tundra_elenc.toml    sign-off configuration of tundra_elenc
# ----------------------------------------------------------------------

include = "signoff/tundra_elenc.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/results/asap7/tundra_elenc/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/tundra_elenc/base/6_final.odb"
gds   = "build/flow/results/asap7/tundra_elenc/base/6_final.gds"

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
sdc  = ["constraints/tundra_elenc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tundra_elenc_shift.sdc"]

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
reason = "flip-flops are swapped to SDFH before placement and the chains are stitched after it"
