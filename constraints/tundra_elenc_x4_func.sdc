# ----------------------------------------------------------------------
# tundra_elenc_x4_func.sdc    functional mode constraints, four lanes
# ----------------------------------------------------------------------

# The derivative has the released block's ports, clocks, budgets and
# crossings, and holds that block as one instance. The released file is
# read as it stands, with its inner objects found under the instance.
source constraints/tundra_elenc_x4_core.sdc

# ----------------------------------------------------------------------
# crossing objects
# ----------------------------------------------------------------------
# each inner query of the released file, and the count it must match
set core_queries {
  {u_regs/u_request_sync.stage1*/D}                                  1
  {u_apb_if/request$*}                                               1
  {u_apb_if/request_address* u_apb_if/request_strobe*
   u_apb_if/request_write$* u_apb_if/request_write_data*}            47
  {u_apb_if/u_acknowledge_sync.stage1*/D}                            1
  {u_regs/acknowledge$*}                                             1
  {u_regs/acknowledge_read_data* u_regs/acknowledge_error*}          33
  {u_apb_if/u_core_running_sync.stage1*/D}                           1
  {u_core_reset_sync.sync_out*}                                      1
}

read_under_core constraints/tundra_elenc_func.sdc $core_queries
