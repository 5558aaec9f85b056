// ----------------------------------------------------------------------
// elenc_regfile.sv    two-port 128-word register file wrapper
// ----------------------------------------------------------------------

module elenc_regfile #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             write_enable,
  input  logic [6:0]       write_address,
  input  logic [WIDTH-1:0] write_data,
  input  logic [WIDTH-1:0] write_mask,
  input  logic             read_enable,
  input  logic [6:0]       read_address,
  output logic [WIDTH-1:0] read_data
);

  logic [63:0] macro_read_data;
  logic [63:0] macro_write_data;
  logic [63:0] macro_write_mask;

  // unused bits never written
  assign macro_write_data = 64'(write_data);
  assign macro_write_mask = 64'(write_mask);

  fakeregfile_128x64 u_macro (
    .rdata_out (macro_read_data),
    .raddr_in  (read_address),
    .ren_in    (read_enable),
    .rclk      (clk),
    .waddr_in  (write_address),
    .wen_in    (write_enable),
    .wdata_in  (macro_write_data),
    .wmask_in  (macro_write_mask),
    .wclk      (clk)
  );

  assign read_data = macro_read_data[WIDTH-1:0];

endmodule
