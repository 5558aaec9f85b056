// ----------------------------------------------------------------------
// scan_shift_tb.sv    shift through every scan chain of a netlist
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  // chain lengths, parities and flop checks, written from the chain file
  `include "scan_chains.svh"

  // Both clocks come from the tester at 100 MHz, in phase. scan_in
  // moves at the falling edge, and scan_out and the flops are read 1 ns
  // before the rising edge, after the lockup latches have opened.
  localparam integer PERIOD_NS   = 10;
  localparam integer SNAPSHOTS   = 16;
  localparam integer EXTRA       = 64;
  localparam integer SHIFTS      = MAX_LENGTH + EXTRA;
  localparam integer SEED        = 32'h5ca1ab1e;

  reg         clock;
  reg  [15:0] scan_in;
  wire [15:0] scan_out;
  reg         scan_en;
  reg         test_mode;

  wire        src_ready;
  wire        base_ready;
  wire        coef_valid;
  wire [63:0] coef_data;
  wire [5:0]  coef_qp;
  wire        coef_first;
  wire        coef_last;
  wire        coef_frame_start;
  wire        rec_valid;
  wire [47:0] rec_data;
  wire        rec_first;
  wire        rec_last;
  wire        rec_frame_start;
  wire        bits_ready;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;

  // functional inputs idle and both resets asserted, which test_mode overrides
  tundra_elenc dut (
    .core_clk         (clock),
    .core_rst_n       (1'b0),
    .pclk             (clock),
    .presetn          (1'b0),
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
    .coef_ready       (1'b0),
    .coef_data        (coef_data),
    .coef_qp          (coef_qp),
    .coef_first       (coef_first),
    .coef_last        (coef_last),
    .coef_frame_start (coef_frame_start),
    .rec_valid        (rec_valid),
    .rec_ready        (1'b0),
    .rec_data         (rec_data),
    .rec_first        (rec_first),
    .rec_last         (rec_last),
    .rec_frame_start  (rec_frame_start),
    .bits_valid       (1'b0),
    .bits_ready       (bits_ready),
    .bits_count       (16'd0),
    .apb_psel         (1'b0),
    .apb_penable      (1'b0),
    .apb_pwrite       (1'b0),
    .apb_paddr        (12'd0),
    .apb_pwdata       (32'd0),
    .apb_pstrb        (4'd0),
    .apb_pprot        (3'd0),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .scan_en          (scan_en),
    .test_mode        (test_mode)
  );

  // shifted bits, one word per edge, bit c for chain c
  reg [15:0] shifted [0:SHIFTS-1];

  integer shift;
  integer seed;
  integer chain;
  integer out_checked;
  integer out_errors;
  integer flop_checked;
  integer flop_errors;
  integer first_error_chain [0:15];

  // Flop at position p (from 1) of a chain holds, before edge k, the bit
  // shifted in at edge k - p, inverted by the parity ahead of its scan
  // input. QN gives its inverse.
  task check_flop(input integer chain, input integer position, input integer parity, input value);
    reg expected;
    begin
      if (shift - position >= 0) begin
        expected     = ~(shifted[shift - position][chain] ^ parity[0]);
        flop_checked = flop_checked + 1;
        if (value !== expected) begin
          flop_errors = flop_errors + 1;
          if (flop_errors <= 20) begin
            $display("FLOP chain %0d position %0d holds %b, expected %b, before edge %0d",
                     chain, position, value, expected, shift);
          end
        end
      end
    end
  endtask

  initial begin
    clock        = 1'b0;
    scan_in      = 16'd0;
    scan_en      = 1'b1;
    test_mode    = 1'b1;
    seed         = SEED;
    out_checked  = 0;
    out_errors   = 0;
    flop_checked = 0;
    flop_errors  = 0;
    for (chain = 0; chain < 16; chain = chain + 1) begin
      first_error_chain[chain] = -1;
    end

    for (shift = 0; shift < SHIFTS; shift = shift + 1) begin
      #(PERIOD_NS / 2);
      clock = 1'b0;
      shifted[shift] = $random(seed);
      scan_in = shifted[shift];

      #(PERIOD_NS / 2 - 1);
      for (chain = 0; chain < 16; chain = chain + 1) begin
        if (shift >= chain_length(chain)) begin
          out_checked = out_checked + 1;
          if (scan_out[chain] !== (shifted[shift - chain_length(chain)][chain] ^ chain_parity(chain))) begin
            out_errors = out_errors + 1;
            if (first_error_chain[chain] < 0) begin
              first_error_chain[chain] = shift;
              $display("OUT chain %0d gives %b before edge %0d, expected %b",
                       chain, scan_out[chain], shift,
                       shifted[shift - chain_length(chain)][chain] ^ chain_parity(chain));
            end
          end
        end
      end
      if (shift >= SHIFTS - SNAPSHOTS) begin
        check_flops;
      end

      #1;
      clock = 1'b1;
    end

    $display("RESULT chains=%0d flops=%0d min_length=%0d max_length=%0d out_checked=%0d out_errors=%0d flop_checked=%0d flop_errors=%0d",
             CHAINS, FLOPS, MIN_LENGTH, MAX_LENGTH, out_checked, out_errors, flop_checked, flop_errors);
    $finish;
  end

endmodule
