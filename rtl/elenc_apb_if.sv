// ----------------------------------------------------------------------
// elenc_apb_if.sv    APB4 slave front end, pclk domain
// ----------------------------------------------------------------------

module elenc_apb_if (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        core_running_async,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        request,
  output logic [9:0]  request_address,
  output logic        request_write,
  output logic [3:0]  request_strobe,
  output logic [31:0] request_write_data,
  input  logic        acknowledge_async,
  input  logic [31:0] acknowledge_read_data,
  input  logic        acknowledge_error
);

  logic select;
  logic enable;
  logic ready_held;
  logic error_held;
  logic acknowledge;
  logic core_running;
  logic pending;
  logic setup_seen;
  logic complete_normal;
  logic complete_error;
  logic transfer_clk;

  // pin registers
  always_ff @(posedge clk) begin
    select <= apb_psel;
    enable <= apb_penable;
  end

  // The transfer is taken from the pins in its first access cycle and
  // held, so it stays stable while the request is up even when the
  // master drops it in an APB reset, and crosses to the core as held
  // data.
  elenc_clock_gate u_transfer_gate (
    .clk         (clk),
    .enable      (setup_seen),
    .test_enable (test_enable),
    .gated_clk   (transfer_clk)
  );

  always_ff @(posedge transfer_clk) begin
    request_write      <= apb_pwrite;
    request_address    <= apb_paddr[11:2];
    request_write_data <= apb_pwdata;
    request_strobe     <= apb_pstrb;
  end

  // synchronizers
  // Neither is reset with the APB side, so a new request always waits
  // for the acknowledge of a dropped one to fall.
  elenc_sync u_acknowledge_sync (
    .clk      (clk),
    .async_in (acknowledge_async),
    .sync_out (acknowledge)
  );

  elenc_sync u_core_running_sync (
    .clk      (clk),
    .async_in (core_running_async),
    .sync_out (core_running)
  );

  // transfer decode
  // A setup phase seen while PREADY is high belongs to a transfer that
  // has already completed, such as one started during reset. A request
  // already sent always waits for its acknowledge, because only the core
  // knows whether it took effect before a core reset.
  assign setup_seen      = select && !enable && !ready_held;
  assign complete_normal = request && acknowledge;
  assign complete_error  = !core_running && (setup_seen || pending) && !request;

  // request and completion
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending    <= 1'b0;
      request    <= 1'b0;
      ready_held <= 1'b1;
      error_held <= 1'b0;
    end else begin
      if (complete_normal || complete_error) begin
        pending <= 1'b0;
      end else if (setup_seen) begin
        pending <= 1'b1;
      end

      if (complete_normal || complete_error) begin
        request <= 1'b0;
      end else if (pending && core_running && !acknowledge) begin
        request <= 1'b1;
      end

      ready_held <= complete_normal || complete_error;
      error_held <= complete_error || (complete_normal && acknowledge_error);
    end
  end

  // The reset output of the synchronizer acts at once on PREADY and
  // PSLVERR, so they take their reset levels at the edge where the APB
  // side enters reset.
  assign apb_pready  = ready_held || !rst_n;
  assign apb_pslverr = error_held && rst_n;

  // read data, zero for a failed transfer
  always_ff @(posedge clk) begin
    if (complete_normal && !acknowledge_error) begin
      apb_prdata <= acknowledge_read_data;
    end else if (complete_normal || complete_error) begin
      apb_prdata <= 32'd0;
    end
  end

endmodule
