// ----------------------------------------------------------------------
// elenc_dct_row.sv    forward 8-point DCT row pass
// ----------------------------------------------------------------------

module elenc_dct_row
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
  input  logic [LANES*13-1:0] in_data,
  output logic                out_valid,
  output logic [INDEX_W-1:0]  out_index,
  output logic [LANES*16-1:0] out_data
);

  // An output beat leaves 4 cycles after the input beat of the same
  // index at four lanes and 6 cycles after it at two lanes, because the
  // butterflies wait for the last beat of the row.
  if (LANES == 4) begin : g_four

    logic signed [12:0] first_half  [LANES];
    logic signed [12:0] second_half [LANES];
    logic signed [13:0] even        [4];
    logic signed [13:0] odd         [4];
    logic signed [14:0] even_sum        [2];
    logic signed [14:0] even_difference [2];

    logic signed [14:0] line_even_sum        [2];
    logic signed [14:0] line_even_difference [2];
    logic signed [13:0] line_odd             [4];

    logic               phase;
    logic signed [15:0] dc_term;
    logic signed [14:0] rotate_a;
    logic signed [14:0] rotate_b;
    logic signed [13:0] odd_pick    [2][4];
    carry_save_t        odd_product [2];
    carry_save_t        rotate_product;

    logic signed [15:0] stage_dc;
    logic [27:0]        rotate_sum;
    logic [27:0]        rotate_carry;
    logic [27:0]        odd_sum   [2];
    logic [27:0]        odd_carry [2];
    logic [27:0]        total     [4];

    logic [2:0]         stage_valid;
    logic [3:0]         stage_index [3];

    // =================================================================
    // Row assembly and butterflies
    // ==================================================================

    // beats 2y and 2y + 1 arrive in consecutive cycles
    always_ff @(posedge clk) begin
      for (int k = 0; k < LANES; k++) begin
        first_half[k] <= in_data[13*k +: 13];
      end
    end

    always_comb begin
      for (int k = 0; k < LANES; k++) begin
        second_half[k] = in_data[13*k +: 13];
      end

      for (int x = 0; x < 4; x++) begin
        even[x] = 14'(first_half[x]) + 14'(second_half[3-x]);
        odd[x]  = 14'(first_half[x]) - 14'(second_half[3-x]);
      end

      even_sum[0]        = 15'(even[0]) + 15'(even[3]);
      even_sum[1]        = 15'(even[1]) + 15'(even[2]);
      even_difference[0] = 15'(even[0]) - 15'(even[3]);
      even_difference[1] = 15'(even[1]) - 15'(even[2]);
    end

    // line held for the two output beats of the row
    always_ff @(posedge clk) begin
      if (in_valid && in_index[0]) begin
        line_even_sum        <= even_sum;
        line_even_difference <= even_difference;
        line_odd             <= odd;
      end
    end

    // =================================================================
    // Phase selection and products
    // ==================================================================

    // Phase 0 forms u = 0..3 and phase 1 u = 4..7. Each odd lane keeps
    // its four constants and takes the inputs in a phase order. A negated
    // input is taken as its complement, and the missing constant enters
    // the carry-save sum as an extra term together with the rounding.
    assign phase = stage_index[1][0];

    always_comb begin
      dc_term = phase ? 16'(line_even_sum[0]) - 16'(line_even_sum[1])
                      : 16'(line_even_sum[0]) + 16'(line_even_sum[1]);

      rotate_a = phase ? ~line_even_difference[1] : line_even_difference[0];
      rotate_b = phase ?  line_even_difference[0] : line_even_difference[1];

      // u = 1 and u = 5
      odd_pick[0][0] = phase ? ~line_odd[1] : line_odd[0];
      odd_pick[0][1] = phase ?  line_odd[3] : line_odd[1];
      odd_pick[0][2] = phase ?  line_odd[0] : line_odd[2];
      odd_pick[0][3] = phase ?  line_odd[2] : line_odd[3];

      // u = 3 and u = 7
      odd_pick[1][0] = phase ? ~line_odd[3] : ~line_odd[2];
      odd_pick[1][1] = phase ?  line_odd[2] :  line_odd[0];
      odd_pick[1][2] = phase ? ~line_odd[1] : ~line_odd[3];
      odd_pick[1][3] = phase ?  line_odd[0] : ~line_odd[1];

      rotate_product = carry_save_product({32'(rotate_a), 32'(rotate_b),
                                            phase ? 32'(2048 + COS_2) : 32'd2048, 32'd0, 32'd0}, 15,
                                          {16'(COS_2), 16'(COS_6), 16'd1, 16'd0, 16'd0});

      odd_product[0] = carry_save_product({32'(odd_pick[0][0]), 32'(odd_pick[0][1]),
                                            32'(odd_pick[0][2]), 32'(odd_pick[0][3]),
                                            phase ? 32'(2048 + COS_1) : 32'd2048}, 14,
                                          {16'(COS_1), 16'(COS_3), 16'(COS_5), 16'(COS_7), 16'd1});
      odd_product[1] = carry_save_product({32'(odd_pick[1][0]), 32'(odd_pick[1][1]),
                                            32'(odd_pick[1][2]), 32'(odd_pick[1][3]),
                                            phase ? 32'(2048 + COS_1 + COS_5)
                                                  : 32'(2048 + COS_1 + COS_5 + COS_7)}, 14,
                                          {16'(COS_1), 16'(COS_3), 16'(COS_5), 16'(COS_7), 16'd1});
    end

    always_ff @(posedge clk) begin
      stage_dc     <= dc_term;
      rotate_sum   <= rotate_product.sum[27:0];
      rotate_carry <= rotate_product.carry[27:0];
      for (int lane = 0; lane < 2; lane++) begin
        odd_sum[lane]   <= odd_product[lane].sum[27:0];
        odd_carry[lane] <= odd_product[lane].carry[27:0];
      end
    end

    // =================================================================
    // Sums and rounding
    // ==================================================================

    // The row sums of 13-bit residuals stay within 11,584 after rounding,
    // so the result needs no saturation.
    always_comb begin
      total[0] = 28'(constant_product(32'(stage_dc), COS_4) + 2048);
      total[1] = odd_sum[0] + odd_carry[0];
      total[2] = rotate_sum + rotate_carry;
      total[3] = odd_sum[1] + odd_carry[1];
    end

    always_ff @(posedge clk) begin
      for (int k = 0; k < 4; k++) begin
        out_data[16*k +: 16] <= total[k][27:12];
      end
    end

    // =================================================================
    // Beat tracking
    // ==================================================================

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid <= 3'd0;
        out_valid   <= 1'b0;
      end else begin
        stage_valid <= {stage_valid[1:0], in_valid};
        out_valid   <= stage_valid[2];
      end
    end

    always_ff @(posedge clk) begin
      stage_index[0] <= in_index;
      stage_index[1] <= stage_index[0];
      stage_index[2] <= stage_index[1];
      out_index      <= stage_index[2];
    end

  end else begin : g_two

    localparam int LINE_BEATS = 8 / LANES;

    logic signed [12:0] early [3][2];
    logic signed [12:0] sample [8];
    logic signed [13:0] even   [4];
    logic signed [13:0] odd    [4];
    logic signed [14:0] even_sum        [2];
    logic signed [14:0] even_difference [2];

    logic signed [14:0] line_even_sum        [2];
    logic signed [14:0] line_even_difference [2];
    logic signed [13:0] line_odd             [4];

    logic [1:0]         phase;
    logic signed [15:0] dc_term;
    logic signed [14:0] rotate_a;
    logic signed [14:0] rotate_b;
    logic signed [13:0] odd_pick [4];
    logic [31:0]        odd_offset;
    carry_save_t        odd_product;
    carry_save_t        rotate_product;

    logic signed [15:0] stage_dc;
    logic [27:0]        rotate_sum;
    logic [27:0]        rotate_carry;
    logic [27:0]        odd_sum;
    logic [27:0]        odd_carry;
    logic [27:0]        total [2];

    logic [4:0]         stage_valid;
    logic [INDEX_W-1:0] stage_index [5];

    // =================================================================
    // Row assembly and butterflies
    // ==================================================================

    // the four beats of a row arrive in consecutive cycles
    always_ff @(posedge clk) begin
      for (int k = 0; k < 2; k++) begin
        early[0][k] <= in_data[13*k +: 13];
        early[1][k] <= early[0][k];
        early[2][k] <= early[1][k];
      end
    end

    always_comb begin
      for (int x = 0; x < 6; x++) begin
        sample[x] = early[2 - x/2][x%2];
      end
      sample[6] = in_data[12:0];
      sample[7] = in_data[25:13];

      for (int x = 0; x < 4; x++) begin
        even[x] = 14'(sample[x]) + 14'(sample[7-x]);
        odd[x]  = 14'(sample[x]) - 14'(sample[7-x]);
      end

      even_sum[0]        = 15'(even[0]) + 15'(even[3]);
      even_sum[1]        = 15'(even[1]) + 15'(even[2]);
      even_difference[0] = 15'(even[0]) - 15'(even[3]);
      even_difference[1] = 15'(even[1]) - 15'(even[2]);
    end

    // line held for the four output beats of the row
    always_ff @(posedge clk) begin
      if (in_valid && in_index % INDEX_W'(LINE_BEATS) == INDEX_W'(LINE_BEATS - 1)) begin
        line_even_sum        <= even_sum;
        line_even_difference <= even_difference;
        line_odd             <= odd;
      end
    end

    // =================================================================
    // Phase selection and products
    // ==================================================================

    // Phase p forms u = 2p in lane 0 and u = 2p + 1 in lane 1. The even
    // lane takes the DC term in phases 0 and 2 and the rotation in
    // phases 1 and 3. The odd unit keeps its four constants and takes
    // the inputs in a phase order, as at four lanes.
    assign phase = stage_index[3][1:0];

    always_comb begin
      dc_term = phase[1] ? 16'(line_even_sum[0]) - 16'(line_even_sum[1])
                         : 16'(line_even_sum[0]) + 16'(line_even_sum[1]);

      rotate_a = phase[1] ? ~line_even_difference[1] : line_even_difference[0];
      rotate_b = phase[1] ?  line_even_difference[0] : line_even_difference[1];

      case (phase)
        2'd0: begin
          odd_pick[0] = line_odd[0];
          odd_pick[1] = line_odd[1];
          odd_pick[2] = line_odd[2];
          odd_pick[3] = line_odd[3];
          odd_offset  = 32'd2048;
        end
        2'd1: begin
          odd_pick[0] = ~line_odd[2];
          odd_pick[1] =  line_odd[0];
          odd_pick[2] = ~line_odd[3];
          odd_pick[3] = ~line_odd[1];
          odd_offset  = 32'(2048 + COS_1 + COS_5 + COS_7);
        end
        2'd2: begin
          odd_pick[0] = ~line_odd[1];
          odd_pick[1] =  line_odd[3];
          odd_pick[2] =  line_odd[0];
          odd_pick[3] =  line_odd[2];
          odd_offset  = 32'(2048 + COS_1);
        end
        default: begin
          odd_pick[0] = ~line_odd[3];
          odd_pick[1] =  line_odd[2];
          odd_pick[2] = ~line_odd[1];
          odd_pick[3] =  line_odd[0];
          odd_offset  = 32'(2048 + COS_1 + COS_5);
        end
      endcase

      rotate_product = carry_save_product({32'(rotate_a), 32'(rotate_b),
                                            phase[1] ? 32'(2048 + COS_2) : 32'd2048, 32'd0, 32'd0},
                                          15,
                                          {16'(COS_2), 16'(COS_6), 16'd1, 16'd0, 16'd0});

      odd_product = carry_save_product({32'(odd_pick[0]), 32'(odd_pick[1]),
                                         32'(odd_pick[2]), 32'(odd_pick[3]), odd_offset}, 14,
                                       {16'(COS_1), 16'(COS_3), 16'(COS_5), 16'(COS_7), 16'd1});
    end

    always_ff @(posedge clk) begin
      stage_dc     <= dc_term;
      rotate_sum   <= rotate_product.sum[27:0];
      rotate_carry <= rotate_product.carry[27:0];
      odd_sum      <= odd_product.sum[27:0];
      odd_carry    <= odd_product.carry[27:0];
    end

    // =================================================================
    // Sums and rounding
    // ==================================================================

    always_comb begin
      total[0] = stage_index[4][0] ? rotate_sum + rotate_carry
                                   : 28'(constant_product(32'(stage_dc), COS_4) + 2048);
      total[1] = odd_sum + odd_carry;
    end

    always_ff @(posedge clk) begin
      for (int k = 0; k < 2; k++) begin
        out_data[16*k +: 16] <= total[k][27:12];
      end
    end

    // =================================================================
    // Beat tracking
    // ==================================================================

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid <= 5'd0;
        out_valid   <= 1'b0;
      end else begin
        stage_valid <= {stage_valid[3:0], in_valid};
        out_valid   <= stage_valid[4];
      end
    end

    always_ff @(posedge clk) begin
      stage_index[0] <= in_index;
      for (int s = 1; s < 5; s++) begin
        stage_index[s] <= stage_index[s-1];
      end
      out_index <= stage_index[4];
    end

  end

endmodule
