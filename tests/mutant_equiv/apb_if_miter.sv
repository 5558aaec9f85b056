// ----------------------------------------------------------------------
// apb_if_miter.sv    APB front end against one of its mutants
// ----------------------------------------------------------------------

module apb_if_miter (
  input  logic        presetn,
  input  logic        test_enable,
  input  logic        core_running_async,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  input  logic        acknowledge_async,
  input  logic [31:0] acknowledge_read_data,
  input  logic        acknowledge_error
);

  // The master either stays idle while presetn is low or never sees it.
  (* anyconst *) logic master_reset_by_presetn;

  // ======================================================================
  // clock and reset
  // ======================================================================

  // A formal step is half a pclk cycle, so the gated clock of the
  // transfer registers runs through the cell model's latch. Inputs count
  // only at the step before a rising edge, where the flops sample them.
  logic clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  logic rst_n;

  elenc_sync u_reset_sync (
    .clk      (clk),
    .async_in (presetn),
    .sync_out (rst_n)
  );

  // ======================================================================
  // both forms
  // ======================================================================

  logic [31:0] original_prdata;
  logic        original_pready;
  logic        original_pslverr;
  logic        original_request;
  logic [9:0]  original_address;
  logic        original_write;
  logic [3:0]  original_strobe;
  logic [31:0] original_write_data;

  logic [31:0] mutant_prdata;
  logic        mutant_pready;
  logic        mutant_pslverr;
  logic        mutant_request;
  logic [9:0]  mutant_address;
  logic        mutant_write;
  logic [3:0]  mutant_strobe;
  logic [31:0] mutant_write_data;

  elenc_apb_if_original u_original (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .test_enable           (test_enable),
    .core_running_async    (core_running_async),
    .apb_psel              (apb_psel),
    .apb_penable           (apb_penable),
    .apb_pwrite            (apb_pwrite),
    .apb_paddr             (apb_paddr),
    .apb_pwdata            (apb_pwdata),
    .apb_pstrb             (apb_pstrb),
    .apb_prdata            (original_prdata),
    .apb_pready            (original_pready),
    .apb_pslverr           (original_pslverr),
    .request               (original_request),
    .request_address       (original_address),
    .request_write         (original_write),
    .request_strobe        (original_strobe),
    .request_write_data    (original_write_data),
    .acknowledge_async     (acknowledge_async),
    .acknowledge_read_data (acknowledge_read_data),
    .acknowledge_error     (acknowledge_error)
  );

  elenc_apb_if_mutant u_mutant (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .test_enable           (test_enable),
    .core_running_async    (core_running_async),
    .apb_psel              (apb_psel),
    .apb_penable           (apb_penable),
    .apb_pwrite            (apb_pwrite),
    .apb_paddr             (apb_paddr),
    .apb_pwdata            (apb_pwdata),
    .apb_pstrb             (apb_pstrb),
    .apb_prdata            (mutant_prdata),
    .apb_pready            (mutant_pready),
    .apb_pslverr           (mutant_pslverr),
    .request               (mutant_request),
    .request_address       (mutant_address),
    .request_write         (mutant_write),
    .request_strobe        (mutant_strobe),
    .request_write_data    (mutant_write_data),
    .acknowledge_async     (acknowledge_async),
    .acknowledge_read_data (acknowledge_read_data),
    .acknowledge_error     (acknowledge_error)
  );

  // ======================================================================
  // legal master
  // ======================================================================

  logic        last_psel    = 1'b0;
  logic        last_penable = 1'b0;
  logic        last_pwrite  = 1'b0;
  logic [11:0] last_paddr   = '0;
  logic [31:0] last_pwdata  = '0;
  logic [3:0]  last_pstrb   = '0;
  logic        last_pready  = 1'b0;
  logic        last_request = 1'b0;

  always_ff @(posedge clk) begin
    last_psel    <= apb_psel;
    last_penable <= apb_penable;
    last_pwrite  <= apb_pwrite;
    last_paddr   <= apb_paddr;
    last_pwdata  <= apb_pwdata;
    last_pstrb   <= apb_pstrb;
    last_pready  <= original_pready;
    last_request <= original_request;
  end

  logic master_in_reset;
  logic held;

  assign master_in_reset = master_reset_by_presetn && !presetn;
  assign held            = apb_psel && apb_penable && apb_pwrite == last_pwrite && apb_paddr == last_paddr &&
                           apb_pwdata == last_pwdata && apb_pstrb == last_pstrb;

  // A master in reset drops its transfer.
  always_comb begin
    if (!clk) begin
      if (master_in_reset) assume (!apb_psel);
      if (!apb_psel) assume (!apb_penable);
      if (apb_psel && apb_penable) assume (last_psel);
      if (!master_in_reset && last_psel && !last_penable) assume (held);
      if (!master_in_reset && last_psel && last_penable && !last_pready) assume (held);
    end
  end

  // ======================================================================
  // outputs
  // ======================================================================

  // The core reads the transfer registers only while its synchronized
  // copy of the request is up, which ends two core_clk cycles after the
  // request, so they are compared up to one pclk cycle after it.
  always_comb begin
    same_prdata:  assert (original_prdata == mutant_prdata);
    same_pready:  assert (original_pready == mutant_pready);
    same_pslverr: assert (original_pslverr == mutant_pslverr);
    same_request: assert (original_request == mutant_request);
    if (original_request || last_request) begin
      same_transfer: assert (original_address == mutant_address && original_write == mutant_write &&
                             original_strobe == mutant_strobe && original_write_data == mutant_write_data);
    end
  end

  // ======================================================================
  // reached states
  // ======================================================================

  always_comb begin
    if (!clk) begin
      served:  cover (apb_psel && apb_penable && original_pready && !original_pslverr && rst_n);
      refused: cover (apb_psel && apb_penable && original_pready && original_pslverr && !rst_n);
    end
  end

  // ======================================================================
  // induction
  // ======================================================================

  // Yosys reads no hierarchical names, so the script connects these
  // probes to the flattened registers.
  logic reset_first;
  logic original_pending;
  logic original_ready_held;
  logic original_error_held;
  logic original_select;
  logic original_enable;
  logic mutant_pending;
  logic mutant_ready_held;
  logic mutant_error_held;
  logic mutant_select;
  logic mutant_enable;

`ifdef INDUCTION
  // a transfer left by the master before it completed
  logic dropped = 1'b0;

  always_ff @(posedge clk) begin
    dropped <= (last_psel && (!last_penable || !last_pready) && !held) || (dropped && rst_n);
  end

  // same state
  always_comb begin
    assert (original_pending == mutant_pending);
    assert (original_ready_held == mutant_ready_held);
    assert (original_error_held == mutant_error_held);
    assert (original_select == mutant_select);
    assert (original_enable == mutant_enable);
    if (original_pending || original_request) begin
      assert (original_address == mutant_address && original_write == mutant_write &&
              original_strobe == mutant_strobe && original_write_data == mutant_write_data);
    end
  end

  // transfer states of the original
  always_comb begin
    assert (original_select == last_psel && original_enable == last_penable);
    if (original_request) assert (original_pending);
    if (original_pending) assert (!original_ready_held && !last_pready);
    if (original_ready_held && rst_n) assert (!(original_select && !original_enable));
    if (original_pending && !dropped) assert (original_select && original_enable);
    if (original_ready_held && !dropped) assert (original_select && original_enable);
    if (dropped) assert (master_reset_by_presetn && (!reset_first || !rst_n));
    if (master_reset_by_presetn && !reset_first) assert (!original_select);
  end
`endif

endmodule
