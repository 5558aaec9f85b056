// ----------------------------------------------------------------------
// elenc_regs.sv    control registers and frame capture
// ----------------------------------------------------------------------

module elenc_regs #(
  parameter logic [31:0] BLOCK_ID = 32'h454C_0100
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        request_async,
  input  logic [9:0]  request_address,
  input  logic        request_write,
  input  logic [3:0]  request_strobe,
  input  logic [31:0] request_write_data,
  output logic        acknowledge,
  output logic [31:0] acknowledge_read_data,
  output logic        acknowledge_error,

  input  logic        idle,
  input  logic        capture,
  output logic [23:0] live_curve_select,
  output logic [23:0] captured_curve_select,
  output logic [7:0]  captured_dead_zone,
  output logic [5:0]  captured_qp_init,
  output logic [5:0]  captured_qp_min,
  output logic [5:0]  captured_qp_max,
  output logic        captured_rc_enable,
  output logic [19:0] captured_row_budget,
  output logic [9:0]  captured_row_tiles,

  output logic        curve_request,
  output logic        curve_write,
  output logic [5:0]  curve_index,
  output logic [2:0]  curve_piece,
  output logic [31:0] curve_write_data,
  input  logic        curve_done,
  input  logic [31:0] curve_read_data
);

  localparam logic [5:0]  QP_LIMIT = 6'd51;

  localparam logic [2:0] ADDRESS_ID         = 3'd0;
  localparam logic [2:0] ADDRESS_STATUS     = 3'd1;
  localparam logic [2:0] ADDRESS_CURVE_SEL  = 3'd2;
  localparam logic [2:0] ADDRESS_QUANT      = 3'd3;
  localparam logic [2:0] ADDRESS_RC_QP      = 3'd4;
  localparam logic [2:0] ADDRESS_RC_BUDGET  = 3'd5;
  localparam logic [2:0] ADDRESS_ROW_TILES  = 3'd6;

  logic        request_seen;
  logic        armed;
  logic        serve;
  logic        refuse;
  logic        curve_hit;
  logic        register_hit;
  logic        writable;
  logic        strobe_full;
  logic        register_write;
  logic        register_error;
  logic        register_done;
  logic [31:0] register_value;

  logic [7:0]  dead_zone;
  logic [5:0]  qp_init;
  logic [5:0]  qp_min;
  logic [5:0]  qp_max;
  logic        rc_enable;
  logic [19:0] row_budget;
  logic [9:0]  row_tiles;
  logic        captured;
  logic [7:0]  frames;
  logic        idle_seen;
  logic        read_clk;
  logic        capture_clk;
  logic [6:2]  frame_clk;

  // request synchronizer
  // The request and its acknowledge are not reset with the core, so a
  // transfer served just before a core reset still completes, and one
  // caught by the reset is refused with an error.
  elenc_sync u_request_sync (
    .clk      (clk),
    .async_in (request_async),
    .sync_out (request_seen)
  );

  // A request seen during reset, or still up when the core leaves
  // reset, is refused rather than served with reset values.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (!request_seen) begin
      armed <= 1'b1;
    end
  end

  // address decode
  assign serve          = request_seen && !acknowledge && armed;
  assign refuse         = request_seen && !acknowledge && !armed;
  assign strobe_full    = request_strobe == 4'b1111;
  assign curve_hit      = request_address[9];
  assign register_hit   = !request_address[9] && request_address[8:3] == 6'd0 && request_address[2:0] != 3'd7;
  assign writable       = register_hit && request_address[2:0] >= ADDRESS_CURVE_SEL;
  assign register_error = request_write ? !(writable && strobe_full) : !register_hit;

  // curve access
  // A curve write without every byte lane fails at once, with no access.
  assign curve_request    = serve && curve_hit && (strobe_full || !request_write);
  assign curve_write      = request_write;
  assign curve_index      = request_address[8:3];
  assign curve_piece      = request_address[2:0];
  assign curve_write_data = request_write_data;

  assign register_done  = serve && !curve_request;
  assign register_write = register_done && request_write && !register_error;

  // read multiplexer
  always_comb begin
    register_value = 32'd0;
    case (request_address[2:0])
      ADDRESS_ID:        register_value = BLOCK_ID;
      ADDRESS_STATUS:    register_value = {16'd0, frames, 6'd0, captured, idle_seen};
      ADDRESS_CURVE_SEL: register_value = {2'd0, live_curve_select[23:18], 2'd0, live_curve_select[17:12],
                                           2'd0, live_curve_select[11:6],  2'd0, live_curve_select[5:0]};
      ADDRESS_QUANT:     register_value = {24'd0, dead_zone};
      ADDRESS_RC_QP:     register_value = {rc_enable, 9'd0, qp_max, 2'd0, qp_min, 2'd0, qp_init};
      ADDRESS_RC_BUDGET: register_value = {12'd0, row_budget};
      ADDRESS_ROW_TILES: register_value = {22'd0, row_tiles};
      default:           register_value = 32'd0;
    endcase
  end

  // acknowledge
  always_ff @(posedge clk) begin
    if (!request_seen) begin
      acknowledge <= 1'b0;
    end else if (register_done || curve_done || refuse) begin
      acknowledge <= 1'b1;
    end
  end

  // Read data and error have no reset, so a read acknowledged just
  // before a core reset still returns its data.
  always_ff @(posedge clk) begin
    if (refuse) begin
      acknowledge_error <= 1'b1;
    end else if (curve_done) begin
      acknowledge_error <= 1'b0;
    end else if (register_done) begin
      acknowledge_error <= register_error;
    end
  end

  elenc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      ((curve_done || register_done) && !request_write),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    acknowledge_read_data <= curve_done ? curve_read_data : register_value;
  end

  // frame registers
  // Each register has its own clock gate, open in reset for the reset
  // value and otherwise only for a write to it.
  for (genvar index = 2; index <= 6; index++) begin : g_frame_gate
    elenc_clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || (register_write && request_address[2:0] == 3'(index))),
      .test_enable (test_enable),
      .gated_clk   (frame_clk[index])
    );
  end

  always_ff @(posedge frame_clk[ADDRESS_CURVE_SEL]) begin
    if (!rst_n) begin
      live_curve_select <= 24'd0;
    end else begin
      live_curve_select <= {request_write_data[29:24], request_write_data[21:16],
                            request_write_data[13:8],  request_write_data[5:0]};
    end
  end

  always_ff @(posedge frame_clk[ADDRESS_QUANT]) begin
    if (!rst_n) begin
      dead_zone <= 8'h55;
    end else begin
      dead_zone <= request_write_data[7:0];
    end
  end

  always_ff @(posedge frame_clk[ADDRESS_RC_QP]) begin
    if (!rst_n) begin
      qp_init   <= 6'd0;
      qp_min    <= 6'd0;
      qp_max    <= QP_LIMIT;
      rc_enable <= 1'b0;
    end else begin
      qp_init   <= request_write_data[5:0];
      qp_min    <= request_write_data[13:8];
      qp_max    <= request_write_data[21:16];
      rc_enable <= request_write_data[31];
    end
  end

  always_ff @(posedge frame_clk[ADDRESS_RC_BUDGET]) begin
    if (!rst_n) begin
      row_budget <= 20'd0;
    end else begin
      row_budget <= request_write_data[19:0];
    end
  end

  always_ff @(posedge frame_clk[ADDRESS_ROW_TILES]) begin
    if (!rst_n) begin
      row_tiles <= 10'd1;
    end else begin
      row_tiles <= request_write_data[9:0];
    end
  end

  // captured set
  // QP fields above 51 are kept as written and used as 51.
  elenc_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    captured_curve_select <= live_curve_select;
    captured_dead_zone    <= dead_zone;
    captured_qp_init      <= qp_init > QP_LIMIT ? QP_LIMIT : qp_init;
    captured_qp_min       <= qp_min  > QP_LIMIT ? QP_LIMIT : qp_min;
    captured_qp_max       <= qp_max  > QP_LIMIT ? QP_LIMIT : qp_max;
    captured_rc_enable    <= rc_enable;
    captured_row_budget   <= row_budget;
    captured_row_tiles    <= row_tiles;
  end

  // status
  // A frame register write in the capture cycle leaves CAPTURED clear,
  // because the capture took the value before the write.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      captured  <= 1'b0;
      frames    <= 8'd0;
      idle_seen <= 1'b1;
    end else begin
      idle_seen <= idle;
      if (register_write) begin
        captured <= 1'b0;
      end else if (capture) begin
        captured <= 1'b1;
      end
      if (capture) begin
        frames <= frames + 8'd1;
      end
    end
  end

endmodule
