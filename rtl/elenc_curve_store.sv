// ----------------------------------------------------------------------
// elenc_curve_store.sv    curve SRAM, tile curve register, APB access
// ----------------------------------------------------------------------

module elenc_curve_store (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         tile_read,
  input  logic [5:0]   tile_curve,
  output logic [255:0] curve,

  input  logic         access_request,
  input  logic         access_write,
  input  logic [5:0]   access_curve,
  input  logic [2:0]   access_piece,
  input  logic [31:0]  access_write_data,
  output logic         access_done,
  output logic [31:0]  access_read_data
);

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_LOAD,
    ACCESS_HOLD
  } access_state_t;

  access_state_t access_state;

  logic         access_read;
  logic         access_store;
  logic         ram_enable;
  logic         ram_write;
  logic [5:0]   ram_address;
  logic [255:0] ram_write_data;
  logic [255:0] ram_read_data;

  // port arbitration
  // The tile read wins every cycle. An APB access reads the curve word,
  // and a piece write stores the merged word two cycles later.
  assign access_read  = access_request && access_state == ACCESS_IDLE && !tile_read;
  assign access_store = access_request && access_state == ACCESS_HOLD && access_write && !tile_read;

  assign ram_enable  = tile_read || access_read || access_store;
  assign ram_write   = !tile_read && access_store;
  assign ram_address = tile_read ? tile_curve : access_curve;

  // piece merge
  for (genvar piece = 0; piece < 8; piece++) begin : g_merge
    assign ram_write_data[32*piece +: 32] = access_piece == 3'(piece) ? access_write_data
                                                                        : curve[32*piece +: 32];
  end

  elenc_sram u_curve_ram (
    .clk          (clk),
    .enable       (ram_enable),
    .write_enable (ram_write),
    .address      (ram_address),
    .write_data   (ram_write_data),
    .read_data    (ram_read_data)
  );

  // curve register
  // The word is needed only in the cycle after its read, by the mapper
  // at the tile's first beat or by the APB access, so it loads every
  // cycle without an enable.
  always_ff @(posedge clk) begin
    curve <= ram_read_data;
  end

  // access sequence
  // A tile read in the store cycle replaces the curve register, so the
  // piece write starts over from its read. An access dropped by a reset
  // of the APB side simply runs out through the hold cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_state <= ACCESS_IDLE;
    end else begin
      case (access_state)
        ACCESS_IDLE: if (access_read) access_state <= ACCESS_LOAD;
        ACCESS_LOAD:                  access_state <= ACCESS_HOLD;
        default:                      access_state <= ACCESS_IDLE;
      endcase
    end
  end

  assign access_done      = access_request && access_state == ACCESS_HOLD && (!access_write || access_store);
  // piece select
  always_comb begin
    access_read_data = '0;
    for (int piece = 0; piece < 8; piece++) begin
      if (access_piece == 3'(piece)) begin
        access_read_data = curve[32*piece +: 32];
      end
    end
  end

endmodule
