// ----------------------------------------------------------------------
// elenc_dequant.sv    inverse quantizer
// ----------------------------------------------------------------------

module elenc_dequant
  import elenc_pkg::*;
#(
  parameter  int LANES   = 4,
  localparam int INDEX_W = index_width(LANES)
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                in_valid,
  input  logic [INDEX_W-1:0]  in_index,
  input  logic [LANES*16-1:0] in_data,
  input  logic [5:0]          in_qp,
  output logic                out_valid,
  output logic [INDEX_W-1:0]  out_index,
  output logic [LANES*16-1:0] out_data
);

  logic [14:0]        scale;
  carry_save_t        product       [LANES];
  logic [31:0]        product_sum   [LANES];
  logic [31:0]        product_carry [LANES];
  logic signed [31:0] total         [LANES];
  logic signed [25:0] rounded       [LANES];

  logic               stage_valid;
  logic [INDEX_W-1:0] stage_index;

  // ====================================================================
  // Products
  // ====================================================================

  // in_qp holds the tile's QP from beat 0 on, so the scale is looked up
  // in the product stage itself
  assign scale = dequant_scale(in_qp);

  // L * Q + 32 as a carry-save pair
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      product[k] = carry_save_multiply(32'(signed'(in_data[16*k +: 16])), 16, {3'b000, scale}, 8,
                                       32'd32);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      product_sum[k]   <= product[k].sum;
      product_carry[k] <= product[k].carry;
    end
  end

  // ====================================================================
  // Rounding and saturation
  // ====================================================================

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      total[k]   = product_sum[k] + product_carry[k];
      rounded[k] = total[k][31:6];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (rounded[k] > 26'sd32767) begin
        out_data[16*k +: 16] <= 16'h7fff;
      end else if (rounded[k] < -26'sd32768) begin
        out_data[16*k +: 16] <= 16'h8000;
      end else begin
        out_data[16*k +: 16] <= rounded[k][15:0];
      end
    end
  end

  // ====================================================================
  // Beat tracking
  // ====================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      out_valid   <= 1'b0;
    end else begin
      stage_valid <= in_valid;
      out_valid   <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_index <= in_index;
    out_index   <= stage_index;
  end

  // ====================================================================
  // Checks
  // ====================================================================

  qp_in_table : assert property (@(posedge clk) disable iff (!rst_n)
    in_valid |-> in_qp < 6'(QP_COUNT));

endmodule
