// ----------------------------------------------------------------------
// elenc_idct_col.sv    inverse 8-point DCT column pass
// ----------------------------------------------------------------------

module elenc_idct_col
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
  input  logic [LANES*16-1:0] in_data,
  output logic                out_valid,
  output logic [INDEX_W-1:0]  out_index,
  output logic [LANES*16-1:0] out_data
);

  if (LANES == 4) begin : g_four

    logic [LANES*16-1:0] first_delay;
    logic [LANES*16-1:0] second_delay;
    logic               delay_valid;
    logic [INDEX_W-1:0] delay_index;
    logic [8*16-1:0]    line;
    logic signed [16:0] outer_sum;
    logic signed [16:0] outer_difference;
    logic signed [16:0] held_sum;
    logic signed [16:0] held_difference;
    logic signed [15:0] coefficient [8];
    logic               phase;
    logic signed [15:0] even_pick [2][2];
    logic signed [15:0] odd_pick  [2][4];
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

    logic [2:0]         stage_valid;
    logic [INDEX_W-1:0] stage_index [3];

    // ==================================================================
    // Column assembly
    // ==================================================================

    // Beats 2u and 2u + 1 arrive in consecutive cycles. Phase 0 is the
    // cycle of beat 2u + 1 and takes v = 0..3 from the first delay, phase 1
    // is the next cycle and takes the column from both delays.
    always_ff @(posedge clk) begin
      first_delay  <= in_data;
      second_delay <= first_delay;
      delay_index  <= in_index;
    end

    assign phase = delay_index[0];
    assign line  = phase ? {first_delay, second_delay} : {in_data, first_delay};

    // D0 + D4 and D0 - D4 of phase 1 are those of phase 0 one cycle later,
    // so they are held rather than selected ahead of the adder.
    assign outer_sum        = 17'(signed'(first_delay[15:0])) + 17'(signed'(in_data[15:0]));
    assign outer_difference = 17'(signed'(first_delay[15:0])) - 17'(signed'(in_data[15:0]));

    always_ff @(posedge clk) begin
      held_sum        <= outer_sum;
      held_difference <= outer_difference;
    end

    // ==================================================================
    // Phase selection and products
    // ==================================================================

    // Phase 0 forms y = 0, 1, 6, 7 and phase 1 y = 4, 5, 2, 3, from the
    // odd sums of y = 0 and 1 in phase 0 and of y = 3 and 2 in phase 1.
    // Each odd unit keeps its four constants and takes the inputs in a
    // phase order. A negated input is taken as its complement, and the
    // missing constant enters the carry-save sum as an extra term.
    always_comb begin
      for (int v = 0; v < 8; v++) begin
        coefficient[v] = line[16*v +: 16];
      end

      // even rotations, negated in phase 1
      even_pick[0][0] = phase ? ~coefficient[2] :  coefficient[2];
      even_pick[0][1] = phase ? ~coefficient[6] :  coefficient[6];
      even_pick[1][0] = phase ? ~coefficient[2] :  coefficient[2];
      even_pick[1][1] = phase ?  coefficient[6] : ~coefficient[6];

      // y = 0 and y = 3
      odd_pick[0][0] = phase ? ~coefficient[7] : coefficient[1];
      odd_pick[0][1] = phase ?  coefficient[5] : coefficient[3];
      odd_pick[0][2] = phase ? ~coefficient[3] : coefficient[5];
      odd_pick[0][3] = phase ?  coefficient[1] : coefficient[7];

      // y = 1 and y = 2
      odd_pick[1][0] = phase ? ~coefficient[3] : ~coefficient[5];
      odd_pick[1][1] = phase ?  coefficient[7] :  coefficient[1];
      odd_pick[1][2] = phase ?  coefficient[1] : ~coefficient[7];
      odd_pick[1][3] = phase ?  coefficient[5] : ~coefficient[3];

      // The even sums carry the rounding plus one and the odd sums minus
      // one, so that an odd sum is negated by complementing its pair. The
      // last term also restores the constants of complemented inputs.
      even_product[0] = carry_save_product({phase ? 32'(held_sum) : 32'(outer_sum),
                                             32'(even_pick[0][0]), 32'(even_pick[0][1]),
                                             phase ? 32'(2049 + COS_2 + COS_6) : 32'd2049, 32'd0}, 17,
                                           {16'(COS_4), 16'(COS_2), 16'(COS_6), 16'd1, 16'd0});
      even_product[1] = carry_save_product({phase ? 32'(held_difference) : 32'(outer_difference),
                                             32'(even_pick[1][0]), 32'(even_pick[1][1]),
                                             phase ? 32'(2049 + COS_6) : 32'(2049 + COS_2), 32'd0},
                                           17,
                                           {16'(COS_4), 16'(COS_6), 16'(COS_2), 16'd1, 16'd0});
      odd_product[0]  = carry_save_product({32'(odd_pick[0][0]), 32'(odd_pick[0][1]),
                                             32'(odd_pick[0][2]), 32'(odd_pick[0][3]),
                                             phase ? 32'(COS_1 + COS_5 - 1) : 32'hffffffff}, 16,
                                           {16'(COS_1), 16'(COS_3), 16'(COS_5), 16'(COS_7), 16'd1});
      odd_product[1]  = carry_save_product({32'(odd_pick[1][0]), 32'(odd_pick[1][1]),
                                             32'(odd_pick[1][2]), 32'(odd_pick[1][3]),
                                             phase ? 32'(COS_1 - 1) : 32'(COS_1 + COS_5 + COS_7 - 1)},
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

    // Phase 0 gives y = 0, 1 as sums and y = 7, 6 as differences, phase 1
    // gives y = 3, 2 as sums and y = 4, 5 as differences. Lanes 0 and 1
    // leave one cycle after saturation. Lanes 2 and 3 leave at once in
    // beat 2u and two cycles late in beat 2u + 1.
    always_ff @(posedge clk) begin
      held[0] <= stage_index[1][0] ? result[2] : result[0];
      held[1] <= stage_index[1][0] ? result[3] : result[1];
      held[2] <= result[3];
      held[3] <= result[2];

      held_late[0] <= held[2];
      held_late[1] <= held[3];

      out_data[15:0]  <= held[0];
      out_data[31:16] <= held[1];
      if (stage_index[2][0]) begin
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
        delay_valid <= 1'b0;
        stage_valid <= 3'd0;
        out_valid   <= 1'b0;
      end else begin
        delay_valid <= in_valid;
        stage_valid <= {stage_valid[1:0], delay_valid};
        out_valid   <= stage_valid[2];
      end
    end

    always_ff @(posedge clk) begin
      stage_index[0] <= delay_index;
      stage_index[1] <= stage_index[0];
      stage_index[2] <= stage_index[1];
      out_index      <= stage_index[2];
    end

  end else begin : g_two

    localparam int LINE_BEATS = 8 / LANES;

    logic [1:0]         phase;
    logic signed [15:0] bank [3][2];
    logic signed [15:0] new_even;
    logic signed [15:0] new_odd;
    logic signed [15:0] held_first_odd;
    logic signed [15:0] held_last_even;
    logic signed [15:0] held_last_odd;

    logic               early_phase;
    logic signed [16:0] outer_sum;
    logic signed [16:0] outer_difference;
    logic signed [16:0] held_sum;
    logic signed [16:0] held_difference;
    logic signed [15:0] even_pick;
    logic signed [15:0] odd_pick [2][3];
    carry_save_t        early_product [4];
    logic [29:0]        early_sum   [2][4];
    logic [29:0]        early_carry [2][4];

    logic [1:0]         lane_phase;
    logic               second_set;
    logic               negate_odd;
    logic signed [15:0] last_even;
    logic signed [15:0] last_odd;
    logic [3:0][29:0]   lane_rows [2];
    logic [1:0][15:0]   lane_value [2];
    logic [31:0]        lane_addend [2];
    carry_save_t        lane_product [2];
    carry_save_t        lane_pick    [2];
    logic [12:0]        low_total    [2];
    logic [17:0]        high_sum   [2];
    logic [17:0]        high_carry [2];
    logic [1:0]         low_carry;

    logic signed [17:0] rounded [2];

    logic [3:0]         stage_valid;
    logic [INDEX_W-1:0] stage_index [4];

    // two constant products and four carry-save rows to a carry-save pair
    function automatic carry_save_t lane_total(logic [1:0][15:0] value,
                                               logic [1:0][15:0] constant,
                                               logic [3:0][29:0] stored,
                                               logic [31:0]      addend);
      logic [MAX_ROWS-1:0][31:0] row;
      logic [15:0]               term_row;
      logic [31:0]               offset;
      int                        digit;
      int                        count;
      row    = '0;
      offset = addend;
      count  = 0;

      for (int term = 0; term < 2; term++) begin
        for (int position = 0; position < 14; position++) begin
          digit = csd_digit(int'(constant[term]), position);
          if (digit != 0) begin
            term_row     = digit < 0 ? ~value[term] : value[term];
            term_row[15] = !term_row[15];
            row[count]   = 32'(term_row) << position;
            count        = count + 1;
            offset       = offset - (32'd1 << (15 + position))
                           + (digit < 0 ? 32'd1 << position : 32'd0);
          end
        end
      end

      for (int r = 0; r < 4; r++) begin
        row[count] = 32'(stored[r]);
        count      = count + 1;
      end

      row[count] = offset;
      return carry_save_reduce(row, count + 1);
    endfunction

    // ==================================================================
    // Column store
    // ==================================================================

    // Beat p of a column brings v = 2p and 2p + 1, and the four beats
    // arrive in consecutive cycles. Beats 0 to 2 are kept until beat 3,
    // and D1, D6 and D7 are held on for the later output beats.
    assign phase    = 2'(in_index % INDEX_W'(LINE_BEATS));
    assign new_even = in_data[15:0];
    assign new_odd  = in_data[31:16];

    always_ff @(posedge clk) begin
      if (in_valid && phase != 2'd3) begin
        bank[phase][0] <= new_even;
        bank[phase][1] <= new_odd;
      end
      if (in_valid && phase == 2'd3) begin
        held_first_odd <= bank[0][1];
        held_last_even <= new_even;
        held_last_odd  <= new_odd;
      end
    end

    // ==================================================================
    // Partial sums
    // ==================================================================

    // Lane X gives y = 0, 3, 4, 7 and lane Y y = 1, 2, 5, 6. Each output
    // is E + O or E - O, and the lane itself adds the D6 term and one odd
    // term, so these partial sums leave them out:
    //
    //   set  lane  even                  odd
    //   0    X     C4 (D0 + D4) + C2 D2  C1 D1 + C3 D3 + C5 D5
    //   0    Y     C4 (D0 - D4) + C6 D2  C3 D1 - C7 D3 - C1 D5
    //   1    X     C4 (D0 + D4) - C2 D2  -C5 D3 + C3 D5 - C1 D7
    //   1    Y     C4 (D0 - D4) - C6 D2  -C1 D3 + C7 D5 + C3 D7
    //
    // Set 0 is formed with beat 2 and set 1 with beat 3. A negated input
    // is taken as its complement, and the missing constant enters the
    // carry-save sum as an extra term.
    assign early_phase = phase[0];

    assign outer_sum        = 17'(bank[0][0]) + 17'(new_even);
    assign outer_difference = 17'(bank[0][0]) - 17'(new_even);

    always_ff @(posedge clk) begin
      held_sum        <= outer_sum;
      held_difference <= outer_difference;
    end

    always_comb begin
      even_pick = early_phase ? ~bank[1][0] : bank[1][0];

      // lane X
      odd_pick[0][0] = early_phase ? ~new_odd     : bank[0][1];
      odd_pick[0][1] = early_phase ?  bank[2][1]  : bank[1][1];
      odd_pick[0][2] = early_phase ? ~bank[1][1]  : new_odd;

      // lane Y
      odd_pick[1][0] = early_phase ? ~bank[1][1]  : ~new_odd;
      odd_pick[1][1] = early_phase ?  new_odd     : bank[0][1];
      odd_pick[1][2] = early_phase ?  bank[2][1]  : ~bank[1][1];

      early_product[0] = carry_save_product({early_phase ? 32'(held_sum) : 32'(outer_sum),
                                              32'(even_pick),
                                              early_phase ? 32'(COS_2) : 32'd0, 32'd0, 32'd0}, 17,
                                            {16'(COS_4), 16'(COS_2), 16'd1, 16'd0, 16'd0});
      early_product[1] = carry_save_product({32'(odd_pick[0][0]), 32'(odd_pick[0][1]),
                                              32'(odd_pick[0][2]),
                                              early_phase ? 32'(COS_1 + COS_5) : 32'd0, 32'd0}, 16,
                                            {16'(COS_1), 16'(COS_3), 16'(COS_5), 16'd1, 16'd0});
      early_product[2] = carry_save_product({early_phase ? 32'(held_difference)
                                                         : 32'(outer_difference),
                                              32'(even_pick),
                                              early_phase ? 32'(COS_6) : 32'd0, 32'd0, 32'd0}, 17,
                                            {16'(COS_4), 16'(COS_6), 16'd1, 16'd0, 16'd0});
      early_product[3] = carry_save_product({32'(odd_pick[1][0]), 32'(odd_pick[1][1]),
                                              32'(odd_pick[1][2]),
                                              early_phase ? 32'(COS_1) : 32'(COS_1 + COS_7), 32'd0},
                                            16,
                                            {16'(COS_1), 16'(COS_3), 16'(COS_7), 16'd1, 16'd0});
    end

    // set 0 is read in output beats 0 and 3, set 1 in beats 1 and 2
    always_ff @(posedge clk) begin
      if (in_valid && phase[1]) begin
        for (int part = 0; part < 4; part++) begin
          early_sum[early_phase][part]   <= early_product[part].sum[29:0];
          early_carry[early_phase][part] <= early_product[part].carry[29:0];
        end
      end
    end

    // ==================================================================
    // Lanes
    // ==================================================================

    // In output beat 0 the lanes take D6 and D7 straight from beat 3 of
    // the column. The odd term of the lane takes D7 in output beats 0
    // and 3 and D1 in beats 1 and 2. Lane X keeps C6 and C7, lane Y C2
    // and C5, and the signs go with the phase:
    //
    //   beat  lane X                      lane Y
    //   0     y0 = E + O + C6 D6 + C7 D7  y1 = E + O - C2 D6 - C5 D7
    //   1     y3 = E + O - C6 D6 + C7 D1  y2 = E + O + C2 D6 + C5 D1
    //   2     y4 = E - O - C6 D6 - C7 D1  y5 = E - O + C2 D6 - C5 D1
    //   3     y7 = E - O + C6 D6 - C7 D7  y6 = E - O - C2 D6 + C5 D7
    //
    // A negated odd sum is taken as its complemented pair plus 2.
    assign lane_phase = stage_index[2][1:0];
    assign second_set = lane_phase[0] ^ lane_phase[1];
    assign negate_odd = lane_phase[1];

    always_comb begin
      last_even = lane_phase == 2'd0 ? new_even : held_last_even;
      case (lane_phase)
        2'd0:    last_odd = new_odd;
        2'd3:    last_odd = held_last_odd;
        default: last_odd = held_first_odd;
      endcase

      for (int lane = 0; lane < 2; lane++) begin
        lane_rows[lane][0] = early_sum[second_set][2*lane];
        lane_rows[lane][1] = early_carry[second_set][2*lane];
        lane_rows[lane][2] = negate_odd ? ~early_sum[second_set][2*lane+1]
                                        :  early_sum[second_set][2*lane+1];
        lane_rows[lane][3] = negate_odd ? ~early_carry[second_set][2*lane+1]
                                        :  early_carry[second_set][2*lane+1];
      end

      lane_value[0][0] = second_set    ? ~last_even : last_even;
      lane_value[0][1] = lane_phase[1] ? ~last_odd  : last_odd;
      lane_value[1][0] = second_set    ?  last_even : ~last_even;
      lane_value[1][1] = lane_phase[0] ?  last_odd  : ~last_odd;

      lane_addend[0] = 32'd2048 + (second_set ? 32'(COS_6) : 32'd0)
                       + (lane_phase[1] ? 32'(COS_7 + 2) : 32'd0);
      lane_addend[1] = 32'd2048 + (second_set ? 32'd0 : 32'(COS_2))
                       + (lane_phase[0] ? 32'd0 : 32'(COS_5))
                       + (lane_phase[1] ? 32'd2 : 32'd0);

      lane_product[0] = lane_total(lane_value[0], {16'(COS_7), 16'(COS_6)}, lane_rows[0],
                                   lane_addend[0]);
      lane_product[1] = lane_total(lane_value[1], {16'(COS_5), 16'(COS_2)}, lane_rows[1],
                                   lane_addend[1]);
    end

    // Lane X leaves in lane 0 for y = 0, 4 and in lane 1 for y = 3, 7.
    // The carry out of the twelve bits that the rounding drops is
    // resolved here, so the last stage adds the upper bits only.
    always_comb begin
      for (int k = 0; k < 2; k++) begin
        lane_pick[k] = lane_product[k ^ int'(lane_phase[0])];
        low_total[k] = {1'b0, lane_pick[k].sum[11:0]} + {1'b0, lane_pick[k].carry[11:0]};
      end
    end

    always_ff @(posedge clk) begin
      for (int k = 0; k < 2; k++) begin
        high_sum[k]   <= lane_pick[k].sum[29:12];
        high_carry[k] <= lane_pick[k].carry[29:12];
        low_carry[k]  <= low_total[k][12];
      end
    end

    // ==================================================================
    // Rounding and saturation
    // ==================================================================

    always_comb begin
      for (int k = 0; k < 2; k++) begin
        rounded[k] = high_sum[k] + high_carry[k] + 18'(low_carry[k]);
      end
    end

    always_ff @(posedge clk) begin
      for (int k = 0; k < 2; k++) begin
        if (rounded[k] > 18'sd32767) begin
          out_data[16*k +: 16] <= 16'sh7fff;
        end else if (rounded[k] < -18'sd32768) begin
          out_data[16*k +: 16] <= 16'sh8000;
        end else begin
          out_data[16*k +: 16] <= rounded[k][15:0];
        end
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

  end

endmodule
