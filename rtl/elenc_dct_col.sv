// ----------------------------------------------------------------------
// elenc_dct_col.sv    forward 8-point DCT column pass
// ----------------------------------------------------------------------

module elenc_dct_col
  import elenc_pkg::*;
#(
  parameter  int LANES   = 4,
  localparam int BEATS   = 64 / LANES,
  localparam int INDEX_W = $clog2(BEATS)
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                in_valid,
  input  logic [INDEX_W-1:0]  in_index,
  input  logic [8*16-1:0]     in_data,
  output logic                out_valid,
  output logic [INDEX_W-1:0]  out_index,
  output logic [LANES*16-1:0] out_data
);

  if (LANES == 4) begin : g_four

    logic signed [14:0] sample [8];
    logic signed [15:0] even   [4];
    logic signed [15:0] odd    [4];
    logic signed [16:0] even_sum [2];

    logic               phase;
    logic signed [17:0] dc_term;
    logic signed [16:0] rotate_a;
    logic signed [16:0] rotate_b;
    logic signed [15:0] odd_pick [2][4];

    logic signed [17:0] pick_dc;
    logic signed [16:0] pick_rotate_a;
    logic signed [16:0] pick_rotate_b;
    logic signed [15:0] pick_odd [2][4];
    carry_save_t        odd_product [2];
    carry_save_t        rotate_product;
    carry_save_t        dc_product;

    logic [28:0]        dc_sum;
    logic [28:0]        dc_carry;
    logic [28:0]        rotate_sum;
    logic [28:0]        rotate_carry;
    logic [28:0]        odd_sum   [2];
    logic [28:0]        odd_carry [2];
    logic [28:0]        total     [4];

    logic [1:0]         stage_valid;
    logic [INDEX_W-1:0] stage_index [2];

    // ==================================================================
    // Butterflies and phase selection
    // ==================================================================

    // Row pass results stay within 15 bits, so the sign bit of each input
    // word carries no information and is dropped. Phase 0 forms v = 0..3
    // and phase 1 v = 4..7. Each odd lane keeps its four constants and
    // takes the inputs in a phase order. The selection sits ahead of the
    // first register, so the product stage is free of the phase fanout.
    assign phase = in_index[0];

    always_comb begin
      for (int y = 0; y < 8; y++) begin
        sample[y] = in_data[16*y +: 15];
      end

      for (int y = 0; y < 4; y++) begin
        even[y] = 16'(sample[y]) + 16'(sample[7-y]);
        odd[y]  = 16'(sample[y]) - 16'(sample[7-y]);
      end

      even_sum[0] = 17'(even[0]) + 17'(even[3]);
      even_sum[1] = 17'(even[1]) + 17'(even[2]);

      dc_term = phase ? 18'(even_sum[0]) - 18'(even_sum[1])
                      : 18'(even_sum[0]) + 18'(even_sum[1]);

      rotate_a = phase ? 17'(even[2]) - 17'(even[1]) : 17'(even[0]) - 17'(even[3]);
      rotate_b = phase ? 17'(even[0]) - 17'(even[3]) : 17'(even[1]) - 17'(even[2]);

      // v = 1 and v = 5
      odd_pick[0][0] = phase ? ~odd[1] : odd[0];
      odd_pick[0][1] = phase ?  odd[3] : odd[1];
      odd_pick[0][2] = phase ?  odd[0] : odd[2];
      odd_pick[0][3] = phase ?  odd[2] : odd[3];

      // v = 3 and v = 7
      odd_pick[1][0] = phase ? ~odd[3] : ~odd[2];
      odd_pick[1][1] = phase ?  odd[2] :  odd[0];
      odd_pick[1][2] = phase ? ~odd[1] : ~odd[3];
      odd_pick[1][3] = phase ?  odd[0] : ~odd[1];
    end

    always_ff @(posedge clk) begin
      pick_dc       <= dc_term;
      pick_rotate_a <= rotate_a;
      pick_rotate_b <= rotate_b;
      pick_odd      <= odd_pick;
    end

    // ==================================================================
    // Products
    // ==================================================================

    // A negated input is taken as its complement, and the missing
    // constant enters the carry-save sum as an extra term together with
    // the rounding.
    always_comb begin
      dc_product     = carry_save_product({32'(pick_dc), 32'd2048, 32'd0, 32'd0, 32'd0}, 18,
                                          {16'(COS_4), 16'd1, 16'd0, 16'd0, 16'd0});
      rotate_product = carry_save_product({32'(pick_rotate_a), 32'(pick_rotate_b),
                                            32'd2048, 32'd0, 32'd0}, 17,
                                          {16'(COS_2), 16'(COS_6), 16'd1, 16'd0, 16'd0});

      odd_product[0] = carry_save_product({32'(pick_odd[0][0]), 32'(pick_odd[0][1]),
                                            32'(pick_odd[0][2]), 32'(pick_odd[0][3]),
                                            stage_index[0][0] ? 32'(2048 + COS_1) : 32'd2048}, 16,
                                          {16'(COS_1), 16'(COS_3), 16'(COS_5), 16'(COS_7), 16'd1});
      odd_product[1] = carry_save_product({32'(pick_odd[1][0]), 32'(pick_odd[1][1]),
                                            32'(pick_odd[1][2]), 32'(pick_odd[1][3]),
                                            stage_index[0][0] ? 32'(2048 + COS_1 + COS_5)
                                                              : 32'(2048 + COS_1 + COS_5 + COS_7)},
                                          16,
                                          {16'(COS_1), 16'(COS_3), 16'(COS_5), 16'(COS_7), 16'd1});
    end

    always_ff @(posedge clk) begin
      dc_sum       <= dc_product.sum[28:0];
      dc_carry     <= dc_product.carry[28:0];
      rotate_sum   <= rotate_product.sum[28:0];
      rotate_carry <= rotate_product.carry[28:0];
      for (int lane = 0; lane < 2; lane++) begin
        odd_sum[lane]   <= odd_product[lane].sum[28:0];
        odd_carry[lane] <= odd_product[lane].carry[28:0];
      end
    end

    // ==================================================================
    // Sums and rounding
    // ==================================================================

    // Inputs within the row pass limit keep every result within 32,761,
    // so the result needs no saturation.
    always_comb begin
      total[0] = dc_sum + dc_carry;
      total[1] = odd_sum[0] + odd_carry[0];
      total[2] = rotate_sum + rotate_carry;
      total[3] = odd_sum[1] + odd_carry[1];
    end

    always_ff @(posedge clk) begin
      for (int k = 0; k < 4; k++) begin
        out_data[16*k +: 16] <= total[k][27:12];
      end
    end

    // ==================================================================
    // Beat tracking
    // ==================================================================

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid <= 2'd0;
        out_valid   <= 1'b0;
      end else begin
        stage_valid <= {stage_valid[0], in_valid};
        out_valid   <= stage_valid[1];
      end
    end

    always_ff @(posedge clk) begin
      stage_index[0] <= in_index;
      stage_index[1] <= stage_index[0];
      out_index      <= stage_index[1];
    end

  end else begin : g_two

    localparam int LINE_BEATS = 8 / LANES;

    logic signed [14:0] sample [8];
    logic signed [15:0] even   [4];
    logic signed [15:0] odd    [4];
    logic signed [16:0] even_sum [2];

    logic [1:0]         phase;
    logic signed [17:0] dc_term;
    logic signed [16:0] rotate_a;
    logic signed [16:0] rotate_b;
    logic signed [15:0] odd_pick [4];

    logic signed [17:0] pick_dc;
    logic signed [16:0] pick_rotate_a;
    logic signed [16:0] pick_rotate_b;
    logic signed [15:0] pick_odd [4];
    logic               rotate_phase;
    logic [31:0]        odd_offset;
    carry_save_t        even_product;
    carry_save_t        odd_product;

    logic [28:0]        even_sum_row;
    logic [28:0]        even_carry_row;
    logic [28:0]        odd_sum;
    logic [28:0]        odd_carry;
    logic [28:0]        total [2];

    logic [1:0]         stage_valid;
    logic [INDEX_W-1:0] stage_index [2];

    // C4 dc, or C2 a + C6 b, plus the rounding, on one set of rows. The
    // two sums share their rows, so a row takes the dc term in one phase
    // and a rotation term in the other.
    function automatic carry_save_t even_total(logic [17:0] dc,
                                               logic [17:0] first_rotation,
                                               logic [17:0] second_rotation,
                                               logic        rotation);
      logic [MAX_ROWS-1:0][31:0] dc_row;
      logic [MAX_ROWS-1:0][31:0] rotate_row;
      logic [MAX_ROWS-1:0][31:0] row;
      logic [17:0]               term_row;
      logic [31:0]               dc_offset;
      logic [31:0]               rotate_offset;
      int                        digit;
      int                        dc_count;
      int                        rotate_count;
      int                        count;
      dc_row        = '0;
      rotate_row    = '0;
      dc_offset     = 32'd2048;
      rotate_offset = 32'd2048;
      dc_count      = 0;
      rotate_count  = 0;

      for (int position = 0; position < 14; position++) begin
        digit = csd_digit(COS_4, position);
        if (digit != 0) begin
          term_row         = digit < 0 ? ~dc : dc;
          term_row[17]     = !term_row[17];
          dc_row[dc_count] = 32'(term_row) << position;
          dc_count         = dc_count + 1;
          dc_offset        = dc_offset - (32'd1 << (17 + position))
                             + (digit < 0 ? 32'd1 << position : 32'd0);
        end
      end

      for (int term = 0; term < 2; term++) begin
        for (int position = 0; position < 14; position++) begin
          digit = csd_digit(term == 0 ? COS_2 : COS_6, position);
          if (digit != 0) begin
            term_row                 = term == 0 ? first_rotation : second_rotation;
            term_row                 = digit < 0 ? ~term_row : term_row;
            term_row[17]             = !term_row[17];
            rotate_row[rotate_count] = 32'(term_row) << position;
            rotate_count             = rotate_count + 1;
            rotate_offset            = rotate_offset - (32'd1 << (17 + position))
                                       + (digit < 0 ? 32'd1 << position : 32'd0);
          end
        end
      end

      count = dc_count > rotate_count ? dc_count : rotate_count;
      for (int r = 0; r < MAX_ROWS; r++) begin
        row[r] = rotation ? rotate_row[r] : dc_row[r];
      end
      row[count] = rotation ? rotate_offset : dc_offset;
      return carry_save_reduce(row, count + 1);
    endfunction

    // ==================================================================
    // Butterflies and phase selection
    // ==================================================================

    // Phase p forms v = 2p in lane 0 and v = 2p + 1 in lane 1. The even
    // lane takes the DC term in phases 0 and 2 and the rotation in
    // phases 1 and 3. The odd lane keeps its four constants and takes
    // the inputs in a phase order, as at four lanes.
    assign phase = 2'(in_index % INDEX_W'(LINE_BEATS));

    always_comb begin
      for (int y = 0; y < 8; y++) begin
        sample[y] = in_data[16*y +: 15];
      end

      for (int y = 0; y < 4; y++) begin
        even[y] = 16'(sample[y]) + 16'(sample[7-y]);
        odd[y]  = 16'(sample[y]) - 16'(sample[7-y]);
      end

      even_sum[0] = 17'(even[0]) + 17'(even[3]);
      even_sum[1] = 17'(even[1]) + 17'(even[2]);

      dc_term = phase[1] ? 18'(even_sum[0]) - 18'(even_sum[1])
                         : 18'(even_sum[0]) + 18'(even_sum[1]);

      rotate_a = phase[1] ? 17'(even[2]) - 17'(even[1]) : 17'(even[0]) - 17'(even[3]);
      rotate_b = phase[1] ? 17'(even[0]) - 17'(even[3]) : 17'(even[1]) - 17'(even[2]);

      case (phase)
        2'd0: begin
          odd_pick[0] = odd[0];
          odd_pick[1] = odd[1];
          odd_pick[2] = odd[2];
          odd_pick[3] = odd[3];
        end
        2'd1: begin
          odd_pick[0] = ~odd[2];
          odd_pick[1] =  odd[0];
          odd_pick[2] = ~odd[3];
          odd_pick[3] = ~odd[1];
        end
        2'd2: begin
          odd_pick[0] = ~odd[1];
          odd_pick[1] =  odd[3];
          odd_pick[2] =  odd[0];
          odd_pick[3] =  odd[2];
        end
        default: begin
          odd_pick[0] = ~odd[3];
          odd_pick[1] =  odd[2];
          odd_pick[2] = ~odd[1];
          odd_pick[3] =  odd[0];
        end
      endcase
    end

    always_ff @(posedge clk) begin
      pick_dc       <= dc_term;
      pick_rotate_a <= rotate_a;
      pick_rotate_b <= rotate_b;
      pick_odd      <= odd_pick;
    end

    // ==================================================================
    // Products
    // ==================================================================

    // A negated odd input is taken as its complement, and the missing
    // constant enters the carry-save sum together with the rounding.
    assign rotate_phase = stage_index[0][0];

    always_comb begin
      case (stage_index[0][1:0])
        2'd0:    odd_offset = 32'd2048;
        2'd1:    odd_offset = 32'(2048 + COS_1 + COS_5 + COS_7);
        2'd2:    odd_offset = 32'(2048 + COS_1);
        default: odd_offset = 32'(2048 + COS_1 + COS_5);
      endcase

      even_product = even_total(pick_dc, 18'(pick_rotate_a), 18'(pick_rotate_b), rotate_phase);

      odd_product = carry_save_product({32'(pick_odd[0]), 32'(pick_odd[1]),
                                         32'(pick_odd[2]), 32'(pick_odd[3]), odd_offset}, 16,
                                       {16'(COS_1), 16'(COS_3), 16'(COS_5), 16'(COS_7), 16'd1});
    end

    always_ff @(posedge clk) begin
      even_sum_row   <= even_product.sum[28:0];
      even_carry_row <= even_product.carry[28:0];
      odd_sum        <= odd_product.sum[28:0];
      odd_carry      <= odd_product.carry[28:0];
    end

    // ==================================================================
    // Sums and rounding
    // ==================================================================

    always_comb begin
      total[0] = even_sum_row + even_carry_row;
      total[1] = odd_sum + odd_carry;
    end

    always_ff @(posedge clk) begin
      for (int k = 0; k < 2; k++) begin
        out_data[16*k +: 16] <= total[k][27:12];
      end
    end

    // ==================================================================
    // Beat tracking
    // ==================================================================

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid <= 2'd0;
        out_valid   <= 1'b0;
      end else begin
        stage_valid <= {stage_valid[0], in_valid};
        out_valid   <= stage_valid[1];
      end
    end

    always_ff @(posedge clk) begin
      stage_index[0] <= in_index;
      stage_index[1] <= stage_index[0];
      out_index      <= stage_index[1];
    end

  end

  // ====================================================================
  // Checks
  // ====================================================================

  // inputs within the row pass limit
  for (genvar y = 0; y < 8; y++) begin : g_limit
    row_pass_limit : assert property (@(posedge clk) disable iff (!rst_n)
      in_valid |-> 16'(in_data[16*y +: 16] + 16'(ROW_PASS_LIMIT)) <= 16'(2 * ROW_PASS_LIMIT));
  end

endmodule
