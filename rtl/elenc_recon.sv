// ----------------------------------------------------------------------
// elenc_recon.sv    prediction add, output SRAM and rec_ port
// ----------------------------------------------------------------------

module elenc_recon
  import elenc_pkg::*;
#(
  parameter  int LANES   = 4,
  localparam int INDEX_W = index_width(LANES)
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                commit,
  input  logic [2:0]          commit_slot,
  input  logic                commit_frame_start,

  input  logic                pred_valid,
  input  logic [INDEX_W-1:0]  pred_index,
  input  logic [LANES*12-1:0] pred_data,

  input  logic                pred_start,

  input  logic                rres_valid,
  input  logic [INDEX_W-1:0]  rres_index,
  input  logic [LANES*16-1:0] rres_data,

  output logic                rec_valid,
  input  logic                rec_ready,
  output logic [47:0]         rec_data,
  output logic                rec_first,
  output logic                rec_last,
  output logic                rec_frame_start,

  output logic [7:0]          delivered
);

  localparam int WORD_BEATS = 4 / LANES;
  localparam int PART_W     = $clog2(WORD_BEATS);
  localparam int POINTER_W  = 7 + PART_W;
  localparam int WRITTEN_W  = 8 + PART_W;

  // slot tables
  logic                 frame_table [0:7];

  // prediction
  logic [POINTER_W-1:0] pred_write_pointer;
  logic [POINTER_W-1:0] pred_read_pointer;
  logic [47:0]          pred_write_mask;
  logic                 pred_read;
  logic                 pred_read_word;
  logic [47:0]          pred_read_data;
  logic [47:0]          pred_word;
  logic [LANES*12-1:0]  pred_lanes;

  // reconstruction
  logic [LANES*12-1:0]  sum_data;
  logic [WRITTEN_W-1:0] out_written;
  logic [7:0]           out_words;
  logic [47:0]          out_write_mask;
  logic [47:0]          out_read_data;

  // read side
  logic [7:0]           read_pointer;
  logic                 read;
  logic [2:0]           held;
  logic                 read_valid;
  logic                 read_first;
  logic                 read_last;
  logic                 read_frame;

  // SRAM output register
  logic [47:0]          word_data;
  logic                 word_valid;
  logic                 word_first;
  logic                 word_last;
  logic                 word_frame;
  logic                 word_move;

  // output register and two-entry skid buffer
  logic                 valid0;
  logic                 transfer;
  logic                 keep0;
  logic                 keep1;
  logic                 keep2;
  logic                 valid1;
  logic                 valid2;
  logic [47:0]          data1;
  logic [47:0]          data2;
  logic [2:0]           marks1;
  logic [2:0]           marks2;

  // frame flag at commit
  always_ff @(posedge clk) begin
    if (commit) begin
      frame_table[commit_slot] <= commit_frame_start;
    end
  end

  // prediction store
  // Tiles are written and read in order, so the pointers count beats.
  // The upper bits are the SRAM word and its top three bits the slot.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pred_write_pointer <= '0;
      pred_read_pointer  <= '0;
    end else begin
      pred_write_pointer <= pred_write_pointer + POINTER_W'(pred_valid);
      pred_read_pointer  <= pred_read_pointer + POINTER_W'(pred_read);
    end
  end

  assign pred_read      = pred_start || pred_read_pointer[INDEX_W-1:0] != '0;
  assign pred_read_word = pred_read && pred_read_pointer % POINTER_W'(WORD_BEATS) == '0;

  elenc_regfile #(
    .WIDTH (48)
  ) u_pred_ram (
    .clk           (clk),
    .write_enable  (pred_valid),
    .write_address (pred_write_pointer[POINTER_W-1 -: 7]),
    .write_data    ({WORD_BEATS{pred_data}}),
    .write_mask    (pred_write_mask),
    .read_enable   (pred_read_word),
    .read_address  (pred_read_pointer[POINTER_W-1 -: 7]),
    .read_data     (pred_read_data)
  );

  // The SRAM keeps its output until the next read, so the word register
  // holds a word for all of its beats.
  always_ff @(posedge clk) begin
    pred_word <= pred_read_data;
  end

  // lanes of the beat
  if (WORD_BEATS == 1) begin : g_whole_word
    assign pred_write_mask = {48{1'b1}};
    assign out_write_mask  = {48{1'b1}};
    assign pred_lanes      = pred_word;
  end else begin : g_word_part
    logic [PART_W-1:0] pred_part;
    logic [PART_W-1:0] out_part;
    logic [PART_W-1:0] read_part;

    assign pred_part       = pred_write_pointer[PART_W-1:0];
    assign out_part        = out_written[PART_W-1:0];
    assign read_part       = rres_index[PART_W-1:0];
    assign pred_write_mask = 48'({LANES*12{1'b1}}) << (LANES*12*pred_part);
    assign out_write_mask  = 48'({LANES*12{1'b1}}) << (LANES*12*out_part);
    assign pred_lanes      = pred_word[LANES*12*read_part +: LANES*12];
  end

  // add and clip
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic signed [12:0] prediction;
      logic signed [15:0] difference;
      logic signed [16:0] sum;

      prediction = $signed({1'b0, pred_lanes[12*lane +: 12]});
      difference = $signed(rres_data[16*lane +: 16]);
      sum        = 17'(prediction) + 17'(difference);

      if (sum < 0) begin
        sum_data[12*lane +: 12] = 12'd0;
      end else if (sum > 17'sd4095) begin
        sum_data[12*lane +: 12] = 12'd4095;
      end else begin
        sum_data[12*lane +: 12] = sum[11:0];
      end
    end
  end

  // output store
  // A word is counted once all of its beats are written.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_written <= '0;
    end else begin
      out_written <= out_written + WRITTEN_W'(rres_valid);
    end
  end

  assign out_words = out_written[WRITTEN_W-1 -: 8];

  elenc_regfile #(
    .WIDTH (48)
  ) u_out_ram (
    .clk           (clk),
    .write_enable  (rres_valid),
    .write_address (out_words[6:0]),
    .write_data    ({WORD_BEATS{sum_data}}),
    .write_mask    (out_write_mask),
    .read_enable   (read),
    .read_address  (read_pointer[6:0]),
    .read_data     (out_read_data)
  );

  // output reads
  // A beat is read the cycle after it is written at the earliest, and
  // only when every beat in flight would still fit if rec_ready stayed low.
  assign held = 3'(valid0) + 3'(valid1) + 3'(valid2) + 3'(word_valid) + 3'(read_valid);
  assign read = out_words != read_pointer && held <= 3'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 8'd0;
      read_valid   <= 1'b0;
    end else begin
      read_pointer <= read_pointer + 8'(read);
      read_valid   <= read;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      read_first <= read_pointer[3:0] == 4'd0;
      read_last  <= read_pointer[3:0] == 4'd15;
      read_frame <= frame_table[read_pointer[6:4]];
    end
  end

  // SRAM output register
  // The SRAM holds its output until the next read, so this loads every
  // cycle and keeps a word that has not yet moved on.
  always_ff @(posedge clk) begin
    word_data  <= out_read_data;
    word_first <= read_first;
    word_last  <= read_last;
    word_frame <= read_frame;
  end

  // The word moves on whenever the skid buffer has room before this
  // edge's transfer, so rec_ready never reaches this stage.
  assign word_move = word_valid && !valid2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= read_valid || (word_valid && !word_move);
    end
  end

  // rec_ready reaches only the output register and the skid buffer
  assign transfer = valid0 && rec_ready;
  assign keep0    = transfer ? valid1 : valid0;
  assign keep1    = transfer ? valid2 : valid1;
  assign keep2    = !transfer && valid2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid0          <= 1'b0;
      valid1          <= 1'b0;
      valid2          <= 1'b0;
      rec_first       <= 1'b0;
      rec_last        <= 1'b0;
      rec_frame_start <= 1'b0;
    end else begin
      valid0 <= keep0 || word_move;
      valid1 <= keep1 || (keep0 && word_move);
      valid2 <= keep2 || (keep1 && word_move);
      // Markers load only with a word, so they stay known after reset.
      if (!keep0 && word_move) begin
        {rec_frame_start, rec_last, rec_first} <= {word_frame, word_last, word_first};
      end else if (keep0 && transfer) begin
        {rec_frame_start, rec_last, rec_first} <= marks1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!keep0) begin
      rec_data <= word_data;
    end else if (transfer) begin
      rec_data <= data1;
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

  // Valid falls at the edge where the core enters reset.
  assign rec_valid = valid0 && rst_n;

  // beats delivered
  // Beats read minus beats still held is the count transferred on rec_.
  // It is registered, so base beats are freed one cycle late.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delivered <= 8'd0;
    end else begin
      delivered <= read_pointer - 8'(held);
    end
  end

  // checks
  prediction_aligned : assert property (@(posedge clk) disable iff (!rst_n)
    rres_valid |-> $past(pred_read_pointer[INDEX_W-1:0], 2) == rres_index && $past(pred_read, 2));

  output_in_order : assert property (@(posedge clk) disable iff (!rst_n)
    rres_valid |-> out_written[INDEX_W-1:0] == rres_index);

  output_slot_free : assert property (@(posedge clk) disable iff (!rst_n)
    rres_valid |-> 8'(out_words - read_pointer) < 8'd128);

  prediction_slot_free : assert property (@(posedge clk) disable iff (!rst_n)
    pred_valid |-> 7'(pred_write_pointer[POINTER_W-1 -: 7] - pred_read_pointer[POINTER_W-1 -: 7]) < 7'd112);

  prediction_in_order : assert property (@(posedge clk) disable iff (!rst_n)
    pred_valid |-> pred_write_pointer[INDEX_W-1:0] == pred_index);

  no_word_overwritten : assert property (@(posedge clk) disable iff (!rst_n)
    read_valid && word_valid |-> word_move);

endmodule
