// ----------------------------------------------------------------------
// elenc_zigzag.sv    double-buffered zigzag reorder array
// ----------------------------------------------------------------------

module elenc_zigzag
  import elenc_pkg::*;
#(
  parameter  int LANES   = 4,
  localparam int INDEX_W = index_width(LANES)
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,
  input  logic                in_valid,
  input  logic [INDEX_W-1:0]  in_index,
  input  logic [LANES*16-1:0] in_data,
  input  logic [5:0]          in_qp,
  output logic                zz_valid,
  output logic [3:0]          zz_index,
  output logic [4*16-1:0]     zz_data,
  output logic [5:0]          zz_qp
);

  localparam int WIDTH      = 16;
  localparam int BEATS      = tile_beats(LANES);
  localparam int LINE_BEATS = line_beats(LANES);
  localparam int PERIOD     = level_beat_period(LANES);

  // scan position of coefficient 8 v + u
  function automatic int scan_position(int coefficient);
    int position;
    position = 0;
    for (int p = 0; p < 64; p++) begin
      if (scan_coefficient(p) == coefficient) begin
        position = p;
      end
    end
    return position;
  endfunction

  logic                   write_bank;
  logic                   tile_done;
  logic                   reading;
  logic [3:0]             read_beat;
  logic                   beat_due;
  logic                   read_clk;
  logic [WIDTH-1:0]       word    [2][64];
  logic [5:0]             qp_bank [2];
  logic [4*WIDTH-1:0]     read_word;

  // ====================================================================
  // Write
  // ====================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_bank <= 1'b0;
      tile_done  <= 1'b0;
    end else begin
      tile_done <= in_valid && in_index == INDEX_W'(BEATS - 1);
      if (in_valid && in_index == INDEX_W'(BEATS - 1)) begin
        write_bank <= !write_bank;
      end
    end
  end

  // Words are stored by scan position. Input beat w lane k is
  // coefficient v = LANES (w mod LINE_BEATS) + k, u = w / LINE_BEATS, so
  // the words that one beat writes share a clock gate and each word has
  // one source.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar w = 0; w < BEATS; w++) begin : g_beat
      logic beat_enable;
      logic beat_clk;

      assign beat_enable = in_valid && in_index == INDEX_W'(w) && write_bank == 1'(b);

      elenc_clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (beat_enable),
        .test_enable (test_enable),
        .gated_clk   (beat_clk)
      );

      for (genvar k = 0; k < LANES; k++) begin : g_lane
        localparam int POSITION = scan_position(8 * (LANES * (w % LINE_BEATS) + k)
                                                + w / LINE_BEATS);

        logic [WIDTH-1:0] stored;

        always_ff @(posedge beat_clk) begin
          stored <= in_data[WIDTH*k +: WIDTH];
        end

        assign word[b][POSITION] = stored;
      end

      // tile QP with beat 0
      if (w == 0) begin : g_qp
        logic [5:0] stored;

        always_ff @(posedge beat_clk) begin
          stored <= in_qp;
        end

        assign qp_bank[b] = stored;
      end
    end
  end

  // ====================================================================
  // Read
  // ====================================================================

  // The finished bank is read from the cycle after its last write, and
  // it is the bank that is not being written. Output beat j holds scan
  // positions 4j to 4j + 3, and at LANES = 2 the beats come on every
  // other cycle.
  if (PERIOD == 1) begin : g_every_cycle
    assign beat_due = zz_valid;
  end else begin : g_every_other_cycle
    logic beat_wait;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        beat_wait <= 1'b0;
      end else begin
        beat_wait <= zz_valid;
      end
    end

    assign beat_due = beat_wait;
  end

  assign reading   = tile_done || (beat_due && zz_index != 4'd15);
  assign read_beat = tile_done ? 4'd0 : zz_index + 4'd1;

  for (genvar k = 0; k < 4; k++) begin : g_read_lane
    assign read_word[WIDTH*k +: WIDTH] = word[!write_bank][4*read_beat + k];
  end

  elenc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (reading),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    zz_data <= read_word;
    zz_qp   <= qp_bank[!write_bank];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zz_valid <= 1'b0;
      zz_index <= 4'd0;
    end else begin
      zz_valid <= reading;
      if (reading) begin
        zz_index <= read_beat;
      end
    end
  end

  // ====================================================================
  // Checks
  // ====================================================================

  // a bank changes hands only after its last read
  bank_read_done : assert property (@(posedge clk) disable iff (!rst_n)
    in_valid && in_index == INDEX_W'(BEATS - 1) |-> !reading || read_beat == 4'd15);

endmodule
