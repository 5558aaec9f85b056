// ----------------------------------------------------------------------
// elenc_pkg.sv    datapath constants, tables and latencies
// ----------------------------------------------------------------------

package elenc_pkg;

  // ====================================================================
  // Tile geometry
  // ====================================================================

  // Functions of the lane count, for LANES = 2 and LANES = 4:
  //
  //   tile_beats(lanes)          beats of one tile                 32  16
  //   index_width(lanes)         width of a beat index              5   4
  //   line_beats(lanes)          beats of one 8-value line          4   2
  //   level_beat_period(lanes)   cycles between zigzag beats        2   1
  //   transpose_fill(lanes)      inverse array fill                33  17
  //   zigzag_latency(lanes)      zigzag input to output            33  17
  //   stat_offset(lanes)         quantizer stat_valid              40  24
  //   level_offset(lanes)        zigzag beat 0                     40  24
  //   recon_offset(lanes)        inverse row pass beat 0           52  36
  //   row_latency(lanes)         forward row pass                   6   4
  //   idct_row_latency(lanes)    inverse row pass                   5   5
  //   fe_latency(lanes)          mapper input to transposition     11   9
  //
  // Latencies and the fill count cycles from an input beat to the
  // matching output beat, and offsets count cycles after the cycle in
  // which rd_start of the forward array is high. The localparams keep
  // the LANES = 4 values.

  function automatic int tile_beats(int lanes);
    return 64 / lanes;
  endfunction

  function automatic int index_width(int lanes);
    return $clog2(64 / lanes);
  endfunction

  function automatic int line_beats(int lanes);
    return 8 / lanes;
  endfunction

  // The zigzag array gives four levels per beat, one level store word,
  // so its 16 beats are spread evenly over the tile period.
  function automatic int level_beat_period(int lanes);
    return tile_beats(lanes) / 16;
  endfunction

  localparam int TILE_BEATS = tile_beats(4);

  // ====================================================================
  // Transform constants
  // ====================================================================

  // 4096 a(u) cos(u pi / 16)
  localparam int COS_1 = 2009;
  localparam int COS_2 = 1892;
  localparam int COS_3 = 1703;
  localparam int COS_4 = 1448;
  localparam int COS_5 = 1138;
  localparam int COS_6 = 784;
  localparam int COS_7 = 400;

  // largest forward row pass output of a 13-bit residual row
  localparam int ROW_PASS_LIMIT = 11584;

  // ====================================================================
  // Constant products
  // ====================================================================

  // Products are built from canonical signed digits, which takes about
  // 40% fewer cells than a multiplier by a constant.
  function automatic int csd_digit(int constant, int position);
    int rest;
    int digit;
    rest  = constant;
    digit = 0;
    for (int bit_index = 0; bit_index <= position; bit_index++) begin
      digit = 0;
      if (rest % 4 == 1) begin
        digit = 1;
        rest  = rest - 1;
      end else if (rest % 4 == 3) begin
        digit = -1;
        rest  = rest + 1;
      end
      rest = rest / 2;
    end
    return digit;
  endfunction

  function automatic logic signed [31:0] constant_product(logic signed [31:0] value,
                                                          int constant);
    logic signed [31:0] total;
    total = '0;
    for (int position = 0; position < 14; position++) begin
      if (csd_digit(constant, position) == 1) begin
        total = total + (value <<< position);
      end else if (csd_digit(constant, position) == -1) begin
        total = total - (value <<< position);
      end
    end
    return total;
  endfunction

  // ====================================================================
  // Carry-save sums
  // ====================================================================

  // A product stage ends in a carry-save pair, so that its carry
  // propagation falls in the next stage together with the rounding.
  localparam int MAX_ROWS = 24;

  typedef struct packed {
    logic [31:0] sum;
    logic [31:0] carry;
  } carry_save_t;

  // three rows to a carry-save pair
  function automatic carry_save_t carry_save_compress(logic [31:0] first,
                                                      logic [31:0] second,
                                                      logic [31:0] third);
    carry_save_compress.sum   = first ^ second ^ third;
    carry_save_compress.carry = ((first & second) | (first & third) | (second & third)) << 1;
  endfunction

  // rows to a carry-save pair by levels of 3:2 compressors
  function automatic carry_save_t carry_save_reduce(logic [MAX_ROWS-1:0][31:0] row,
                                                    int                        count);
    logic [MAX_ROWS-1:0][31:0] level;
    carry_save_t               group;
    int                        remaining;
    int                        next;
    level     = row;
    remaining = count;
    for (int pass = 0; pass < 10; pass++) begin
      if (remaining > 2) begin
        next = 0;
        for (int r = 0; r < MAX_ROWS; r += 3) begin
          if (r + 2 < remaining) begin
            group           = carry_save_compress(level[r], level[r+1], level[r+2]);
            level[next]     = group.sum;
            level[next + 1] = group.carry;
            next            = next + 2;
          end else if (r < remaining) begin
            level[next] = level[r];
            next        = next + 1;
            if (r + 1 < remaining) begin
              level[next] = level[r+1];
              next        = next + 1;
            end
          end
        end
        remaining = next;
      end
    end
    carry_save_reduce.sum   = level[0];
    carry_save_reduce.carry = remaining > 1 ? level[1] : '0;
  endfunction

  // value * multiplier + addend as a carry-save pair of radix-4 Booth
  // rows. The value is a two's complement number of value_width bits
  // and the multiplier one of 2 * digits bits. A negative row is
  // complemented and its missing one put into a correction row. Each
  // row keeps only value_width + 1 bits with its sign bit inverted, and
  // one constant row takes back what the inverted sign bits add, so the
  // tree carries no sign extension.
  function automatic carry_save_t carry_save_multiply(logic [31:0] value,
                                                      int          value_width,
                                                      logic [17:0] multiplier,
                                                      int          digits,
                                                      logic [31:0] addend);
    logic [MAX_ROWS-1:0][31:0] row;
    logic [31:0]               correction;
    logic [31:0]               offset;
    logic [2:0]                window;
    logic [31:0]               magnitude;
    logic [31:0]               signed_row;
    logic                      negative;
    row        = '0;
    correction = '0;
    offset     = '0;
    for (int digit = 0; digit < digits; digit++) begin
      window   = {multiplier[2*digit+1], multiplier[2*digit],
                  digit == 0 ? 1'b0 : multiplier[2*digit-1]};
      negative = window[2] && !(window[1] && window[0]);
      case (window)
        3'b001, 3'b010, 3'b101, 3'b110: magnitude = value;
        3'b011, 3'b100:                 magnitude = value << 1;
        default:                        magnitude = '0;
      endcase
      signed_row              = negative ? ~magnitude : magnitude;
      signed_row[value_width] = !signed_row[value_width];
      signed_row              = signed_row & ((32'd1 << (value_width + 1)) - 32'd1);
      row[digit]              = signed_row << (2 * digit);
      correction[2*digit]     = negative;
      offset                  = offset - (32'd1 << (value_width + 2 * digit));
    end
    row[digits]     = correction;
    row[digits + 1] = addend;
    row[digits + 2] = offset;
    return carry_save_reduce(row, digits + 3);
  endfunction

  // Sum of value * constant over five terms, as a carry-save pair. Each
  // value is a two's complement number of value_width bits. A negative
  // digit takes the complemented value, and every row keeps only its
  // value bits with the sign bit inverted. The ones of the complements
  // and the 2^w of the inverted sign bits are taken back by one
  // constant row.
  function automatic carry_save_t carry_save_product(logic [4:0][31:0] value,
                                                     int               value_width,
                                                     logic [4:0][15:0] constant);
    logic [MAX_ROWS-1:0][31:0] row;
    logic [31:0]               term_row;
    logic [31:0]               offset;
    int                        digit;
    int                        count;
    row    = '0;
    offset = '0;
    count  = 0;

    for (int term = 4; term >= 0; term--) begin
      for (int position = 0; position < 14; position++) begin
        digit = csd_digit(int'(constant[term]), position);
        if (digit != 0) begin
          term_row                = digit < 0 ? ~value[term] : value[term];
          term_row[value_width-1] = !term_row[value_width-1];
          row[count]              = (term_row & ((32'd1 << value_width) - 32'd1)) << position;
          count                   = count + 1;
          offset                  = offset - (32'd1 << (value_width - 1 + position))
                                    + (digit < 0 ? 32'd1 << position : 32'd0);
        end
      end
    end

    row[count] = offset;
    return carry_save_reduce(row, count + 1);
  endfunction

  // ====================================================================
  // Quantizer tables
  // ====================================================================

  localparam int QP_COUNT = 52;

  // min(65535, round(65536 * 2^(-qp/6))), QP above 51 as 51
  function automatic logic [15:0] reciprocal(logic [5:0] qp);
    case (qp)
      6'd0 : return 16'd65535;
      6'd1 : return 16'd58386;
      6'd2 : return 16'd52016;
      6'd3 : return 16'd46341;
      6'd4 : return 16'd41285;
      6'd5 : return 16'd36781;
      6'd6 : return 16'd32768;
      6'd7 : return 16'd29193;
      6'd8 : return 16'd26008;
      6'd9 : return 16'd23170;
      6'd10: return 16'd20643;
      6'd11: return 16'd18390;
      6'd12: return 16'd16384;
      6'd13: return 16'd14596;
      6'd14: return 16'd13004;
      6'd15: return 16'd11585;
      6'd16: return 16'd10321;
      6'd17: return 16'd9195;
      6'd18: return 16'd8192;
      6'd19: return 16'd7298;
      6'd20: return 16'd6502;
      6'd21: return 16'd5793;
      6'd22: return 16'd5161;
      6'd23: return 16'd4598;
      6'd24: return 16'd4096;
      6'd25: return 16'd3649;
      6'd26: return 16'd3251;
      6'd27: return 16'd2896;
      6'd28: return 16'd2580;
      6'd29: return 16'd2299;
      6'd30: return 16'd2048;
      6'd31: return 16'd1825;
      6'd32: return 16'd1625;
      6'd33: return 16'd1448;
      6'd34: return 16'd1290;
      6'd35: return 16'd1149;
      6'd36: return 16'd1024;
      6'd37: return 16'd912;
      6'd38: return 16'd813;
      6'd39: return 16'd724;
      6'd40: return 16'd645;
      6'd41: return 16'd575;
      6'd42: return 16'd512;
      6'd43: return 16'd456;
      6'd44: return 16'd406;
      6'd45: return 16'd362;
      6'd46: return 16'd323;
      6'd47: return 16'd287;
      6'd48: return 16'd256;
      6'd49: return 16'd228;
      6'd50: return 16'd203;
      6'd51: return 16'd181;
      default: return 16'd181;
    endcase
  endfunction

  // round(64 * 2^(qp/6)), QP above 51 as 51
  function automatic logic [14:0] dequant_scale(logic [5:0] qp);
    case (qp)
      6'd0 : return 15'd64;
      6'd1 : return 15'd72;
      6'd2 : return 15'd81;
      6'd3 : return 15'd91;
      6'd4 : return 15'd102;
      6'd5 : return 15'd114;
      6'd6 : return 15'd128;
      6'd7 : return 15'd144;
      6'd8 : return 15'd161;
      6'd9 : return 15'd181;
      6'd10: return 15'd203;
      6'd11: return 15'd228;
      6'd12: return 15'd256;
      6'd13: return 15'd287;
      6'd14: return 15'd323;
      6'd15: return 15'd362;
      6'd16: return 15'd406;
      6'd17: return 15'd456;
      6'd18: return 15'd512;
      6'd19: return 15'd575;
      6'd20: return 15'd645;
      6'd21: return 15'd724;
      6'd22: return 15'd813;
      6'd23: return 15'd912;
      6'd24: return 15'd1024;
      6'd25: return 15'd1149;
      6'd26: return 15'd1290;
      6'd27: return 15'd1448;
      6'd28: return 15'd1625;
      6'd29: return 15'd1825;
      6'd30: return 15'd2048;
      6'd31: return 15'd2299;
      6'd32: return 15'd2580;
      6'd33: return 15'd2896;
      6'd34: return 15'd3251;
      6'd35: return 15'd3649;
      6'd36: return 15'd4096;
      6'd37: return 15'd4598;
      6'd38: return 15'd5161;
      6'd39: return 15'd5793;
      6'd40: return 15'd6502;
      6'd41: return 15'd7298;
      6'd42: return 15'd8192;
      6'd43: return 15'd9195;
      6'd44: return 15'd10321;
      6'd45: return 15'd11585;
      6'd46: return 15'd13004;
      6'd47: return 15'd14596;
      6'd48: return 15'd16384;
      6'd49: return 15'd18390;
      6'd50: return 15'd20643;
      6'd51: return 15'd23170;
      default: return 15'd23170;
    endcase
  endfunction

  // ====================================================================
  // Zigzag scan
  // ====================================================================

  // coefficient 8 v + u at each scan position
  function automatic int scan_coefficient(int position);
    case (position)
      0 : return 0;
      1 : return 1;
      2 : return 8;
      3 : return 16;
      4 : return 9;
      5 : return 2;
      6 : return 3;
      7 : return 10;
      8 : return 17;
      9 : return 24;
      10: return 32;
      11: return 25;
      12: return 18;
      13: return 11;
      14: return 4;
      15: return 5;
      16: return 12;
      17: return 19;
      18: return 26;
      19: return 33;
      20: return 40;
      21: return 48;
      22: return 41;
      23: return 34;
      24: return 27;
      25: return 20;
      26: return 13;
      27: return 6;
      28: return 7;
      29: return 14;
      30: return 21;
      31: return 28;
      32: return 35;
      33: return 42;
      34: return 49;
      35: return 56;
      36: return 57;
      37: return 50;
      38: return 43;
      39: return 36;
      40: return 29;
      41: return 22;
      42: return 15;
      43: return 23;
      44: return 30;
      45: return 37;
      46: return 44;
      47: return 51;
      48: return 58;
      49: return 59;
      50: return 52;
      51: return 45;
      52: return 38;
      53: return 31;
      54: return 39;
      55: return 46;
      56: return 53;
      57: return 60;
      58: return 61;
      59: return 54;
      60: return 47;
      61: return 55;
      62: return 62;
      63: return 63;
      default: return 0;
    endcase
  endfunction

  // ====================================================================
  // Unit latencies
  // ====================================================================

  // A beat valid at a unit's input in cycle c leaves it in cycle
  // c + LATENCY with the same index.
  localparam int MAP_LATENCY      = 5;
  localparam int ROW_LATENCY      = 4;
  localparam int COL_LATENCY      = 3;
  localparam int QUANT_LATENCY    = 3;
  localparam int DEQUANT_LATENCY  = 2;
  localparam int IDCT_COL_LATENCY = 5;
  localparam int IDCT_ROW_LATENCY = 5;

  // The row passes wait for the last beat of a line, which comes later
  // at two lanes.
  function automatic int row_latency(int lanes);
    return lanes == 2 ? 6 : ROW_LATENCY;
  endfunction

  function automatic int idct_row_latency(int lanes);
    return lanes == 2 ? 5 : IDCT_ROW_LATENCY;
  endfunction

  // mapper input to forward transposition write
  function automatic int fe_latency(int lanes);
    return MAP_LATENCY + row_latency(lanes);
  endfunction

  localparam int FE_LATENCY = fe_latency(4);

  // ====================================================================
  // Transposition timing
  // ====================================================================

  // tile_ready rises in the cycle after the last write beat, and
  // rd_start may be high from that cycle on. rd_start high in cycle r
  // gives read beat 0 in cycle r + 1. Line j of the tile is sampled from
  // the array at the end of cycle r + line_beats * j, so a write into
  // line j of the next tile may be valid from that cycle on, and never
  // earlier. A start in the first cycle of tile_ready meets this for any
  // next tile whose beats follow the last one.
  localparam int TRANSPOSE_READ_DELAY = 1;

  // The inverse array starts its own read after its last write beat, so
  // read beat 0 follows write beat 0 by this many cycles.
  function automatic int transpose_fill(int lanes);
    return tile_beats(lanes) + 1;
  endfunction

  localparam int TRANSPOSE_FILL = transpose_fill(4);

  // zigzag input beat 0 to output beat 0
  function automatic int zigzag_latency(int lanes);
    return tile_beats(lanes) + 1;
  endfunction

  localparam int ZIGZAG_LATENCY = zigzag_latency(4);

  // ====================================================================
  // Back end offsets
  // ====================================================================

  // Cycles after the cycle in which rd_start of the forward array is
  // high. The quantizer takes qp and dead_zone in the cycle of its beat
  // 0. The statistics are valid in the stat_valid cycle only.

  // quantizer beat 0
  localparam int QUANT_OFFSET = TRANSPOSE_READ_DELAY + COL_LATENCY;

  // stat_valid
  function automatic int stat_offset(int lanes);
    return QUANT_OFFSET + tile_beats(lanes) - 1 + QUANT_LATENCY + 2;
  endfunction

  // zigzag beat 0
  function automatic int level_offset(int lanes);
    return QUANT_OFFSET + QUANT_LATENCY + zigzag_latency(lanes);
  endfunction

  // inverse row pass beat 0
  function automatic int recon_offset(int lanes);
    return QUANT_OFFSET + QUANT_LATENCY + DEQUANT_LATENCY + IDCT_COL_LATENCY
           + transpose_fill(lanes) + idct_row_latency(lanes);
  endfunction

  localparam int STAT_OFFSET  = stat_offset(4);
  localparam int LEVEL_OFFSET = level_offset(4);
  localparam int RECON_OFFSET = recon_offset(4);

endpackage
