// ----------------------------------------------------------------------
// elenc_tile_ctrl.sv    row issue, back-end start and slot counts
// ----------------------------------------------------------------------

module elenc_tile_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        row_available,
  input  logic        head_first_row,
  input  logic        head_last_row,
  input  logic        head_frame_start,
  input  logic        head_row_start,
  input  logic [1:0]  head_comp,
  output logic        row_issue,

  input  logic [23:0] live_curve_select,
  input  logic [23:0] captured_curve_select,
  input  logic        capture_allowed,
  output logic        capture,
  output logic        curve_read,
  output logic [5:0]  curve_index,

  input  logic        tile_ready,
  input  logic        qp_ready,
  input  logic [4:0]  coef_tiles_done,
  input  logic        count_received,
  output logic        commit,
  output logic [4:0]  committed,
  output logic        commit_frame_start,
  output logic        commit_row_start,
  output logic        rd_start,

  output logic        levels_empty
);

  logic        first_row_issue;
  logic        last_row_issue;
  logic        open_tile;
  logic        rows_done;
  logic [23:0] curve_select;
  logic [4:0]  counts_missing;
  logic [1:0]  starts_pending;
  logic [4:0]  level_tiles;
  logic        slots_free;

  // row issue
  // A tile's first row waits until the tile before it has a committed
  // back-end start, and a frame's first tile waits for the captured set
  // of the frame before it to be taken.
  assign first_row_issue = row_available && head_first_row && !open_tile &&
                           (capture_allowed || !head_frame_start);
  assign row_issue       = first_row_issue || (row_available && !head_first_row);
  assign last_row_issue  = row_issue && head_last_row;

  // curve read and frame capture
  // The capture cycle still reads the live curve selection, since the
  // captured set takes it at this edge.
  assign curve_select = head_frame_start ? live_curve_select : captured_curve_select;
  assign curve_index  = curve_select[6*head_comp +: 6];
  assign curve_read   = first_row_issue;
  assign capture      = first_row_issue && head_frame_start;

  // front-end tile
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_tile <= 1'b0;
      rows_done <= 1'b0;
    end else begin
      if (first_row_issue) begin
        open_tile <= 1'b1;
      end else if (commit) begin
        open_tile <= 1'b0;
      end

      if (commit) begin
        rows_done <= 1'b0;
      end else if (last_row_issue) begin
        rows_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (first_row_issue) begin
      commit_frame_start <= head_frame_start;
      commit_row_start   <= head_row_start;
    end
  end

  // back-end commitment
  // A tile commits with its last row at the earliest, so its start
  // follows the last write of the forward array, and the next tile's rows
  // reach each line only after it is read. Output slot g mod 8 needs no
  // check, because the base beats in flight never exceed eight tiles. A
  // late commitment can leave the start waiting a few cycles for the QP.
  assign level_tiles = committed - coef_tiles_done;
  assign slots_free  = !level_tiles[4] && !counts_missing[4];
  assign commit      = open_tile && (rows_done || last_row_issue) && slots_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      committed      <= 5'd0;
      counts_missing <= 5'd0;
      starts_pending <= 2'd0;
    end else begin
      committed      <= committed + 5'(commit);
      counts_missing <= counts_missing + 5'(commit) - 5'(count_received);
      starts_pending <= starts_pending + 2'(commit) - 2'(rd_start);
    end
  end

  assign rd_start     = starts_pending != 2'd0 && tile_ready && qp_ready;
  assign levels_empty = committed == coef_tiles_done;

  // checks
  start_after_commit : assert property (@(posedge clk) disable iff (!rst_n)
    tile_ready |-> starts_pending != 2'd0 || open_tile);

  starts_bounded : assert property (@(posedge clk) disable iff (!rst_n)
    commit |-> starts_pending != 2'd3);

endmodule
