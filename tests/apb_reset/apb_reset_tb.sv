// ----------------------------------------------------------------------
// apb_reset_tb.sv    APB setup phases around the end of APB reset
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module apb_reset_tb;

  // ======================================================================
  // constants
  // ======================================================================

  localparam real PCLK_PERIOD_NS = 10.0;
  localparam real PCLK_FIRST_NS  = 3.337;
  localparam real APB_SKEW_NS    = 1.0;
  localparam int  APB_TIMEOUT    = 40;
  localparam int  RESET_CYCLES   = 5;
  localparam int  SETTLE_CYCLES  = 20;

  // setup phase edge against the edge that raises presetn
  localparam int  OFFSET_FIRST   = -2;
  localparam int  OFFSET_LAST    = 3;

  // The APB side leaves reset at the second edge after presetn rises, so
  // a setup phase one edge after the rise stands in the last reset cycle.
  // The block samples it at the edge where it leaves reset and must serve
  // it. Every earlier transfer completes in reset and must be refused.
  localparam int  OFFSET_LAST_IN_RESET = 1;

  localparam logic [11:0] ADDR_ID     = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_QUANT  = 12'h00C;
  localparam logic [11:0] ADDR_RC_QP  = 12'h010;

  localparam logic [31:0] ID_VALUE     = 32'h454C0101;
  localparam logic [31:0] STATUS_RESET = 32'h00000001;

  // ======================================================================
  // ports
  // ======================================================================

  logic        core_clk    = 1'b0;
  logic        core_rst_n  = 1'b0;
  logic        pclk        = 1'b0;
  logic        presetn     = 1'b0;

  logic        src_ready;
  logic        base_ready;
  logic        coef_valid;
  logic [63:0] coef_data;
  logic [5:0]  coef_qp;
  logic        coef_first;
  logic        coef_last;
  logic        coef_frame_start;
  logic        rec_valid;
  logic [47:0] rec_data;
  logic        rec_first;
  logic        rec_last;
  logic        rec_frame_start;
  logic        bits_ready;

  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [11:0] apb_paddr   = '0;
  logic [31:0] apb_pwdata  = '0;
  logic [3:0]  apb_pstrb   = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic [15:0] scan_out;

  // streams idle, outputs ready
  tundra_elenc_x4 dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .pclk             (pclk),
    .presetn          (presetn),
    .src_valid        (1'b0),
    .src_ready        (src_ready),
    .src_data         (48'd0),
    .base_valid       (1'b0),
    .base_ready       (base_ready),
    .base_data        (40'd0),
    .base_frame_start (1'b0),
    .base_row_start   (1'b0),
    .base_comp        (2'd0),
    .coef_valid       (coef_valid),
    .coef_ready       (1'b1),
    .coef_data        (coef_data),
    .coef_qp          (coef_qp),
    .coef_first       (coef_first),
    .coef_last        (coef_last),
    .coef_frame_start (coef_frame_start),
    .rec_valid        (rec_valid),
    .rec_ready        (1'b1),
    .rec_data         (rec_data),
    .rec_first        (rec_first),
    .rec_last         (rec_last),
    .rec_frame_start  (rec_frame_start),
    .bits_valid       (1'b0),
    .bits_ready       (bits_ready),
    .bits_count       (16'd0),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_pstrb        (apb_pstrb),
    .apb_pprot        (3'd0),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .scan_in          (16'd0),
    .scan_out         (scan_out),
    .scan_en          (1'b0),
    .test_mode        (1'b0)
  );

  // ======================================================================
  // clocks
  // ======================================================================

  real core_period_ns = 0.941;

  initial begin : core_clock
    if ($value$plusargs("period_ns=%f", core_period_ns)) begin end
    forever begin
      #(core_period_ns / 2.0);
      core_clk = !core_clk;
    end
  end

  // the APB clock starts at an odd phase to the core clock
  initial begin : apb_clock
    #(PCLK_FIRST_NS);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD_NS / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD_NS / 2.0);
    end
  end

  // ======================================================================
  // errors and verdict
  // ======================================================================

  int error_count = 0;

  task automatic fail(input string message);
    error_count++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
  endtask

  task automatic finish_run();
    $display("run apb_reset_tb: %0d errors at %0.3f ns", error_count, $realtime);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ======================================================================
  // APB side checks
  // ======================================================================

  // reset seen through the same two edges as the block's synchronizer
  bit          sync_first    = 1'b0;
  bit          apb_in_reset  = 1'b1;
  int          pclk_cycle    = 0;
  logic [31:0] last_prdata;

  always @(posedge pclk) begin : apb_side
    bit was_in_reset;

    pclk_cycle++;
    was_in_reset = apb_in_reset;
    apb_in_reset = !sync_first;
    sync_first   = presetn;

    if (pclk_cycle > 4) begin
      if (was_in_reset && (apb_pready !== 1'b1 || apb_pslverr !== 1'b1 || apb_prdata !== 32'd0)) begin
        fail($sformatf("APB side in reset but pready %b pslverr %b prdata %h, expected 1 1 00000000",
                       apb_pready, apb_pslverr, apb_prdata));
      end
      if (!was_in_reset && apb_prdata !== last_prdata && !(apb_psel && apb_penable && apb_pready === 1'b1)) begin
        fail($sformatf("apb_prdata changed from %h to %h outside a completing transfer", last_prdata, apb_prdata));
      end
    end
    last_prdata = apb_prdata;
  end

  // ======================================================================
  // APB master
  // ======================================================================

  // Drives the setup phase in the pclk cycle the caller stands in.
  task automatic apb_setup(input bit write, input logic [11:0] address, input logic [31:0] data);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? data : 32'd0;
    apb_pstrb   = write ? 4'b1111 : 4'b0000;
  endtask

  task automatic apb_idle();
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_pstrb   = 4'b0000;
  endtask

  // one whole transfer from the next edge on, with its access cycles
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output bit error, output int cycles);
    @(posedge pclk);
    #(APB_SKEW_NS);
    apb_setup(write, address, write_data);
    @(posedge pclk);
    #(APB_SKEW_NS);
    apb_penable = 1'b1;
    cycles      = 0;
    forever begin
      @(posedge pclk);
      cycles++;
      if (apb_pready === 1'b1) break;
      if (cycles > APB_TIMEOUT) begin
        fail($sformatf("APB transfer at %h not complete after %0d cycles", address, cycles));
        finish_run();
      end
    end
    read_data = apb_prdata;
    error     = apb_pslverr;
    #(APB_SKEW_NS);
    apb_idle();
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit error;
    int cycles;

    apb_transfer(1'b1, address, data, ignored, error, cycles);
    if (error !== 1'b0) fail($sformatf("write %h to %h: pslverr %b", data, address, error));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data, output bit error);
    int cycles;

    apb_transfer(1'b0, address, 32'd0, data, error, cycles);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    bit error;

    reg_read(address, data, error);
    if (error !== 1'b0 || data !== expected) begin
      fail($sformatf("%s: %h reads %h pslverr %b, expected %h pslverr 0", what, address, data, error, expected));
    end
  endtask

  // ======================================================================
  // reset trial
  // ======================================================================

  // APB reset held for RESET_CYCLES edges, and a write or read whose setup
  // phase starts offset edges after the edge that raises presetn. A
  // transfer is either refused with pslverr, no effect and zero read data,
  // or served in at least three access cycles with its effect or its data.
  task automatic reset_trial(input int offset, input bit write, input logic [11:0] address,
                             input logic [31:0] mask);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] expected;
    logic [31:0] transfer_data;
    logic [31:0] data;
    bit read_error;
    int setup_edge;
    int cycles;
    bit access;
    bit error;
    bit done;
    string kind;
    string place;
    string effect;

    old_value = (32'h5A5A0000 | 32'(offset + 8)) & mask;
    new_value = (32'hA5A5A500 | 32'(offset + 24)) & mask;
    reg_write(address, old_value);
    reg_expect(address, old_value, $sformatf("offset %0d, value before the reset", offset));

    @(posedge pclk);
    #(APB_SKEW_NS);
    presetn    = 1'b0;
    setup_edge = RESET_CYCLES + offset;
    access     = 1'b0;
    done       = 1'b0;
    cycles     = 0;
    error      = 1'b0;
    kind       = write ? "write" : "read";

    // edge by edge, pready sampled before anything is driven
    for (int edge_index = 1; !(done && edge_index > RESET_CYCLES); edge_index++) begin
      @(posedge pclk);
      if (access && !done) begin
        cycles++;
        if (apb_pready === 1'b1) begin
          done          = 1'b1;
          error         = apb_pslverr;
          transfer_data = apb_prdata;
        end else if (cycles > APB_TIMEOUT) begin
          fail($sformatf("offset %0d: %s not complete after %0d cycles", offset, kind, cycles));
          finish_run();
        end
      end
      #(APB_SKEW_NS);
      if (done) apb_idle();
      if (edge_index == RESET_CYCLES) presetn = 1'b1;
      if (edge_index == setup_edge) begin
        apb_setup(write, address, new_value);
      end else if (edge_index == setup_edge + 1) begin
        apb_penable = 1'b1;
        access      = 1'b1;
      end
    end

    if (offset == OFFSET_LAST_IN_RESET) begin
      place = "in the last pclk cycle of the APB reset";
    end else if (offset < OFFSET_LAST_IN_RESET) begin
      place = "during the APB reset";
    end else begin
      place = "after the APB reset";
    end

    // time for a request sent anyway to be served
    repeat (SETTLE_CYCLES) @(posedge pclk);
    if (offset < OFFSET_LAST_IN_RESET && error !== 1'b1) begin
      fail($sformatf("offset %0d: %s set up %s completed in %0d access cycles without pslverr",
                     offset, kind, place, cycles));
    end
    if (offset >= OFFSET_LAST_IN_RESET && error !== 1'b0) begin
      fail($sformatf("offset %0d: %s set up %s was refused with pslverr", offset, kind, place));
    end
    if (error === 1'b0 && cycles < 3) begin
      fail($sformatf("offset %0d: %s set up %s was served in %0d access cycles, at least 3 expected",
                     offset, kind, place, cycles));
    end
    if (!write && error === 1'b1 && transfer_data !== 32'd0) begin
      fail($sformatf("offset %0d: read set up %s was refused with data %h, expected 00000000",
                     offset, place, transfer_data));
    end
    if (!write && error === 1'b0 && transfer_data !== old_value) begin
      fail($sformatf("offset %0d: read set up %s was served with data %h, expected %h",
                     offset, place, transfer_data, old_value));
    end

    // the register after the transfer
    expected = (write && error === 1'b0) ? new_value : old_value;
    if (!write) begin
      effect = "changed the register";
    end else if (error === 1'b1) begin
      effect = "was refused but took effect";
    end else begin
      effect = "was served but lost";
    end
    reg_read(address, data, read_error);
    $display("offset %0d: %s set up %s, %0d access cycles, pslverr %b, prdata %h, %h reads %h, old %h, new %h",
             offset, kind, place, cycles, error, transfer_data, address, data, old_value, new_value);
    if (read_error !== 1'b0 || data !== expected) begin
      fail($sformatf("offset %0d: %s set up %s %s: %h reads %h pslverr %b, expected %h",
                     offset, kind, place, effect, address, data, read_error, expected));
    end
  endtask

  // ======================================================================
  // scenario
  // ======================================================================

  initial begin : scenario
    repeat (4) @(posedge pclk);
    #(APB_SKEW_NS);
    presetn = 1'b1;
    repeat (24) @(posedge core_clk);
    core_rst_n = 1'b1;
    repeat (3) @(posedge pclk);

    reg_expect(ADDR_ID, ID_VALUE, "ID after reset");
    reg_expect(ADDR_STATUS, STATUS_RESET, "STATUS after reset");

    // writes to a dead zone register and a QP register, and a read
    for (int offset = OFFSET_FIRST; offset <= OFFSET_LAST; offset++) begin
      reset_trial(offset, 1'b1, ADDR_QUANT, 32'h000000FF);
      reset_trial(offset, 1'b1, ADDR_RC_QP, 32'h803F3F3F);
      reset_trial(offset, 1'b0, ADDR_RC_QP, 32'h803F3F3F);
    end

    reg_expect(ADDR_STATUS, STATUS_RESET, "STATUS at the end");
    finish_run();
  end

  // absolute time limit
  initial begin : time_limit
    #(1.0e5);
    fail("watchdog: simulated time limit reached");
    finish_run();
  end

endmodule
