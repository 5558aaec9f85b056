// ----------------------------------------------------------------------
// tundra_elenc.sv    HDR enhancement-layer residual encoder top
// ----------------------------------------------------------------------

module tundra_elenc
  import elenc_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        pclk,
  input  logic        presetn,

  input  logic        src_valid,
  output logic        src_ready,
  input  logic [47:0] src_data,

  input  logic        base_valid,
  output logic        base_ready,
  input  logic [39:0] base_data,
  input  logic        base_frame_start,
  input  logic        base_row_start,
  input  logic [1:0]  base_comp,

  output logic        coef_valid,
  input  logic        coef_ready,
  output logic [63:0] coef_data,
  output logic [5:0]  coef_qp,
  output logic        coef_first,
  output logic        coef_last,
  output logic        coef_frame_start,

  output logic        rec_valid,
  input  logic        rec_ready,
  output logic [47:0] rec_data,
  output logic        rec_first,
  output logic        rec_last,
  output logic        rec_frame_start,

  input  logic        bits_valid,
  output logic        bits_ready,
  input  logic [15:0] bits_count,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  input  logic [2:0]  apb_pprot,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  input  logic        scan_en,
  input  logic        test_mode
);

  // ====================================================================
  // Signals
  // ====================================================================

  localparam int INDEX_W = index_width(LANES);

  // identifier, variant in the low byte
  localparam logic [31:0] BLOCK_ID = LANES == 4 ? 32'h454C_0101 : 32'h454C_0100;

  // resets
  logic                core_released;
  logic                core_reset_n;
  logic                apb_released;
  logic                apb_reset_n;

  // register crossing
  logic                request;
  logic [9:0]          request_address;
  logic                request_write;
  logic [3:0]          request_strobe;
  logic [31:0]         request_write_data;
  logic                acknowledge;
  logic [31:0]         acknowledge_read_data;
  logic                acknowledge_error;

  // frame registers
  logic                capture;
  logic                capture_allowed;
  logic [23:0]         live_curve_select;
  logic [23:0]         captured_curve_select;
  logic [7:0]          captured_dead_zone;
  logic [5:0]          captured_qp_init;
  logic [5:0]          captured_qp_min;
  logic [5:0]          captured_qp_max;
  logic                captured_rc_enable;
  logic [19:0]         captured_row_budget;
  logic [9:0]          captured_row_tiles;
  logic                idle;

  // curve access
  logic                curve_request;
  logic                curve_write;
  logic [5:0]          curve_access_index;
  logic [2:0]          curve_piece;
  logic [31:0]         curve_write_data;
  logic                curve_done;
  logic [31:0]         curve_read_data;
  logic                curve_read;
  logic [5:0]          curve_index;
  logic [255:0]        curve;

  // front end
  logic                row_issue;
  logic                row_available;
  logic                row_offered;
  logic                head_first_row;
  logic                head_last_row;
  logic                head_frame_start;
  logic                head_row_start;
  logic [1:0]          head_comp;
  logic                issue_valid;
  logic [INDEX_W-1:0]  issue_index;
  logic [LANES*12-1:0] issue_src;
  logic [LANES*10-1:0] issue_base;
  logic                drained;

  // tile control
  logic                commit;
  logic [4:0]          committed;
  logic                commit_frame_start;
  logic                commit_row_start;
  logic                rd_start;
  logic                levels_empty;
  logic [4:0]          coef_tiles_done;
  logic [7:0]          rec_delivered;
  logic                count_received;

  // rate control
  logic                quant_start;
  logic                qp_ready;
  logic [5:0]          quant_qp;
  logic [7:0]          quant_dead_zone;

  // datapath
  logic                pred_valid;
  logic [INDEX_W-1:0]  pred_index;
  logic [LANES*12-1:0] pred_data;
  logic                res_valid;
  logic [INDEX_W-1:0]  res_index;
  logic [LANES*13-1:0] res_data;
  logic                row_valid;
  logic [INDEX_W-1:0]  row_index;
  logic [LANES*16-1:0] row_data;
  logic                forward_valid;
  logic [INDEX_W-1:0]  forward_index;
  logic [8*16-1:0]     forward_data;
  logic                tile_ready;
  logic                col_valid;
  logic [INDEX_W-1:0]  col_index;
  logic [LANES*16-1:0] col_data;
  logic                level_valid;
  logic [INDEX_W-1:0]  level_index;
  logic [LANES*16-1:0] level_data;
  logic [5:0]          level_qp;
  logic                stat_valid;
  logic [15:0]         stat_est;
  logic                zz_valid;
  logic [3:0]          zz_index;
  logic [63:0]         zz_data;
  logic [5:0]          zz_qp;
  logic                dequant_valid;
  logic [INDEX_W-1:0]  dequant_index;
  logic [LANES*16-1:0] dequant_data;
  logic                icol_valid;
  logic [INDEX_W-1:0]  icol_index;
  logic [LANES*16-1:0] icol_data;
  logic                inverse_valid;
  logic [INDEX_W-1:0]  inverse_index;
  logic [8*16-1:0]     inverse_data;
  logic                rres_valid;
  logic [INDEX_W-1:0]  rres_index;
  logic [LANES*16-1:0] rres_data;
  logic                inverse_first;
  logic                pred_start;

  // ====================================================================
  // Resets
  // ====================================================================

  // Synchronizer flops have no reset of their own. Each domain enters
  // and leaves reset at the second edge, and test mode holds both
  // released so scan shift reaches every flop.
  elenc_sync u_core_reset_sync (
    .clk      (core_clk),
    .async_in (core_rst_n),
    .sync_out (core_released)
  );

  elenc_sync u_apb_reset_sync (
    .clk      (pclk),
    .async_in (presetn),
    .sync_out (apb_released)
  );

  assign core_reset_n = core_released || test_mode;
  assign apb_reset_n  = apb_released || test_mode;

  // scan chains are stitched after synthesis
  assign scan_out = 16'd0;

  // ====================================================================
  // APB and registers
  // ====================================================================

  elenc_apb_if u_apb_if (
    .clk                   (pclk),
    .rst_n                 (apb_reset_n),
    .test_enable           (scan_en),
    .core_running_async    (core_released),
    .apb_psel              (apb_psel),
    .apb_penable           (apb_penable),
    .apb_pwrite            (apb_pwrite),
    .apb_paddr             (apb_paddr),
    .apb_pwdata            (apb_pwdata),
    .apb_pstrb             (apb_pstrb),
    .apb_prdata            (apb_prdata),
    .apb_pready            (apb_pready),
    .apb_pslverr           (apb_pslverr),
    .request               (request),
    .request_address       (request_address),
    .request_write         (request_write),
    .request_strobe        (request_strobe),
    .request_write_data    (request_write_data),
    .acknowledge_async     (acknowledge),
    .acknowledge_read_data (acknowledge_read_data),
    .acknowledge_error     (acknowledge_error)
  );

  elenc_regs #(
    .BLOCK_ID (BLOCK_ID)
  ) u_regs (
    .clk                   (core_clk),
    .rst_n                 (core_reset_n),
    .test_enable           (scan_en),
    .request_async         (request),
    .request_address       (request_address),
    .request_write         (request_write),
    .request_strobe        (request_strobe),
    .request_write_data    (request_write_data),
    .acknowledge           (acknowledge),
    .acknowledge_read_data (acknowledge_read_data),
    .acknowledge_error     (acknowledge_error),
    .idle                  (idle),
    .capture               (capture),
    .live_curve_select     (live_curve_select),
    .captured_curve_select (captured_curve_select),
    .captured_dead_zone    (captured_dead_zone),
    .captured_qp_init      (captured_qp_init),
    .captured_qp_min       (captured_qp_min),
    .captured_qp_max       (captured_qp_max),
    .captured_rc_enable    (captured_rc_enable),
    .captured_row_budget   (captured_row_budget),
    .captured_row_tiles    (captured_row_tiles),
    .curve_request         (curve_request),
    .curve_write           (curve_write),
    .curve_index           (curve_access_index),
    .curve_piece           (curve_piece),
    .curve_write_data      (curve_write_data),
    .curve_done            (curve_done),
    .curve_read_data       (curve_read_data)
  );

  // no tile from the input pins to the output pins
  assign idle = drained && levels_empty;

  // ====================================================================
  // Front end
  // ====================================================================

  elenc_in_buffer #(
    .LANES (LANES)
  ) u_in_buffer (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .src_valid        (src_valid),
    .src_ready        (src_ready),
    .src_data         (src_data),
    .base_valid       (base_valid),
    .base_ready       (base_ready),
    .base_data        (base_data),
    .base_frame_start (base_frame_start),
    .base_row_start   (base_row_start),
    .base_comp        (base_comp),
    .rec_delivered    (rec_delivered),
    .row_issue        (row_issue),
    .row_available    (row_available),
    .head_first_row   (head_first_row),
    .head_last_row    (head_last_row),
    .head_frame_start (head_frame_start),
    .head_row_start   (head_row_start),
    .head_comp        (head_comp),
    .issue_valid      (issue_valid),
    .issue_index      (issue_index),
    .issue_src        (issue_src),
    .issue_base       (issue_base),
    .drained          (drained)
  );

  elenc_tile_ctrl u_tile_ctrl (
    .clk                   (core_clk),
    .rst_n                 (core_reset_n),
    .row_available         (row_offered),
    .head_first_row        (head_first_row),
    .head_last_row         (head_last_row),
    .head_frame_start      (head_frame_start),
    .head_row_start        (head_row_start),
    .head_comp             (head_comp),
    .row_issue             (row_issue),
    .live_curve_select     (live_curve_select),
    .captured_curve_select (captured_curve_select),
    .capture_allowed       (capture_allowed),
    .capture               (capture),
    .curve_read            (curve_read),
    .curve_index           (curve_index),
    .tile_ready            (tile_ready),
    .qp_ready              (qp_ready),
    .coef_tiles_done       (coef_tiles_done),
    .count_received        (count_received),
    .commit                (commit),
    .committed             (committed),
    .commit_frame_start    (commit_frame_start),
    .commit_row_start      (commit_row_start),
    .rd_start              (rd_start),
    .levels_empty          (levels_empty)
  );

  elenc_curve_store u_curve_store (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .tile_read         (curve_read),
    .tile_curve        (curve_index),
    .curve             (curve),
    .access_request    (curve_request),
    .access_write      (curve_write),
    .access_curve      (curve_access_index),
    .access_piece      (curve_piece),
    .access_write_data (curve_write_data),
    .access_done       (curve_done),
    .access_read_data  (curve_read_data)
  );

  elenc_mapper #(
    .LANES (LANES)
  ) u_mapper (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .in_valid   (issue_valid),
    .in_index   (issue_index),
    .in_src     (issue_src),
    .in_base    (issue_base),
    .curve      (curve),
    .pred_valid (pred_valid),
    .pred_index (pred_index),
    .pred_data  (pred_data),
    .res_valid  (res_valid),
    .res_index  (res_index),
    .res_data   (res_data)
  );

  elenc_dct_row #(
    .LANES (LANES)
  ) u_dct_row (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .in_valid  (res_valid),
    .in_index  (res_index),
    .in_data   (res_data),
    .out_valid (row_valid),
    .out_index (row_index),
    .out_data  (row_data)
  );

  elenc_transpose #(
    .LANES      (LANES),
    .AUTO_START (1'b0)
  ) u_transpose_fwd (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .test_enable (scan_en),
    .wr_valid    (row_valid),
    .wr_index    (row_index),
    .wr_data     (row_data),
    .rd_start    (rd_start),
    .rd_valid    (forward_valid),
    .rd_index    (forward_index),
    .rd_data     (forward_data),
    .tile_ready  (tile_ready)
  );

  // ====================================================================
  // Back end
  // ====================================================================

  elenc_dct_col #(
    .LANES (LANES)
  ) u_dct_col (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .in_valid  (forward_valid),
    .in_index  (forward_index),
    .in_data   (forward_data),
    .out_valid (col_valid),
    .out_index (col_index),
    .out_data  (col_data)
  );

  // the quantizer takes the tile QP with the tile's first beat
  assign quant_start = col_valid && col_index == '0;

  elenc_quant #(
    .LANES (LANES)
  ) u_quant (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .in_valid   (col_valid),
    .in_index   (col_index),
    .in_data    (col_data),
    .qp         (quant_qp),
    .dead_zone  (quant_dead_zone),
    .out_valid  (level_valid),
    .out_index  (level_index),
    .out_data   (level_data),
    .out_qp     (level_qp),
    .stat_valid (stat_valid),
    .stat_nz    (),
    .stat_msum  (),
    .stat_est   (stat_est)
  );

  elenc_zigzag #(
    .LANES (LANES)
  ) u_zigzag (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .test_enable (scan_en),
    .in_valid    (level_valid),
    .in_index    (level_index),
    .in_data     (level_data),
    .in_qp       (level_qp),
    .zz_valid    (zz_valid),
    .zz_index    (zz_index),
    .zz_data     (zz_data),
    .zz_qp       (zz_qp)
  );

  elenc_level_store u_level_store (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .commit             (commit),
    .commit_slot        (committed[3:0]),
    .commit_frame_start (commit_frame_start),
    .zz_valid           (zz_valid),
    .zz_index           (zz_index),
    .zz_data            (zz_data),
    .zz_qp              (zz_qp),
    .coef_valid         (coef_valid),
    .coef_ready         (coef_ready),
    .coef_data          (coef_data),
    .coef_qp            (coef_qp),
    .coef_first         (coef_first),
    .coef_last          (coef_last),
    .coef_frame_start   (coef_frame_start),
    .tiles_done         (coef_tiles_done)
  );

  elenc_dequant #(
    .LANES (LANES)
  ) u_dequant (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .in_valid  (level_valid),
    .in_index  (level_index),
    .in_data   (level_data),
    .in_qp     (level_qp),
    .out_valid (dequant_valid),
    .out_index (dequant_index),
    .out_data  (dequant_data)
  );

  elenc_idct_col #(
    .LANES (LANES)
  ) u_idct_col (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .in_valid  (dequant_valid),
    .in_index  (dequant_index),
    .in_data   (dequant_data),
    .out_valid (icol_valid),
    .out_index (icol_index),
    .out_data  (icol_data)
  );

  elenc_transpose #(
    .LANES      (LANES),
    .AUTO_START (1'b1)
  ) u_transpose_inv (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .test_enable (scan_en),
    .wr_valid    (icol_valid),
    .wr_index    (icol_index),
    .wr_data     (icol_data),
    .rd_start    (1'b0),
    .rd_valid    (inverse_valid),
    .rd_index    (inverse_index),
    .rd_data     (inverse_data),
    .tile_ready  ()
  );

  elenc_idct_row #(
    .LANES (LANES)
  ) u_idct_row (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .in_valid  (inverse_valid),
    .in_index  (inverse_index),
    .in_data   (inverse_data),
    .out_valid (rres_valid),
    .out_index (rres_index),
    .out_data  (rres_data)
  );

  // The prediction read runs two cycles ahead of the inverse row pass,
  // one for the SRAM and one for its output register.
  assign inverse_first = inverse_valid && inverse_index == '0;

  if (idct_row_latency(LANES) == 2) begin : g_pred_start
    assign pred_start = inverse_first;
  end else begin : g_pred_start_delayed
    localparam int DELAY = idct_row_latency(LANES) - 2;

    logic [DELAY-1:0] delay_line;

    always_ff @(posedge core_clk) begin
      if (!core_reset_n) begin
        delay_line <= '0;
      end else begin
        delay_line <= DELAY'({delay_line, inverse_first});
      end
    end

    assign pred_start = delay_line[DELAY-1];
  end

  elenc_recon #(
    .LANES (LANES)
  ) u_recon (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .commit             (commit),
    .commit_slot        (committed[2:0]),
    .commit_frame_start (commit_frame_start),
    .pred_valid         (pred_valid),
    .pred_index         (pred_index),
    .pred_data          (pred_data),
    .pred_start         (pred_start),
    .rres_valid         (rres_valid),
    .rres_index         (rres_index),
    .rres_data          (rres_data),
    .rec_valid          (rec_valid),
    .rec_ready          (rec_ready),
    .rec_data           (rec_data),
    .rec_first          (rec_first),
    .rec_last           (rec_last),
    .rec_frame_start    (rec_frame_start),
    .delivered          (rec_delivered)
  );

  elenc_rate_ctrl u_rate_ctrl (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .test_enable         (scan_en),
    .bits_valid          (bits_valid),
    .bits_ready          (bits_ready),
    .bits_count          (bits_count),
    .count_received      (count_received),
    .capture             (capture),
    .capture_allowed     (capture_allowed),
    .captured_dead_zone  (captured_dead_zone),
    .captured_qp_init    (captured_qp_init),
    .captured_qp_min     (captured_qp_min),
    .captured_qp_max     (captured_qp_max),
    .captured_rc_enable  (captured_rc_enable),
    .captured_row_budget (captured_row_budget),
    .captured_row_tiles  (captured_row_tiles),
    .commit              (commit),
    .commit_frame_start  (commit_frame_start),
    .commit_row_start    (commit_row_start),
    .stat_valid          (stat_valid),
    .stat_est            (stat_est),
    .quant_start         (quant_start),
    .qp_ready            (qp_ready),
    .quant_qp            (quant_qp),
    .quant_dead_zone     (quant_dead_zone)
  );

  // ====================================================================
  // Read start hold
  // ====================================================================

  // At four lanes the loop from the read start of tile g - 2 through its
  // statistics, the trigger and the QP to the read start of tile g has
  // two cycles to spare. The first row of tile g + 1 reaches the forward
  // array ROW_TO_ARRAY cycles after its issue, so it issues only when
  // the QP of tile g is due by then, and a late QP stalls the front end
  // instead of letting that row overwrite a column still to be read.
  if (LANES == 4) begin : g_start_hold
    localparam int QP_LATENCY   = 5;
    localparam int LOOP_CYCLES  = stat_offset(LANES) + 1 + QP_LATENCY;
    localparam int ROW_TO_ARRAY = 2 + fe_latency(LANES);
    localparam int SAFE_AGE     = LOOP_CYCLES - ROW_TO_ARRAY;

    logic [1:0] starts_pending;
    logic [4:0] last_start_age;
    logic [4:0] prior_start_age;
    logic       start_hold;

    // cycles since the last two read starts, held at 31
    always_ff @(posedge core_clk) begin
      if (!core_reset_n) begin
        starts_pending  <= 2'd0;
        last_start_age  <= 5'd31;
        prior_start_age <= 5'd31;
      end else begin
        starts_pending <= starts_pending + 2'(commit) - 2'(rd_start);

        if (rd_start) begin
          last_start_age  <= 5'd1;
          prior_start_age <= last_start_age == 5'd31 ? 5'd31 : last_start_age + 5'd1;
        end else begin
          last_start_age  <= last_start_age == 5'd31 ? 5'd31 : last_start_age + 5'd1;
          prior_start_age <= prior_start_age == 5'd31 ? 5'd31 : prior_start_age + 5'd1;
        end
      end
    end

    // With one tile waiting for its read, the start before last belongs
    // to the tile whose statistics its QP needs.
    assign start_hold  = head_first_row &&
                         (starts_pending > 2'd1 ||
                          (starts_pending == 2'd1 && !rd_start && prior_start_age < 5'(SAFE_AGE)));
    assign row_offered = row_available && !start_hold;

    start_hold_window : assert property (@(posedge core_clk) disable iff (!core_reset_n)
      starts_pending <= 2'd2);
  end else begin : g_no_start_hold
    assign row_offered = row_available;
  end

endmodule
