// ----------------------------------------------------------------------
// elenc_rate_ctrl.sv    tile QP from statistics and bit counts
// ----------------------------------------------------------------------

module elenc_rate_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        bits_valid,
  output logic        bits_ready,
  input  logic [15:0] bits_count,
  output logic        count_received,

  input  logic        capture,
  output logic        capture_allowed,
  input  logic [7:0]  captured_dead_zone,
  input  logic [5:0]  captured_qp_init,
  input  logic [5:0]  captured_qp_min,
  input  logic [5:0]  captured_qp_max,
  input  logic        captured_rc_enable,
  input  logic [19:0] captured_row_budget,
  input  logic [9:0]  captured_row_tiles,

  input  logic        commit,
  input  logic        commit_frame_start,
  input  logic        commit_row_start,

  input  logic        stat_valid,
  input  logic [15:0] stat_est,

  input  logic        quant_start,
  output logic        qp_ready,
  output logic [5:0]  quant_qp,
  output logic [7:0]  quant_dead_zone
);

  // bit-count port
  logic               bits_valid_pin;
  logic [15:0]        bits_count_pin;
  logic               bits_ready_sent;

  // estimate history
  logic signed [16:0] history [0:15];
  logic [3:0]         stat_pointer;
  logic [3:0]         count_pointer;
  logic signed [16:0] history_difference;
  logic [15:0]        estimate_last;
  logic [15:0]        estimate_prior;
  logic               estimate_clk;
  logic [1:0]         outstanding;

  // committed tiles
  logic [1:0]         queue_count;
  logic [1:0]         queue_frame;
  logic [1:0]         queue_row;
  logic               queue_tail;
  logic               trigger;
  logic               busy;

  // frame state
  logic               captured_full;
  logic               frame_clk;
  logic               result_clk;
  logic [4:0]         tile_number;
  logic [3:0]         trigger_pointer;
  logic [7:0]         frame_dead_zone;
  logic [5:0]         frame_qp_init;
  logic [5:0]         frame_qp_min;
  logic [5:0]         frame_qp_max;
  logic               frame_rc_enable;
  logic [19:0]        frame_row_budget;
  logic [9:0]         frame_row_tiles;
  logic signed [27:0] account;

  // pipeline
  logic               stage1_valid;
  logic               stage2_valid;
  logic               stage3_valid;
  logic               stage4_valid;
  logic               stage1_compute;
  logic               stage2_compute;
  logic               stage3_compute;
  logic               stage4_compute;
  logic               stage1_row;
  logic               stage2_row;
  logic               stage3_row;
  logic signed [17:0] stage1_cost;
  logic signed [23:0] stage2_low;
  logic signed [23:0] stage2_high;
  logic signed [29:0] stage3_rest;
  logic signed [29:0] account_sum;
  logic signed [27:0] stage4_account;
  logic signed [6:0]  qp_stepped;
  logic signed [6:0]  qp_floor;
  logic [5:0]         qp_next;

  // bit-count pin registers
  always_ff @(posedge clk) begin
    bits_valid_pin <= bits_valid;
    bits_count_pin <= bits_count;
  end

  // Every count that the coder may send belongs to a tile whose estimate
  // is already held, so the port is ready whenever the core is out of
  // reset.
  assign bits_ready = rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bits_ready_sent <= 1'b0;
    end else begin
      bits_ready_sent <= 1'b1;
    end
  end

  assign count_received = bits_valid_pin && bits_ready_sent;

  // estimate history
  // Entry t mod 16 holds est(t) from the tile's statistics, then
  // bits(t) - est(t) once its count arrives, until tile t + 16 uses it.
  assign history_difference = $signed({1'b0, bits_count_pin}) - history[count_pointer];

  // one clock gate per entry, so an entry needs no hold multiplexer
  for (genvar entry = 0; entry < 16; entry++) begin : g_history
    logic stat_hit;
    logic count_hit;
    logic entry_clk;

    assign stat_hit  = stat_valid && stat_pointer == 4'(entry);
    assign count_hit = count_received && count_pointer == 4'(entry);

    elenc_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (stat_hit || count_hit),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    logic signed [16:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= stat_hit ? $signed({1'b0, stat_est}) : history_difference;
    end

    assign history[entry] = stored;
  end

  elenc_clock_gate u_estimate_gate (
    .clk         (clk),
    .enable      (stat_valid),
    .test_enable (test_enable),
    .gated_clk   (estimate_clk)
  );

  always_ff @(posedge estimate_clk) begin
    estimate_prior <= estimate_last;
    estimate_last  <= stat_est;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_pointer  <= 4'd0;
      count_pointer <= 4'd0;
      outstanding   <= 2'd0;
    end else begin
      stat_pointer  <= stat_pointer + 4'(stat_valid);
      count_pointer <= count_pointer + 4'(count_received);
      outstanding   <= outstanding + 2'(trigger) - 2'(stat_valid);
    end
  end

  // committed tiles, oldest at entry 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count + 2'(commit) - 2'(trigger);
    end
  end

  // the new entry lands after the ones that stay
  assign queue_tail = queue_count[1] || (queue_count[0] && !trigger);

  always_ff @(posedge clk) begin
    if (trigger) begin
      queue_frame[0] <= queue_frame[1];
      queue_row[0]   <= queue_row[1];
    end
    if (commit) begin
      queue_frame[queue_tail] <= commit_frame_start;
      queue_row[queue_tail]   <= commit_row_start;
    end
  end

  // Tile g starts once the statistics of tile g - 2 are in and the QP of
  // tile g - 1 has gone to the quantizer.
  assign busy    = stage1_valid || stage2_valid || stage3_valid || stage4_valid;
  assign trigger = queue_count != 2'd0 && !busy && !qp_ready && outstanding != 2'd2;

  // captured set hand-over
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      captured_full <= 1'b0;
    end else if (capture) begin
      captured_full <= 1'b1;
    end else if (trigger && queue_frame[0]) begin
      captured_full <= 1'b0;
    end
  end

  assign capture_allowed = !captured_full;

  elenc_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (trigger && queue_frame[0]),
    .test_enable (test_enable),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    frame_dead_zone  <= captured_dead_zone;
    frame_qp_init    <= captured_qp_init;
    frame_qp_min     <= captured_qp_min;
    frame_qp_max     <= captured_qp_max;
    frame_rc_enable  <= captured_rc_enable;
    frame_row_budget <= captured_row_budget;
    frame_row_tiles  <= captured_row_tiles;
  end

  // tile number in frame, held at 16
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_number     <= 5'd0;
      trigger_pointer <= 4'd0;
    end else if (trigger) begin
      trigger_pointer <= trigger_pointer + 4'd1;
      if (queue_frame[0]) begin
        tile_number <= 5'd1;
      end else if (!tile_number[4]) begin
        tile_number <= tile_number + 5'd1;
      end
    end
  end

  // pipeline valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
    end else begin
      stage1_valid <= trigger;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
    end
  end

  // stage 1: cost
  // Each stage holds a tile for one cycle only, so no stage needs an
  // enable.
  always_ff @(posedge clk) begin
    stage1_row     <= queue_row[0];
    stage1_compute <= !queue_frame[0] && frame_rc_enable && tile_number >= 5'd2;
    stage1_cost    <= $signed({2'd0, outstanding[0] ? estimate_last : estimate_prior}) +
                      (tile_number[4] ? 18'(history[trigger_pointer]) : 18'sd0);
  end

  // stage 2: partial products
  always_ff @(posedge clk) begin
    stage2_row     <= stage1_row;
    stage2_compute <= stage1_compute;
    stage2_low     <= stage1_cost * $signed({1'b0, frame_row_tiles[4:0]});
    stage2_high    <= stage1_cost * $signed({1'b0, frame_row_tiles[9:5]});
  end

  // stage 3: budget less cost
  always_ff @(posedge clk) begin
    stage3_row     <= stage2_row;
    stage3_compute <= stage2_compute;
    stage3_rest    <= $signed({10'd0, frame_row_budget}) - 30'(stage2_low) - (30'(stage2_high) <<< 5);
  end

  // stage 4: row account
  assign account_sum = (stage3_row ? 30'sd0 : 30'(account)) + stage3_rest;

  always_ff @(posedge clk) begin
    stage4_compute <= stage3_compute;
    if (account_sum[29:27] == 3'b000 || account_sum[29:27] == 3'b111) begin
      stage4_account <= account_sum[27:0];
    end else begin
      stage4_account <= {account_sum[29], {27{!account_sum[29]}}};
    end
  end

  // stage 5: step and clip
  always_comb begin
    if (stage4_account < 0) begin
      qp_stepped = $signed({1'b0, quant_qp}) + 7'sd1;
    end else if (stage4_account > $signed({8'd0, frame_row_budget})) begin
      qp_stepped = $signed({1'b0, quant_qp}) - 7'sd1;
    end else begin
      qp_stepped = $signed({1'b0, quant_qp});
    end
    qp_floor = qp_stepped < $signed({1'b0, frame_qp_min}) ? $signed({1'b0, frame_qp_min}) : qp_stepped;
    qp_next  = qp_floor > $signed({1'b0, frame_qp_max}) ? frame_qp_max : qp_floor[5:0];
  end

  // The QP register also holds QP(n - 1) for the next step. A tile that
  // takes QP_INIT leaves the account at zero, which is A(1) for the
  // second tile of a frame.
  elenc_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (stage4_valid),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    quant_dead_zone <= frame_dead_zone;
    quant_qp        <= stage4_compute ? qp_next : frame_qp_init;
    account         <= stage4_compute ? stage4_account : 28'sd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      qp_ready <= 1'b0;
    end else if (stage4_valid) begin
      qp_ready <= 1'b1;
    end else if (quant_start) begin
      qp_ready <= 1'b0;
    end
  end

  // checks
  qp_ready_at_quantizer : assert property (@(posedge clk) disable iff (!rst_n)
    quant_start |-> qp_ready);

  committed_tiles_held : assert property (@(posedge clk) disable iff (!rst_n)
    commit |-> queue_count != 2'd2 || trigger);

  statistics_expected : assert property (@(posedge clk) disable iff (!rst_n)
    stat_valid |-> outstanding != 2'd0 || trigger);

endmodule
