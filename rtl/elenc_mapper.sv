// ----------------------------------------------------------------------
// elenc_mapper.sv    piecewise linear prediction and residual
// ----------------------------------------------------------------------

module elenc_mapper
  import elenc_pkg::*;
#(
  parameter  int LANES   = 4,
  localparam int INDEX_W = index_width(LANES)
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                in_valid,
  input  logic [INDEX_W-1:0]  in_index,
  input  logic [LANES*12-1:0] in_src,
  input  logic [LANES*10-1:0] in_base,
  input  logic [255:0]        curve,
  output logic                pred_valid,
  output logic [INDEX_W-1:0]  pred_index,
  output logic [LANES*12-1:0] pred_data,
  output logic                res_valid,
  output logic [INDEX_W-1:0]  res_index,
  output logic [LANES*13-1:0] res_data
);

  logic               first_beat;
  logic [255:0]       tile_curve;
  logic [9:0]         pivot [8];

  logic [2:0]         piece       [LANES];
  logic [9:0]         select_base [LANES];
  logic [11:0]        select_src  [LANES];

  logic [31:0]        piece_word [LANES];
  logic signed [10:0] distance   [LANES];
  logic [11:0]        offset     [LANES];
  logic signed [9:0]  slope      [LANES];
  logic [11:0]        distance_src [LANES];

  carry_save_t        product       [LANES];
  logic [21:0]        product_sum   [LANES];
  logic [21:0]        product_carry [LANES];
  logic [11:0]        product_src   [LANES];

  logic [21:0]        total      [LANES];
  logic signed [15:0] prediction [LANES];
  logic [11:0]        raw_src    [LANES];
  logic [11:0]        clipped    [LANES];

  logic [3:0]         stage_valid;
  logic [INDEX_W-1:0] stage_index [4];

  // ====================================================================
  // Piece selection
  // ====================================================================

  // The curve is valid in the cycle of beat 0 only. That beat compares
  // against the input and every later beat against the held copy.
  assign first_beat = in_valid && in_index == '0;

  always_ff @(posedge clk) begin
    if (first_beat) begin
      tile_curve <= curve;
    end
  end

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      pivot[p] = first_beat ? curve[32*p +: 10] : tile_curve[32*p +: 10];
    end
  end

  // highest piece from 1 up whose pivot is not above the sample
  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      piece[k] <= 3'd0;
      for (int p = 1; p < 8; p++) begin
        if (in_base[10*k +: 10] >= pivot[p]) begin
          piece[k] <= 3'(p);
        end
      end
      select_base[k] <= in_base[10*k +: 10];
      select_src[k]  <= in_src[12*k +: 12];
    end
  end

  // ====================================================================
  // Piece fields and distance
  // ====================================================================

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      piece_word[k] = tile_curve[32*piece[k] +: 32];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      distance[k]     <= 11'(select_base[k]) - 11'(piece_word[k][9:0]);
      offset[k]       <= piece_word[k][21:10];
      slope[k]        <= piece_word[k][31:22];
      distance_src[k] <= select_src[k];
    end
  end

  // ====================================================================
  // Products
  // ====================================================================

  // S * d + 64 O + 32 as a carry-save pair
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      product[k] = carry_save_multiply(32'(distance[k]), 11, 18'(slope[k]), 5,
                                       32'({offset[k], 6'd32}));
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      product_sum[k]   <= product[k].sum[21:0];
      product_carry[k] <= product[k].carry[21:0];
      product_src[k]   <= distance_src[k];
    end
  end

  // ====================================================================
  // Prediction and residual
  // ====================================================================

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      total[k] = product_sum[k] + product_carry[k];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      prediction[k] <= total[k][21:6];
      raw_src[k]    <= product_src[k];
    end
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      if (prediction[k] < 16'sd0) begin
        clipped[k] = 12'd0;
      end else if (prediction[k] > 16'sd4095) begin
        clipped[k] = 12'd4095;
      end else begin
        clipped[k] = prediction[k][11:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      pred_data[12*k +: 12] <= clipped[k];
      res_data[13*k +: 13]  <= 13'(raw_src[k]) - 13'(clipped[k]);
    end
  end

  // ====================================================================
  // Beat tracking
  // ====================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 4'd0;
      pred_valid  <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[2:0], in_valid};
      pred_valid  <= stage_valid[3];
    end
  end

  always_ff @(posedge clk) begin
    stage_index[0] <= in_index;
    stage_index[1] <= stage_index[0];
    stage_index[2] <= stage_index[1];
    stage_index[3] <= stage_index[2];
    pred_index     <= stage_index[3];
  end

  assign res_valid = pred_valid;
  assign res_index = pred_index;

endmodule
