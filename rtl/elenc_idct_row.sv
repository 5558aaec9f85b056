// ----------------------------------------------------------------------
// elenc_idct_row.sv    inverse 8-point DCT row pass
// ----------------------------------------------------------------------

module elenc_idct_row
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

  // An output beat leaves 5 cycles after the input beat of the same
  // index at either lane count.
  if (LANES == 4) begin : g_four

    logic signed [15:0] coefficient [8];
    logic               phase;
    logic signed [15:0] even_pick [2][2];
    logic signed [15:0] odd_pick  [2][4];
    logic               picked_phase;
    logic signed [16:0] picked_outer_sum;
    logic signed [16:0] picked_outer_difference;
    logic signed [15:0] picked_even [2][2];
    logic signed [15:0] picked_odd  [2][4];
    carry_save_t        even_product [2];
    carry_save_t        odd_product  [2];

    logic [29:0]        even_sum   [2];
    logic [29:0]        even_carry [2];
    logic [29:0]        odd_sum    [2];
    logic [29:0]        odd_carry  [2];

    carry_save_t        partial   [4];
    carry_save_t        total     [4];
    logic [12:0]        low_total [4];
    logic [17:0]        high_sum   [4];
    logic [17:0]        high_carry [4];
    logic [3:0]         low_carry;
    logic signed [17:0] rounded [4];
    logic signed [15:0] result  [4];
    logic signed [15:0] held      [4];
    logic signed [15:0] held_late [2];

    logic [3:0]         stage_valid;
    logic [3:0]         stage_index [4];

    // ==================================================================
    // Phase selection and products
    // ==================================================================

    // The line stays at the input for both output beats. Phase 0 forms
    // x = 0, 1, 6, 7 and phase 1 x = 4, 5, 2, 3, from the odd sums of
    // x = 0 and 1 in phase 0 and of x = 3 and 2 in phase 1. Each odd unit
    // keeps its four constants and takes the inputs in a phase order. A
    // negated input is taken as its complement, and the missing constant
    // enters the carry-save sum as an extra term.
    assign phase = in_index[0];

    always_comb begin
      for (int u = 0; u < 8; u++) begin
        coefficient[u] = in_data[16*u +: 16];
      end

      // even rotations, negated in phase 1
      even_pick[0][0] = phase ? ~coefficient[2] :  coefficient[2];
      even_pick[0][1] = phase ? ~coefficient[6] :  coefficient[6];
      even_pick[1][0] = phase ? ~coefficient[2] :  coefficient[2];
      even_pick[1][1] = phase ?  coefficient[6] : ~coefficient[6];

      // x = 0 and x = 3
      odd_pick[0][0] = phase ? ~coefficient[7] : coefficient[1];
      odd_pick[0][1] = phase ?  coefficient[5] : coefficient[3];
      odd_pick[0][2] = phase ? ~coefficient[3] : coefficient[5];
      odd_pick[0][3] = phase ?  coefficient[1] : coefficient[7];

      // x = 1 and x = 2
      odd_pick[1][0] = phase ? ~coefficient[3] : ~coefficient[5];
      odd_pick[1][1] = phase ?  coefficient[7] :  coefficient[1];
      odd_pick[1][2] = phase ?  coefficient[1] : ~coefficient[7];
      odd_pick[1][3] = phase ?  coefficient[5] : ~coefficient[3];
    end

    // The phase reaches every input select, so the selected inputs are
    // registered before the products and the select has a cycle of its
    // own.
    always_ff @(posedge clk) begin
      picked_phase            <= phase;
      picked_outer_sum        <= 17'(coefficient[0]) + 17'(coefficient[4]);
      picked_outer_difference <= 17'(coefficient[0]) - 17'(coefficient[4]);
      picked_even             <= even_pick;
      picked_odd              <= odd_pick;
    end

    always_comb begin
      // The even sums carry the rounding plus one and the odd sums minus
      // one, so that an odd sum is negated by complementing its pair. The
      // last term also restores the constants of complemented inputs.
      even_product[0] = carry_save_product({32'(picked_outer_sum),
                                             32'(picked_even[0][0]), 32'(picked_even[0][1]),
                                             picked_phase ? 32'(2049 + COS_2 + COS_6) : 32'd2049, 32'd0},
                                           17,
                                           {16'(COS_4), 16'(COS_2), 16'(COS_6), 16'd1, 16'd0});
      even_product[1] = carry_save_product({32'(picked_outer_difference),
                                             32'(picked_even[1][0]), 32'(picked_even[1][1]),
                                             picked_phase ? 32'(2049 + COS_6) : 32'(2049 + COS_2), 32'd0},
                                           17,
                                           {16'(COS_4), 16'(COS_6), 16'(COS_2), 16'd1, 16'd0});
      odd_product[0]  = carry_save_product({32'(picked_odd[0][0]), 32'(picked_odd[0][1]),
                                             32'(picked_odd[0][2]), 32'(picked_odd[0][3]),
                                             picked_phase ? 32'(COS_1 + COS_5 - 1) : 32'hffffffff}, 16,
                                           {16'(COS_1), 16'(COS_3), 16'(COS_5), 16'(COS_7), 16'd1});
      odd_product[1]  = carry_save_product({32'(picked_odd[1][0]), 32'(picked_odd[1][1]),
                                             32'(picked_odd[1][2]), 32'(picked_odd[1][3]),
                                             picked_phase ? 32'(COS_1 - 1)
                                                   : 32'(COS_1 + COS_5 + COS_7 - 1)},
                                           16,
                                           {16'(COS_1), 16'(COS_3), 16'(COS_5), 16'(COS_7), 16'd1});
    end

    always_ff @(posedge clk) begin
      for (int unit = 0; unit < 2; unit++) begin
        even_sum[unit]   <= even_product[unit].sum[29:0];
        even_carry[unit] <= even_product[unit].carry[29:0];
        odd_sum[unit]    <= odd_product[unit].sum[29:0];
        odd_carry[unit]  <= odd_product[unit].carry[29:0];
      end
    end

    // ==================================================================
    // Sums, rounding and saturation
    // ==================================================================

    // Lane sums 0 and 1 hold E + O of units 0 and 1, lane sums 2 and 3
    // hold E - O, so the odd sums need no phase select before the adder.
    // The addition is split over two stages: the first compresses the
    // four terms and resolves the carry out of the twelve bits that the
    // rounding drops, the second adds the upper bits.
    always_comb begin
      partial[0] = carry_save_compress(32'(odd_sum[0]), 32'(odd_carry[0]), 32'(even_sum[0]));
      partial[1] = carry_save_compress(32'(odd_sum[1]), 32'(odd_carry[1]), 32'(even_sum[1]));
      partial[2] = carry_save_compress(32'(~odd_sum[0]), 32'(~odd_carry[0]), 32'(even_sum[0]));
      partial[3] = carry_save_compress(32'(~odd_sum[1]), 32'(~odd_carry[1]), 32'(even_sum[1]));

      total[0] = carry_save_compress(partial[0].sum, partial[0].carry, 32'(even_carry[0]));
      total[1] = carry_save_compress(partial[1].sum, partial[1].carry, 32'(even_carry[1]));
      total[2] = carry_save_compress(partial[2].sum, partial[2].carry, 32'(even_carry[0]));
      total[3] = carry_save_compress(partial[3].sum, partial[3].carry, 32'(even_carry[1]));

      for (int k = 0; k < 4; k++) begin
        low_total[k] = {1'b0, total[k].sum[11:0]} + {1'b0, total[k].carry[11:0]};
      end
    end

    always_ff @(posedge clk) begin
      for (int k = 0; k < 4; k++) begin
        high_sum[k]   <= total[k].sum[29:12];
        high_carry[k] <= total[k].carry[29:12];
        low_carry[k]  <= low_total[k][12];
      end
    end

    always_comb begin
      for (int k = 0; k < 4; k++) begin
        rounded[k] = high_sum[k] + high_carry[k] + 18'(low_carry[k]);
        if (rounded[k] > 18'sd32767) begin
          result[k] = 16'sh7fff;
        end else if (rounded[k] < -18'sd32768) begin
          result[k] = 16'sh8000;
        end else begin
          result[k] = rounded[k][15:0];
        end
      end
    end

    // ==================================================================
    // Output order
    // ==================================================================

    // Phase 0 gives x = 0, 1 as sums and x = 7, 6 as differences, phase 1
    // gives x = 3, 2 as sums and x = 4, 5 as differences. Lanes 0 and 1
    // leave one cycle after saturation. Lanes 2 and 3 leave at once in
    // beat 2y and two cycles late in beat 2y + 1.
    always_ff @(posedge clk) begin
      held[0] <= stage_index[2][0] ? result[2] : result[0];
      held[1] <= stage_index[2][0] ? result[3] : result[1];
      held[2] <= result[3];
      held[3] <= result[2];

      held_late[0] <= held[2];
      held_late[1] <= held[3];

      out_data[15:0]  <= held[0];
      out_data[31:16] <= held[1];
      if (stage_index[3][0]) begin
        out_data[47:32] <= held_late[0];
        out_data[63:48] <= held_late[1];
      end else begin
        out_data[47:32] <= result[1];
        out_data[63:48] <= result[0];
      end
    end

    // ==================================================================
    // Beat tracking
    // ==================================================================

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid <= 4'd0;
        out_valid   <= 1'b0;
      end else begin
        stage_valid <= {stage_valid[2:0], in_valid};
        out_valid   <= stage_valid[3];
      end
    end

    always_ff @(posedge clk) begin
      stage_index[0] <= in_index;
      stage_index[1] <= stage_index[0];
      stage_index[2] <= stage_index[1];
      stage_index[3] <= stage_index[2];
      out_index      <= stage_index[3];
    end

  end else begin : g_two

    localparam int LINE_BEATS = 8 / LANES;

    logic signed [15:0] coefficient [8];
    logic [1:0]         phase;
    logic signed [31:0] dc_pick;
    logic signed [15:0] even_pick [2];
    logic signed [15:0] odd_pick  [4];
    logic [31:0]        even_offset;
    logic [31:0]        odd_offset;
    carry_save_t        even_product;
    carry_save_t        odd_product;

    logic [29:0]        even_sum;
    logic [29:0]        even_carry;
    logic [29:0]        odd_sum;
    logic [29:0]        odd_carry;

    carry_save_t        partial   [2];
    carry_save_t        total     [2];
    logic [12:0]        low_total [2];
    logic [17:0]        high_sum   [2];
    logic [17:0]        high_carry [2];
    logic [1:0]         low_carry;
    logic signed [17:0] rounded [2];
    logic signed [15:0] result  [2];
    logic signed [15:0] sum_late        [2];
    logic signed [15:0] difference_late [5];

    logic [3:0]         stage_valid;
    logic [INDEX_W-1:0] stage_index [4];

    // ==================================================================
    // Phase selection and products
    // ==================================================================

    // The line stays at the input for its four beats, and phase p forms
    // the even and odd sums of x = p. The lane sums give x = p as E + O
    // and x = 7 - p as E - O. The inputs are picked as at four lanes.
    assign phase = 2'(in_index % INDEX_W'(LINE_BEATS));

    always_comb begin
      for (int u = 0; u < 8; u++) begin
        coefficient[u] = in_data[16*u +: 16];
      end

      dc_pick = phase[0] ^ phase[1] ? 32'(coefficient[0]) - 32'(coefficient[4])
                                    : 32'(coefficient[0]) + 32'(coefficient[4]);

      case (phase)
        2'd0: begin
          even_pick[0] = coefficient[2];
          even_pick[1] = coefficient[6];
          even_offset  = 32'd2049;
          odd_pick[0]  = coefficient[1];
          odd_pick[1]  = coefficient[3];
          odd_pick[2]  = coefficient[5];
          odd_pick[3]  = coefficient[7];
          odd_offset   = 32'hffffffff;
        end
        2'd1: begin
          even_pick[0] = ~coefficient[6];
          even_pick[1] =  coefficient[2];
          even_offset  = 32'(2049 + COS_2);
          odd_pick[0]  = ~coefficient[5];
          odd_pick[1]  =  coefficient[1];
          odd_pick[2]  = ~coefficient[7];
          odd_pick[3]  = ~coefficient[3];
          odd_offset   = 32'(COS_1 + COS_5 + COS_7 - 1);
        end
        2'd2: begin
          even_pick[0] =  coefficient[6];
          even_pick[1] = ~coefficient[2];
          even_offset  = 32'(2049 + COS_6);
          odd_pick[0]  = ~coefficient[3];
          odd_pick[1]  =  coefficient[7];
          odd_pick[2]  =  coefficient[1];
          odd_pick[3]  =  coefficient[5];
          odd_offset   = 32'(COS_1 - 1);
        end
        default: begin
          even_pick[0] = ~coefficient[2];
          even_pick[1] = ~coefficient[6];
          even_offset  = 32'(2049 + COS_2 + COS_6);
          odd_pick[0]  = ~coefficient[7];
          odd_pick[1]  =  coefficient[5];
          odd_pick[2]  = ~coefficient[3];
          odd_pick[3]  =  coefficient[1];
          odd_offset   = 32'(COS_1 + COS_5 - 1);
        end
      endcase

      even_product = carry_save_product({dc_pick, 32'(even_pick[0]), 32'(even_pick[1]),
                                          even_offset, 32'd0}, 17,
                                        {16'(COS_4), 16'(COS_2), 16'(COS_6), 16'd1, 16'd0});
      odd_product  = carry_save_product({32'(odd_pick[0]), 32'(odd_pick[1]),
                                          32'(odd_pick[2]), 32'(odd_pick[3]), odd_offset}, 16,
                                        {16'(COS_1), 16'(COS_3), 16'(COS_5), 16'(COS_7), 16'd1});
    end

    always_ff @(posedge clk) begin
      even_sum   <= even_product.sum[29:0];
      even_carry <= even_product.carry[29:0];
      odd_sum    <= odd_product.sum[29:0];
      odd_carry  <= odd_product.carry[29:0];
    end

    // ==================================================================
    // Sums, rounding and saturation
    // ==================================================================

    always_comb begin
      partial[0] = carry_save_compress(32'(odd_sum), 32'(odd_carry), 32'(even_sum));
      partial[1] = carry_save_compress(32'(~odd_sum), 32'(~odd_carry), 32'(even_sum));

      for (int k = 0; k < 2; k++) begin
        total[k]     = carry_save_compress(partial[k].sum, partial[k].carry, 32'(even_carry));
        low_total[k] = {1'b0, total[k].sum[11:0]} + {1'b0, total[k].carry[11:0]};
      end
    end

    always_ff @(posedge clk) begin
      for (int k = 0; k < 2; k++) begin
        high_sum[k]   <= total[k].sum[29:12];
        high_carry[k] <= total[k].carry[29:12];
        low_carry[k]  <= low_total[k][12];
      end
    end

    always_comb begin
      for (int k = 0; k < 2; k++) begin
        rounded[k] = high_sum[k] + high_carry[k] + 18'(low_carry[k]);
        if (rounded[k] > 18'sd32767) begin
          result[k] = 16'sh7fff;
        end else if (rounded[k] < -18'sd32768) begin
          result[k] = 16'sh8000;
        end else begin
          result[k] = rounded[k][15:0];
        end
      end
    end

    // ==================================================================
    // Output order
    // ==================================================================

    // Phase p gives x = p in lane 0 and x = 7 - p in lane 1 of the
    // result, so x = 3 of beat 1 comes last and sets the latency of 5.
    // The other values wait in two delay lines.
    always_ff @(posedge clk) begin
      sum_late[0]        <= result[0];
      sum_late[1]        <= sum_late[0];
      difference_late[0] <= result[1];
      for (int d = 1; d < 5; d++) begin
        difference_late[d] <= difference_late[d-1];
      end

      case (stage_index[3][1:0])
        2'd0: begin
          out_data[15:0]  <= sum_late[1];
          out_data[31:16] <= sum_late[0];
        end
        2'd1: begin
          out_data[15:0]  <= sum_late[0];
          out_data[31:16] <= result[0];
        end
        2'd2: begin
          out_data[15:0]  <= difference_late[0];
          out_data[31:16] <= difference_late[1];
        end
        default: begin
          out_data[15:0]  <= difference_late[3];
          out_data[31:16] <= difference_late[4];
        end
      endcase
    end

    // ==================================================================
    // Beat tracking
    // ==================================================================

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid <= 4'd0;
        out_valid   <= 1'b0;
      end else begin
        stage_valid <= {stage_valid[2:0], in_valid};
        out_valid   <= stage_valid[3];
      end
    end

    always_ff @(posedge clk) begin
      stage_index[0] <= in_index;
      for (int s = 1; s < 4; s++) begin
        stage_index[s] <= stage_index[s-1];
      end
      out_index <= stage_index[3];
    end

  end

endmodule
