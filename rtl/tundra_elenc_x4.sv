// ----------------------------------------------------------------------
// tundra_elenc_x4.sv    four-lane derivative of tundra_elenc
// ----------------------------------------------------------------------

module tundra_elenc_x4 (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        pclk,
  input  logic        presetn,

  input  logic        src_valid,
  output logic        src_ready,
  input  logic [47:0] src_data,

  input  logic        base_valid,
  output logic        base_ready,
  input  logic [39:0] base_data,
  input  logic        base_frame_start,
  input  logic        base_row_start,
  input  logic [1:0]  base_comp,

  output logic        coef_valid,
  input  logic        coef_ready,
  output logic [63:0] coef_data,
  output logic [5:0]  coef_qp,
  output logic        coef_first,
  output logic        coef_last,
  output logic        coef_frame_start,

  output logic        rec_valid,
  input  logic        rec_ready,
  output logic [47:0] rec_data,
  output logic        rec_first,
  output logic        rec_last,
  output logic        rec_frame_start,

  input  logic        bits_valid,
  output logic        bits_ready,
  input  logic [15:0] bits_count,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  input  logic [2:0]  apb_pprot,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  input  logic        scan_en,
  input  logic        test_mode
);

  tundra_elenc #(
    .LANES (4)
  ) u_core (
    .*
  );

endmodule
