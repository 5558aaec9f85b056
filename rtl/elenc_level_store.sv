// ----------------------------------------------------------------------
// elenc_level_store.sv    level SRAMs, QP table and coef_ port
// ----------------------------------------------------------------------

module elenc_level_store (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        commit,
  input  logic [3:0]  commit_slot,
  input  logic        commit_frame_start,

  input  logic        zz_valid,
  input  logic [3:0]  zz_index,
  input  logic [63:0] zz_data,
  input  logic [5:0]  zz_qp,

  output logic        coef_valid,
  input  logic        coef_ready,
  output logic [63:0] coef_data,
  output logic [5:0]  coef_qp,
  output logic        coef_first,
  output logic        coef_last,
  output logic        coef_frame_start,

  output logic [4:0]  tiles_done
);

  localparam int DATA_BITS = 70;

  // slot tables
  logic                 frame_table [0:15];
  logic [5:0]           qp_table [0:15];

  // write side
  logic [4:0]           written_tiles;
  logic [3:0]           write_slot;
  logic                 write_low;
  logic                 write_high;

  // read side
  logic [4:0]           read_tiles;
  logic [3:0]           read_slot;
  logic [3:0]           read_beat;
  logic                 read;
  logic [2:0]           held;
  logic [63:0]          low_read_data;
  logic [63:0]          high_read_data;

  // read stage, valid while the SRAM output holds a new word
  logic                 read_valid;
  logic                 read_first;
  logic                 read_last;
  logic                 read_frame;
  logic [5:0]           read_qp;
  logic                 read_high;

  // SRAM output registers
  logic [63:0]          low_word;
  logic [63:0]          high_word;
  logic                 word_valid;
  logic                 word_first;
  logic                 word_last;
  logic                 word_frame;
  logic [5:0]           word_qp;
  logic                 word_high;
  logic [DATA_BITS-1:0] word_data;
  logic                 word_move;

  // output register and two-entry skid buffer
  logic                 valid0;
  logic                 transfer;
  logic                 keep0;
  logic                 keep1;
  logic                 keep2;
  logic                 valid1;
  logic                 valid2;
  logic [DATA_BITS-1:0] data0;
  logic [DATA_BITS-1:0] data1;
  logic [DATA_BITS-1:0] data2;
  logic [2:0]           marks1;
  logic [2:0]           marks2;

  // frame flag at commit
  always_ff @(posedge clk) begin
    if (commit) begin
      frame_table[commit_slot] <= commit_frame_start;
    end
  end

  // level writes
  assign write_slot = written_tiles[3:0];
  assign write_low  = zz_valid && !write_slot[3];
  assign write_high = zz_valid && write_slot[3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_tiles <= 5'd0;
    end else if (zz_valid && zz_index == 4'd15) begin
      written_tiles <= written_tiles + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (zz_valid) begin
      qp_table[write_slot] <= zz_qp;
    end
  end

  elenc_regfile #(
    .WIDTH (64)
  ) u_level_ram0 (
    .clk           (clk),
    .write_enable  (write_low),
    .write_address ({write_slot[2:0], zz_index}),
    .write_data    (zz_data),
    .write_mask    ({64{1'b1}}),
    .read_enable   (read && !read_slot[3]),
    .read_address  ({read_slot[2:0], read_beat}),
    .read_data     (low_read_data)
  );

  elenc_regfile #(
    .WIDTH (64)
  ) u_level_ram1 (
    .clk           (clk),
    .write_enable  (write_high),
    .write_address ({write_slot[2:0], zz_index}),
    .write_data    (zz_data),
    .write_mask    ({64{1'b1}}),
    .read_enable   (read && read_slot[3]),
    .read_address  ({read_slot[2:0], read_beat}),
    .read_data     (high_read_data)
  );

  // level reads
  // A slot is read once all of it is written. A read is issued only
  // when every beat in flight would still fit if coef_ready stayed low.
  assign read_slot = read_tiles[3:0];
  assign held      = 3'(valid0) + 3'(valid1) + 3'(valid2) + 3'(word_valid) + 3'(read_valid);
  assign read      = written_tiles != read_tiles && held <= 3'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_tiles <= 5'd0;
      read_beat  <= 4'd0;
      read_valid <= 1'b0;
    end else begin
      read_valid <= read;
      if (read) begin
        read_beat <= read_beat + 4'd1;
        if (read_beat == 4'd15) begin
          read_tiles <= read_tiles + 5'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      read_first <= read_beat == 4'd0;
      read_last  <= read_beat == 4'd15;
      read_frame <= frame_table[read_slot];
      read_qp    <= qp_table[read_slot];
      read_high  <= read_slot[3];
    end
  end

  // SRAM output registers
  // The SRAM holds its output until the next read, so these load every
  // cycle and keep a word that has not yet moved on.
  always_ff @(posedge clk) begin
    low_word   <= low_read_data;
    high_word  <= high_read_data;
    word_first <= read_first;
    word_last  <= read_last;
    word_frame <= read_frame;
    word_qp    <= read_qp;
    word_high  <= read_high;
  end

  // The word moves on whenever the skid buffer has room before this
  // edge's transfer, so coef_ready never reaches this stage.
  assign word_move = word_valid && !valid2;
  assign word_data = {word_qp, word_high ? high_word : low_word};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= read_valid || (word_valid && !word_move);
    end
  end

  // coef_ready reaches only the output register and the skid buffer
  assign transfer = valid0 && coef_ready;
  assign keep0    = transfer ? valid1 : valid0;
  assign keep1    = transfer ? valid2 : valid1;
  assign keep2    = !transfer && valid2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid0           <= 1'b0;
      valid1           <= 1'b0;
      valid2           <= 1'b0;
      coef_first       <= 1'b0;
      coef_last        <= 1'b0;
      coef_frame_start <= 1'b0;
    end else begin
      valid0 <= keep0 || word_move;
      valid1 <= keep1 || (keep0 && word_move);
      valid2 <= keep2 || (keep1 && word_move);
      // Markers load only with a word, so they stay known after reset.
      if (!keep0 && word_move) begin
        {coef_frame_start, coef_last, coef_first} <= {word_frame, word_last, word_first};
      end else if (keep0 && transfer) begin
        {coef_frame_start, coef_last, coef_first} <= marks1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!keep0) begin
      data0 <= word_data;
    end else if (transfer) begin
      data0 <= data1;
    end

    if (!keep1) begin
      data1  <= word_data;
      marks1 <= {word_frame, word_last, word_first};
    end else if (transfer) begin
      data1  <= data2;
      marks1 <= marks2;
    end

    if (!keep2) begin
      data2  <= word_data;
      marks2 <= {word_frame, word_last, word_first};
    end
  end

  assign {coef_qp, coef_data} = data0;

  // Valid falls at the edge where the core enters reset.
  assign coef_valid = valid0 && rst_n;

  // tiles done
  // At most one last beat is between the SRAM and the pins at a time.
  // The count is registered, so a slot is freed one cycle late.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tiles_done <= 5'd0;
    end else begin
      tiles_done <= read_tiles - 5'((read_valid && read_last) || (word_valid && word_last) ||
                                    (valid0 && coef_last) || (valid1 && marks1[1]) ||
                                    (valid2 && marks2[1]));
    end
  end

  // checks
  no_word_overwritten : assert property (@(posedge clk) disable iff (!rst_n)
    read_valid && word_valid |-> word_move);

  level_slot_free : assert property (@(posedge clk) disable iff (!rst_n)
    zz_valid |-> 5'(written_tiles - read_tiles) != 5'd16);

endmodule
