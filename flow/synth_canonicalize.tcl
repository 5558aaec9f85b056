# ----------------------------------------------------------------------
# synth_canonicalize.tcl    register arrays to flip-flops after reading
# ----------------------------------------------------------------------

# Registers written as unpacked arrays reach Yosys as memories. Mapped
# here, one word at a time and never widened, every flip-flop keeps the
# name of its RTL element and bit, which the RTL comparison matches on.
yosys proc
memory -nowiden
opt_clean
