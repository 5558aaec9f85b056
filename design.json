{
  "top": "tundra_elenc",
  "files": [
    "rtl/elenc_pkg.sv",
    "rtl/elenc_sync.sv",
    "rtl/elenc_clock_gate.sv",
    "rtl/elenc_regfile.sv",
    "rtl/elenc_sram.sv",
    "rtl/elenc_apb_if.sv",
    "rtl/elenc_regs.sv",
    "rtl/elenc_in_buffer.sv",
    "rtl/elenc_curve_store.sv",
    "rtl/elenc_mapper.sv",
    "rtl/elenc_dct_row.sv",
    "rtl/elenc_transpose.sv",
    "rtl/elenc_dct_col.sv",
    "rtl/elenc_quant.sv",
    "rtl/elenc_zigzag.sv",
    "rtl/elenc_level_store.sv",
    "rtl/elenc_dequant.sv",
    "rtl/elenc_idct_col.sv",
    "rtl/elenc_idct_row.sv",
    "rtl/elenc_recon.sv",
    "rtl/elenc_rate_ctrl.sv",
    "rtl/elenc_tile_ctrl.sv",
    "rtl/tundra_elenc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "presetn", "active": "low", "sync": true}],
  "bench": {
    "top": "tundra_elenc_tb",
    "files": ["tb/tundra_elenc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=stalls +seed=11", "+test=backpressure +seed=12",
                 "+test=core_reset +seed=13", "+test=apb_reset +seed=14", "+test=apb_regs +seed=15",
                 "+test=frames +seed=16", "+test=ratectl +seed=17", "+test=extremes +seed=18",
                 "+test=apb_core_reset +seed=19"]
  },
  "spec": "doc/spec.rst",
  "model": "model/elenc_model.py",
  "macros": ["fakeregfile_128x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/tundra_elenc_func.sdc"]},
  "goal": {"figure": "bench_cycles_per_tile", "claimed": 32},
  "lineage": {"kind": "own", "documents": []}
}
