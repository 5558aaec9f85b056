// ----------------------------------------------------------------------
// elenc_in_buffer.sv    input registers, tile buffers and row reads
// ----------------------------------------------------------------------

module elenc_in_buffer
  import elenc_pkg::*;
#(
  parameter  int LANES   = 4,
  localparam int INDEX_W = index_width(LANES)
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                src_valid,
  output logic                src_ready,
  input  logic [47:0]         src_data,
  input  logic                base_valid,
  output logic                base_ready,
  input  logic [39:0]         base_data,
  input  logic                base_frame_start,
  input  logic                base_row_start,
  input  logic [1:0]          base_comp,

  input  logic [7:0]          rec_delivered,

  input  logic                row_issue,
  output logic                row_available,
  output logic                head_first_row,
  output logic                head_last_row,
  output logic                head_frame_start,
  output logic                head_row_start,
  output logic [1:0]          head_comp,

  output logic                issue_valid,
  output logic [INDEX_W-1:0]  issue_index,
  output logic [LANES*12-1:0] issue_src,
  output logic [LANES*10-1:0] issue_base,

  output logic                drained
);

  localparam int BEATS      = tile_beats(LANES);
  localparam int LINE_BEATS = line_beats(LANES);
  localparam int LINE_W     = $clog2(LINE_BEATS);
  localparam int WORD_BEATS = 4 / LANES;
  localparam int POINTER_W  = 7 + $clog2(WORD_BEATS);

  logic                 src_valid_pin;
  logic                 src_ready_sent;
  logic [47:0]          src_data_pin;
  logic                 base_valid_pin;
  logic                 base_ready_sent;
  logic [39:0]          base_data_pin;
  logic                 base_frame_start_pin;
  logic                 base_row_start_pin;
  logic [1:0]           base_comp_pin;

  logic                 src_ready_held;
  logic                 base_ready_held;
  logic                 src_take;
  logic                 base_take;
  logic [6:0]           src_write_pointer;
  logic [6:0]           base_write_pointer;
  logic [7:0]           src_pending;
  logic [7:0]           base_pending;
  logic [7:0]           base_accepted;
  logic [7:0]           src_room;
  logic [7:0]           base_room;

  logic                 first_tile;
  logic                 tile_frame_start;
  logic [3:0]           side_table [0:7];

  logic                 in_row;
  logic                 beat;
  logic                 read_word;
  logic [POINTER_W-1:0] read_pointer;
  logic [6:0]           read_address;
  logic                 read_valid;
  logic [INDEX_W-1:0]   read_index;
  logic                 src_row_present;
  logic                 base_row_present;
  logic [47:0]          src_read_data;
  logic [39:0]          base_read_data;
  logic [47:0]          src_word;
  logic [39:0]          base_word;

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
    .write_mask    ({48{1'b1}}),
    .read_enable   (read_word),
    .read_address  (read_address),
    .read_data     (src_read_data)
  );

  elenc_regfile #(
    .WIDTH (40)
  ) u_base_ram (
    .clk           (clk),
    .write_enable  (base_take),
    .write_address (base_write_pointer),
    .write_data    (base_data_pin),
    .write_mask    ({40{1'b1}}),
    .read_enable   (read_word),
    .read_address  (read_address),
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
      src_pending        <= src_pending + 8'(src_take) - 8'(read_word);
      base_pending       <= base_pending + 8'(base_take) - 8'(read_word);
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
  // The beats of a row follow in consecutive cycles, and each SRAM word
  // is read at its first beat. A row is offered only when both streams
  // hold both of its words, counting a word still in the pin register.
  assign src_row_present  = src_pending[7:1] != 7'd0 || (src_pending[0] && src_take);
  assign base_row_present = base_pending[7:1] != 7'd0 || (base_pending[0] && base_take);
  assign in_row           = read_pointer[LINE_W-1:0] != '0;
  assign row_available    = src_row_present && base_row_present && !in_row;
  assign beat             = row_issue || in_row;
  assign read_word        = beat && read_pointer % POINTER_W'(WORD_BEATS) == '0;
  assign read_address     = read_pointer[POINTER_W-1 -: 7];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else begin
      read_pointer <= read_pointer + POINTER_W'(beat);
    end
  end

  assign head_first_row   = read_pointer[INDEX_W-1:0] == '0;
  assign head_last_row    = read_pointer[INDEX_W-1:0] == INDEX_W'(BEATS - LINE_BEATS);
  assign head_frame_start = side_table[read_pointer[POINTER_W-1 -: 3]][3];
  assign head_row_start   = side_table[read_pointer[POINTER_W-1 -: 3]][2];
  assign head_comp        = side_table[read_pointer[POINTER_W-1 -: 3]][1:0];

  // read stage and SRAM output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid  <= 1'b0;
      issue_valid <= 1'b0;
    end else begin
      read_valid  <= beat;
      issue_valid <= read_valid;
    end
  end

  // The SRAM keeps its output until the next read, so registers loaded
  // in every cycle hold a word for all of its beats.
  always_ff @(posedge clk) begin
    read_index  <= read_pointer[INDEX_W-1:0];
    issue_index <= read_index;
    src_word    <= src_read_data;
    base_word   <= base_read_data;
  end

  // lanes of the beat
  if (WORD_BEATS == 1) begin : g_whole_word
    assign issue_src  = src_word;
    assign issue_base = base_word;
  end else begin : g_word_part
    logic [$clog2(WORD_BEATS)-1:0] part;

    assign part       = issue_index[$clog2(WORD_BEATS)-1:0];
    assign issue_src  = src_word[LANES*12*part +: LANES*12];
    assign issue_base = base_word[LANES*10*part +: LANES*10];
  end

  // empty
  assign drained = src_pending == 8'd0 && !src_take && base_accepted == rec_delivered && !base_take;

  // checks
  base_in_flight_bound : assert property (@(posedge clk) disable iff (!rst_n)
    8'(base_accepted - rec_delivered) <= 8'd128);

  src_buffer_bound : assert property (@(posedge clk) disable iff (!rst_n)
    src_pending <= 8'd128);

  no_read_of_write : assert property (@(posedge clk) disable iff (!rst_n)
    read_word |-> (!src_take || src_write_pointer != read_address) &&
                  (!base_take || base_write_pointer != read_address));

  row_read_in_buffer : assert property (@(posedge clk) disable iff (!rst_n)
    row_issue |-> row_available);

endmodule
