# ----------------------------------------------------------------------
# tundra_elenc_x4_shift.sdc    scan shift mode constraints, four lanes
# ----------------------------------------------------------------------

# The derivative has the released block's ports, clocks and scan chains,
# and holds that block as one instance. The released file is read as it
# stands, with its inner objects found under the instance.
source constraints/tundra_elenc_x4_core.sdc

# ----------------------------------------------------------------------
# crossing objects
# ----------------------------------------------------------------------
# the inner query of the released file, and the count it must match
set core_queries {
  {u_regs/u_request_sync.stage1*/D
   u_apb_if/u_acknowledge_sync.stage1*/D
   u_apb_if/u_core_running_sync.stage1*/D}                           3
}

read_under_core constraints/tundra_elenc_shift.sdc $core_queries
