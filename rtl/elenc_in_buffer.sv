// ----------------------------------------------------------------------
// elenc_in_buffer.sv    input registers, tile buffers and row reads
// ----------------------------------------------------------------------

module elenc_in_buffer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        src_valid,
  output logic        src_ready,
  input  logic [47:0] src_data,
  input  logic        base_valid,
  output logic        base_ready,
  input  logic [39:0] base_data,
  input  logic        base_frame_start,
  input  logic        base_row_start,
  input  logic [1:0]  base_comp,

  input  logic [7:0]  rec_delivered,

  input  logic        row_issue,
  output logic        row_available,
  output logic        head_first_row,
  output logic        head_last_row,
  output logic        head_frame_start,
  output logic        head_row_start,
  output logic [1:0]  head_comp,

  output logic        issue_valid,
  output logic [3:0]  issue_index,
  output logic [47:0] issue_src,
  output logic [39:0] issue_base,

  output logic        drained
);

  logic        src_valid_pin;
  logic        src_ready_sent;
  logic [47:0] src_data_pin;
  logic        base_valid_pin;
  logic        base_ready_sent;
  logic [39:0] base_data_pin;
  logic        base_frame_start_pin;
  logic        base_row_start_pin;
  logic [1:0]  base_comp_pin;

  logic        src_ready_held;
  logic        base_ready_held;
  logic        src_take;
  logic        base_take;
  logic [6:0]  src_write_pointer;
  logic [6:0]  base_write_pointer;
  logic [7:0]  src_pending;
  logic [7:0]  base_pending;
  logic [7:0]  base_accepted;
  logic [7:0]  src_room;
  logic [7:0]  base_room;

  logic        first_tile;
  logic        tile_frame_start;
  logic [3:0]  side_table [0:7];

  logic        second_beat;
  logic        read_beat;
  logic        read_valid;
  logic [3:0]  read_index;
  logic [6:0]  read_pointer;
  logic        src_row_present;
  logic        base_row_present;
  logic [47:0] src_read_data;
  logic [39:0] base_read_data;

  // pin registers
  always_ff @(posedge clk) begin
    src_valid_pin        <= src_valid;
    src_data_pin         <= src_data;
    base_valid_pin       <= base_valid;
    base_data_pin        <= base_data;
    base_frame_start_pin <= base_frame_start;
    base_row_start_pin   <= base_row_start;
    base_comp_pin        <= base_comp;
  end

  // The ready seen by the source in the capture cycle is kept beside
  // the pin registers, so a transfer is known one cycle after its edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      src_ready_sent  <= 1'b0;
      base_ready_sent <= 1'b0;
    end else begin
      src_ready_sent  <= src_ready;
      base_ready_sent <= base_ready;
    end
  end

  assign src_take  = src_valid_pin && src_ready_sent;
  assign base_take = base_valid_pin && base_ready_sent;

  // tile buffers
  elenc_regfile #(
    .WIDTH (48)
  ) u_src_ram (
    .clk           (clk),
    .write_enable  (src_take),
    .write_address (src_write_pointer),
    .write_data    (src_data_pin),
    .read_enable   (read_beat),
    .read_address  (read_pointer),
    .read_data     (src_read_data)
  );

  elenc_regfile #(
    .WIDTH (40)
  ) u_base_ram (
    .clk           (clk),
    .write_enable  (base_take),
    .write_address (base_write_pointer),
    .write_data    (base_data_pin),
    .read_enable   (read_beat),
    .read_address  (read_pointer),
    .read_data     (base_read_data)
  );

  // write pointers and fill
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      src_write_pointer  <= 7'd0;
      base_write_pointer <= 7'd0;
      src_pending        <= 8'd0;
      base_pending       <= 8'd0;
      base_accepted      <= 8'd0;
    end else begin
      src_write_pointer  <= src_write_pointer + 7'(src_take);
      base_write_pointer <= base_write_pointer + 7'(base_take);
      src_pending        <= src_pending + 8'(src_take) - 8'(read_beat);
      base_pending       <= base_pending + 8'(base_take) - 8'(read_beat);
      base_accepted      <= base_accepted + 8'(base_take);
    end
  end

  // ready
  // Each count adds the beat in the pin register and the one that the
  // present ready can still bring, so bit 7 set means no room. The base
  // count runs up to the rec_ port, which also bounds the base buffer.
  assign src_room  = src_pending + 8'(src_take) + 8'(src_ready);
  assign base_room = base_accepted - rec_delivered + 8'(base_take) + 8'(base_ready);

  // The readies rest high in reset and are gated by it, so they fall at
  // the edge where the core enters reset and are high right after it
  // leaves.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      src_ready_held  <= 1'b1;
      base_ready_held <= 1'b1;
    end else begin
      src_ready_held  <= !src_room[7];
      base_ready_held <= !base_room[7];
    end
  end

  assign src_ready  = src_ready_held && rst_n;
  assign base_ready = base_ready_held && rst_n;

  // sideband table
  // The first tile after reset starts a frame, and a frame start is
  // also a row start.
  assign tile_frame_start = base_frame_start_pin || first_tile;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_tile <= 1'b1;
    end else if (base_take && base_write_pointer[3:0] == 4'd0) begin
      first_tile <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (base_take && base_write_pointer[3:0] == 4'd0) begin
      side_table[base_write_pointer[6:4]] <= {tile_frame_start, base_row_start_pin || tile_frame_start, base_comp_pin};
    end
  end

  // row reads
  // Both beats of a row are read back to back, so a row is offered only
  // when both streams hold it, counting a beat still in the pin register.
  assign src_row_present  = src_pending[7:1] != 7'd0 || (src_pending[0] && src_take);
  assign base_row_present = base_pending[7:1] != 7'd0 || (base_pending[0] && base_take);
  assign row_available    = src_row_present && base_row_present && !second_beat;
  assign read_beat        = row_issue || second_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_beat  <= 1'b0;
      read_pointer <= 7'd0;
    end else begin
      second_beat  <= row_issue;
      read_pointer <= read_pointer + 7'(read_beat);
    end
  end

  assign head_first_row   = read_pointer[3:0] == 4'd0;
  assign head_last_row    = read_pointer[3:0] == 4'd14;
  assign head_frame_start = side_table[read_pointer[6:4]][3];
  assign head_row_start   = side_table[read_pointer[6:4]][2];
  assign head_comp        = side_table[read_pointer[6:4]][1:0];

  // read stage and SRAM output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid  <= 1'b0;
      issue_valid <= 1'b0;
    end else begin
      read_valid  <= read_beat;
      issue_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_index  <= read_pointer[3:0];
    issue_index <= read_index;
    issue_src   <= src_read_data;
    issue_base  <= base_read_data;
  end

  // empty
  assign drained = src_pending == 8'd0 && !src_take && base_accepted == rec_delivered && !base_take;

  // checks
  base_in_flight_bound : assert property (@(posedge clk) disable iff (!rst_n)
    8'(base_accepted - rec_delivered) <= 8'd128);

  src_buffer_bound : assert property (@(posedge clk) disable iff (!rst_n)
    src_pending <= 8'd128);

  no_read_of_write : assert property (@(posedge clk) disable iff (!rst_n)
    read_beat |-> (!src_take || src_write_pointer != read_pointer) &&
                  (!base_take || base_write_pointer != read_pointer));

  row_read_in_buffer : assert property (@(posedge clk) disable iff (!rst_n)
    row_issue |-> row_available);

endmodule
