// ----------------------------------------------------------------------
// four_state_tb.v    unknown control outputs after reset, on a netlist
// ----------------------------------------------------------------------

`timescale 1ps/1ps

module four_state_tb;

  // core_clk at 941 ps, pclk at 10 ns
  localparam integer CORE_HIGH_PS   = 470;
  localparam integer CORE_LOW_PS    = 471;
  localparam integer APB_HALF_PS    = 5000;

  // Both resets fall together and are held for RESET_CYCLES pclk cycles.
  // Outputs are sampled at every falling core_clk edge from CHECK_FROM
  // pclk cycles after the resets fall, which leaves two synchronizer
  // stages and the output register of the slower domain, and then for
  // RUN_CYCLES pclk cycles after both resets rise.
  localparam integer RESET_CYCLES   = 16;
  localparam integer CHECK_FROM     = 4;
  localparam integer RUN_CYCLES     = 40;

  reg         core_clk;
  reg         core_rst_n;
  reg         pclk;
  reg         presetn;

  reg         src_valid;
  wire        src_ready;
  reg  [47:0] src_data;
  reg         base_valid;
  wire        base_ready;
  reg  [39:0] base_data;
  reg         base_frame_start;
  reg         base_row_start;
  reg  [1:0]  base_comp;

  wire        coef_valid;
  reg         coef_ready;
  wire [63:0] coef_data;
  wire [5:0]  coef_qp;
  wire        coef_first;
  wire        coef_last;
  wire        coef_frame_start;

  wire        rec_valid;
  reg         rec_ready;
  wire [47:0] rec_data;
  wire        rec_first;
  wire        rec_last;
  wire        rec_frame_start;

  reg         bits_valid;
  wire        bits_ready;
  reg  [15:0] bits_count;

  reg         apb_psel;
  reg         apb_penable;
  reg         apb_pwrite;
  reg  [11:0] apb_paddr;
  reg  [31:0] apb_pwdata;
  reg  [3:0]  apb_pstrb;
  reg  [2:0]  apb_pprot;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;

  reg  [15:0] scan_in;
  wire [15:0] scan_out;
  reg         scan_en;
  reg         test_mode;

  tundra_elenc dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .pclk             (pclk),
    .presetn          (presetn),
    .src_valid        (src_valid),
    .src_ready        (src_ready),
    .src_data         (src_data),
    .base_valid       (base_valid),
    .base_ready       (base_ready),
    .base_data        (base_data),
    .base_frame_start (base_frame_start),
    .base_row_start   (base_row_start),
    .base_comp        (base_comp),
    .coef_valid       (coef_valid),
    .coef_ready       (coef_ready),
    .coef_data        (coef_data),
    .coef_qp          (coef_qp),
    .coef_first       (coef_first),
    .coef_last        (coef_last),
    .coef_frame_start (coef_frame_start),
    .rec_valid        (rec_valid),
    .rec_ready        (rec_ready),
    .rec_data         (rec_data),
    .rec_first        (rec_first),
    .rec_last         (rec_last),
    .rec_frame_start  (rec_frame_start),
    .bits_valid       (bits_valid),
    .bits_ready       (bits_ready),
    .bits_count       (bits_count),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_pstrb        (apb_pstrb),
    .apb_pprot        (apb_pprot),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .scan_en          (scan_en),
    .test_mode        (test_mode)
  );

  // clocks
  initial begin
    core_clk = 1'b0;
    forever begin
      #CORE_LOW_PS  core_clk = 1'b1;
      #CORE_HIGH_PS core_clk = 1'b0;
    end
  end

  initial begin
    pclk = 1'b0;
    forever #APB_HALF_PS pclk = ~pclk;
  end

  // idle inputs
  initial begin
    core_rst_n       = 1'b0;
    presetn          = 1'b0;
    src_valid        = 1'b0;
    src_data         = 48'd0;
    base_valid       = 1'b0;
    base_data        = 40'd0;
    base_frame_start = 1'b0;
    base_row_start   = 1'b0;
    base_comp        = 2'd0;
    coef_ready       = 1'b1;
    rec_ready        = 1'b1;
    bits_valid       = 1'b0;
    bits_count       = 16'd0;
    apb_psel         = 1'b0;
    apb_penable      = 1'b0;
    apb_pwrite       = 1'b0;
    apb_paddr        = 12'd0;
    apb_pwdata       = 32'd0;
    apb_pstrb        = 4'd0;
    apb_pprot        = 3'd0;
    scan_in          = 16'd0;
    scan_en          = 1'b0;
    test_mode        = 1'b0;
  end

  // sampling
  localparam integer CONTROLS = 14;

  reg     checking;
  integer samples;
  integer unknown;
  integer first_unknown_ps;
  reg [CONTROLS-1:0] seen_unknown;

  wire [CONTROLS-1:0] control_unknown = {
    ^src_ready        === 1'bx,
    ^base_ready       === 1'bx,
    ^bits_ready       === 1'bx,
    ^coef_valid       === 1'bx,
    ^coef_first       === 1'bx,
    ^coef_last        === 1'bx,
    ^coef_frame_start === 1'bx,
    ^rec_valid        === 1'bx,
    ^rec_first        === 1'bx,
    ^rec_last         === 1'bx,
    ^rec_frame_start  === 1'bx,
    ^apb_pready       === 1'bx,
    ^apb_pslverr      === 1'bx,
    ^scan_out         === 1'bx
  };

  initial begin
    checking         = 1'b0;
    samples          = 0;
    unknown          = 0;
    first_unknown_ps = -1;
    seen_unknown     = {CONTROLS{1'b0}};
  end

  always @(negedge core_clk) begin
    if (checking) begin
      samples = samples + 1;
      if (|control_unknown) begin
        unknown = unknown + 1;
        if (first_unknown_ps < 0) begin
          first_unknown_ps = $time;
        end
        seen_unknown = seen_unknown | control_unknown;
      end
    end
  end

  // one name per unknown output
  task report_unknown;
    begin
      $write("UNKNOWN");
      if (seen_unknown[13]) $write(" src_ready");
      if (seen_unknown[12]) $write(" base_ready");
      if (seen_unknown[11]) $write(" bits_ready");
      if (seen_unknown[10]) $write(" coef_valid");
      if (seen_unknown[9])  $write(" coef_first");
      if (seen_unknown[8])  $write(" coef_last");
      if (seen_unknown[7])  $write(" coef_frame_start");
      if (seen_unknown[6])  $write(" rec_valid");
      if (seen_unknown[5])  $write(" rec_first");
      if (seen_unknown[4])  $write(" rec_last");
      if (seen_unknown[3])  $write(" rec_frame_start");
      if (seen_unknown[2])  $write(" apb_pready");
      if (seen_unknown[1])  $write(" apb_pslverr");
      if (seen_unknown[0])  $write(" scan_out");
      $write("\n");
    end
  endtask

  // sequence
  initial begin
    repeat (CHECK_FROM) @(posedge pclk);
    checking = 1'b1;
    repeat (RESET_CYCLES - CHECK_FROM) @(posedge pclk);

    // both resets rise away from either clock edge
    #1000;
    core_rst_n = 1'b1;
    presetn    = 1'b1;
    repeat (RUN_CYCLES) @(posedge pclk);

    report_unknown;
    $display("RESULT samples=%0d unknown=%0d first_unknown_ps=%0d check_from_pclk=%0d reset_pclk=%0d run_pclk=%0d",
             samples, unknown, first_unknown_ps, CHECK_FROM, RESET_CYCLES, RUN_CYCLES);
    $finish;
  end

endmodule
