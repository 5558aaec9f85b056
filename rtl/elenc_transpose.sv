// ----------------------------------------------------------------------
// elenc_transpose.sv    8 x 8 transposition register array
// ----------------------------------------------------------------------

module elenc_transpose
  import elenc_pkg::*;
#(
  parameter  int LANES      = 4,
  parameter  bit AUTO_START = 1'b0,
  localparam int INDEX_W    = index_width(LANES)
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,
  input  logic                wr_valid,
  input  logic [INDEX_W-1:0]  wr_index,
  input  logic [LANES*16-1:0] wr_data,
  input  logic                rd_start,
  output logic                rd_valid,
  output logic [INDEX_W-1:0]  rd_index,
  output logic [8*16-1:0]     rd_data,
  output logic                tile_ready
);

  localparam int WIDTH      = 16;
  localparam int LINE_BEATS = line_beats(LANES);
  localparam int LAST_BEAT  = tile_beats(LANES) - 1;

  logic               write_column;
  logic               start;
  logic               latch;
  logic [2:0]         read_line;
  logic [2:0]         write_line;
  logic [2:0]         current_line;
  logic               line_end;
  logic               read_gated_clk;
  logic [WIDTH-1:0]   word      [8][8];
  logic [WIDTH-1:0]   lane_pair [LANES][LANES];
  logic [8*WIDTH-1:0] read_word;

  // ====================================================================
  // Tile state
  // ====================================================================

  // The array alternates orientation from tile to tile. A tile written
  // with write_column low fills rows and is read by columns, and the
  // next tile fills the columns that this read frees. With AUTO_START
  // the read starts in the cycle after the last write beat, as if
  // rd_start were high in that cycle.
  assign start = AUTO_START ? tile_ready : rd_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_column <= 1'b0;
      tile_ready   <= 1'b0;
    end else if (wr_valid && wr_index == INDEX_W'(LAST_BEAT)) begin
      write_column <= !write_column;
      tile_ready   <= 1'b1;
    end else if (start) begin
      tile_ready   <= 1'b0;
    end
  end

  // ====================================================================
  // Write
  // ====================================================================

  // write data of word (r, c) is lane c in rows, lane r in columns
  for (genvar a = 0; a < LANES; a++) begin : g_pair_a
    for (genvar b = 0; b < LANES; b++) begin : g_pair_b
      if (a == b) begin : g_same
        assign lane_pair[a][b] = wr_data[WIDTH*a +: WIDTH];
      end else begin : g_mux
        assign lane_pair[a][b] = write_column ? wr_data[WIDTH*b +: WIDTH]
                                              : wr_data[WIDTH*a +: WIDTH];
      end
    end
  end

  // one clock gate per word, so a word needs no hold multiplexer
  for (genvar r = 0; r < 8; r++) begin : g_row
    for (genvar c = 0; c < 8; c++) begin : g_column
      logic             word_enable;
      logic             word_clk;
      logic [WIDTH-1:0] stored;

      assign word_enable = wr_valid &&
                           (write_column ? wr_index == INDEX_W'(LINE_BEATS*c + r/LANES)
                                         : wr_index == INDEX_W'(LINE_BEATS*r + c/LANES));

      elenc_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (word_enable),
        .test_enable (test_enable),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        stored <= lane_pair[c % LANES][r % LANES];
      end

      assign word[r][c] = stored;
    end
  end

  // ====================================================================
  // Read
  // ====================================================================

  // With rd_start high in cycle r, line j is sampled at the end of
  // cycle r + LINE_BEATS j and stays on rd_data for that line's read
  // beats. A write into line j of the next tile may be valid from that
  // cycle on, because the sample takes the word from before the edge at
  // which that write lands.
  assign current_line = 3'(rd_index / INDEX_W'(LINE_BEATS));
  assign line_end     = rd_index % INDEX_W'(LINE_BEATS) == INDEX_W'(LINE_BEATS - 1);
  assign latch        = start || (rd_valid && line_end && current_line != 3'd7);
  assign read_line    = start ? 3'd0 : current_line + 3'd1;

  for (genvar e = 0; e < 8; e++) begin : g_element
    assign read_word[WIDTH*e +: WIDTH] = write_column ? word[e][read_line]
                                                     : word[read_line][e];
  end

  elenc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (latch),
    .test_enable (test_enable),
    .gated_clk   (read_gated_clk)
  );

  always_ff @(posedge read_gated_clk) begin
    rd_data <= read_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      rd_index <= '0;
    end else if (start) begin
      rd_valid <= 1'b1;
      rd_index <= '0;
    end else if (rd_valid) begin
      rd_valid <= rd_index != INDEX_W'(LAST_BEAT);
      rd_index <= rd_index + 1'b1;
    end
  end

  // ====================================================================
  // Checks
  // ====================================================================

  // next tile writes only lines that this read has sampled
  assign write_line = 3'(wr_index / INDEX_W'(LINE_BEATS));

  write_after_read : assert property (@(posedge clk) disable iff (!rst_n)
    wr_valid |-> (start ? write_line == 3'd0
                        : !tile_ready &&
                          (!rd_valid || {1'b0, write_line} <= {1'b0, current_line} + 4'(line_end))));

  start_on_whole_tile : assert property (@(posedge clk) disable iff (!rst_n)
    rd_start |-> tile_ready);

endmodule
