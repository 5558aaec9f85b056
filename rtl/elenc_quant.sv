// ----------------------------------------------------------------------
// elenc_quant.sv    dead-zone quantizer and tile statistics
// ----------------------------------------------------------------------

module elenc_quant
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
  input  logic [5:0]          qp,
  input  logic [7:0]          dead_zone,
  output logic                out_valid,
  output logic [INDEX_W-1:0]  out_index,
  output logic [LANES*16-1:0] out_data,
  output logic [5:0]          out_qp,
  output logic                stat_valid,
  output logic [6:0]          stat_nz,
  output logic [20:0]         stat_msum,
  output logic [15:0]         stat_est
);

  // per beat sums of up to LANES levels of at most 32,768
  localparam int COUNT_W = $clog2(LANES + 1);
  localparam int SUM_W   = $clog2(LANES) + 16;

  logic               tile_start;
  logic [15:0]        tile_reciprocal;
  logic [7:0]         tile_dead_zone;
  logic [5:0]         tile_qp;

  logic [14:0]        magnitude [LANES];
  logic [LANES-1:0]   sign;
  carry_save_t        product       [LANES];
  logic [31:0]        product_sum   [LANES];
  logic [31:0]        product_carry [LANES];
  logic [LANES-1:0]   product_sign;
  logic [31:0]        level_total   [LANES];

  logic [1:0]         stage_valid;
  logic [INDEX_W-1:0] stage_index [2];

  logic signed [15:0] level [LANES];
  logic [COUNT_W-1:0] beat_nonzero;
  logic [SUM_W-1:0]   beat_magnitude;
  logic               beat_valid;
  logic [INDEX_W-1:0] beat_index;
  logic [COUNT_W-1:0] beat_nonzero_count;
  logic [SUM_W-1:0]   beat_magnitude_sum;
  logic [6:0]         nonzero_count;
  logic [20:0]        magnitude_sum;
  logic [21:0]        estimate;

  // ====================================================================
  // Tile settings and magnitudes
  // ====================================================================

  // qp and dead_zone are valid in the cycle of beat 0 only
  assign tile_start = in_valid && in_index == '0;

  always_ff @(posedge clk) begin
    if (tile_start) begin
      tile_reciprocal <= reciprocal(qp);
      tile_dead_zone  <= dead_zone;
      tile_qp         <= qp;
    end
  end

  // The column pass never gives -32768, so a magnitude fits 15 bits
  // and the clip to 32,767 of the quantizer can never act.
  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      sign[k]      <= in_data[16*k+15];
      magnitude[k] <= in_data[16*k+15] ? 15'(-in_data[16*k +: 16]) : in_data[16*k +: 15];
    end
  end

  // ====================================================================
  // Products
  // ====================================================================

  // |F| * R + 256 DZ as a carry-save pair
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      product[k] = carry_save_multiply(32'(magnitude[k]), 16, {2'b00, tile_reciprocal}, 9,
                                       32'(tile_dead_zone) << 8);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      product_sum[k]   <= product[k].sum;
      product_carry[k] <= product[k].carry;
      product_sign[k]  <= sign[k];
    end
  end

  // ====================================================================
  // Levels
  // ====================================================================

  // For a negative coefficient the level is -(X >> 16), which equals
  // (65535 - X) >> 16. The complement of both halves of the carry-save
  // pair plus 65537 gives 65535 - X in the same adder as X itself.
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      level_total[k] = (product_sum[k] ^ {32{product_sign[k]}})
                       + (product_carry[k] ^ {32{product_sign[k]}})
                       + (product_sign[k] ? 32'd65537 : 32'd0);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      out_data[16*k +: 16] <= level_total[k][31:16];
    end
  end

  // tile QP from the cycle of beat 0 to the next tile's beat 0
  always_ff @(posedge clk) begin
    if (stage_valid[1] && stage_index[1] == '0) begin
      out_qp <= tile_qp;
    end
  end

  // ====================================================================
  // Tile statistics
  // ====================================================================

  // |L| is taken as the complement of a negative level plus one
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      level[k] = out_data[16*k +: 16];
    end

    beat_nonzero   = '0;
    beat_magnitude = '0;
    for (int k = 0; k < LANES; k++) begin
      beat_nonzero   = beat_nonzero + COUNT_W'(level[k] != 16'sd0);
      beat_magnitude = beat_magnitude + SUM_W'(level[k][14:0] ^ {15{level[k][15]}})
                       + SUM_W'(level[k][15]);
    end
  end

  always_ff @(posedge clk) begin
    beat_index         <= out_index;
    beat_nonzero_count <= beat_nonzero;
    beat_magnitude_sum <= beat_magnitude;
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      if (beat_index == '0) begin
        nonzero_count <= 7'(beat_nonzero_count);
        magnitude_sum <= 21'(beat_magnitude_sum);
        estimate      <= 22'(beat_magnitude_sum) + 22'({beat_nonzero_count, 1'b0});
      end else begin
        nonzero_count <= nonzero_count + 7'(beat_nonzero_count);
        magnitude_sum <= magnitude_sum + 21'(beat_magnitude_sum);
        estimate      <= estimate + 22'(beat_magnitude_sum) + 22'({beat_nonzero_count, 1'b0});
      end
    end
  end

  assign stat_nz   = nonzero_count;
  assign stat_msum = magnitude_sum;
  assign stat_est  = estimate[21:16] != 6'd0 ? 16'hffff : estimate[15:0];

  // ====================================================================
  // Beat tracking
  // ====================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 2'd0;
      out_valid   <= 1'b0;
      beat_valid  <= 1'b0;
      stat_valid  <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[0], in_valid};
      out_valid   <= stage_valid[1];
      beat_valid  <= out_valid;
      stat_valid  <= beat_valid && beat_index == INDEX_W'(tile_beats(LANES) - 1);
    end
  end

  always_ff @(posedge clk) begin
    stage_index[0] <= in_index;
    stage_index[1] <= stage_index[0];
    out_index      <= stage_index[1];
  end

  // ====================================================================
  // Checks
  // ====================================================================

  qp_in_table : assert property (@(posedge clk) disable iff (!rst_n)
    tile_start |-> qp < 6'(QP_COUNT));

  for (genvar k = 0; k < LANES; k++) begin : g_lowest
    no_lowest_coefficient : assert property (@(posedge clk) disable iff (!rst_n)
      in_valid |-> in_data[16*k +: 16] != 16'h8000);
  end

endmodule
