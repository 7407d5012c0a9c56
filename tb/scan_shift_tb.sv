// ----------------------------------------------------------------------------
// scan_shift_tb.sv : shift patterns through every scan chain
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS     = 64;
  localparam int MAX_CYCLES = 4096;
  localparam int MIN_WINDOW = 128;

  // --------------------------------------------------------------------------
  // Stimulus and design
  // --------------------------------------------------------------------------

  logic              clk = 1'b0;
  logic              pclk;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Both scan clocks share one shift clock, as on the tester
  assign pclk = clk;

  secy_top dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .p0_in_valid   (1'b0),
    .p0_in_data    ('0),
    .p0_in_sop     (1'b0),
    .p0_in_eop     (1'b0),
    .p0_in_bytes   ('0),
    .p0_out_ready  (1'b0),
    .p1_in_valid   (1'b0),
    .p1_in_data    ('0),
    .p1_in_sop     (1'b0),
    .p1_in_eop     (1'b0),
    .p1_in_bytes   ('0),
    .p1_out_ready  (1'b0),
    .p2_in_valid   (1'b0),
    .p2_in_data    ('0),
    .p2_in_sop     (1'b0),
    .p2_in_eop     (1'b0),
    .p2_in_bytes   ('0),
    .p2_out_ready  (1'b0),
    .p3_in_valid   (1'b0),
    .p3_in_data    ('0),
    .p3_in_sop     (1'b0),
    .p3_in_eop     (1'b0),
    .p3_in_bytes   ('0),
    .p3_out_ready  (1'b0),
    .pclk          (pclk),
    .presetn       (1'b1),
    .psel          (1'b0),
    .penable       (1'b0),
    .pwrite        (1'b0),
    .paddr         ('0),
    .pwdata        ('0),
    .tck           (1'b0),
    .trst_n        (1'b0),
    .tms           (1'b1),
    .tdi           (1'b0)
  );

  // --------------------------------------------------------------------------
  // Expected chains: source scan input, length, inversion parity
  // --------------------------------------------------------------------------

  logic [31:0] expected [3*CHAINS];
  bit          stream_in  [CHAINS][MAX_CYCLES];
  bit          stream_out [CHAINS][MAX_CYCLES];
  logic [31:0] pattern    [CHAINS];
  string       chains_file;
  int          cycles;
  real         half_period;

  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 10.0;
    end
    half_period = period_ns / 2.0;
    forever begin
      #(half_period) clk = ~clk;
    end
  end

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  // Each chain gets its own pseudo-random stream, applied after the rising
  // edge and sampled before the next one, after any lockup latch has opened.
  initial begin
    int failures;
    if (!$value$plusargs("chains=%s", chains_file)) begin
      $display("SCAN FAIL: no +chains=FILE given");
      $finish;
    end
    if (!$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: +cycles missing or above %0d", MAX_CYCLES);
      $finish;
    end
    $readmemh(chains_file, expected);
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = 32'hACE1_0001 + chain * 32'h9E37_79B9;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #(half_period * 0.4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain] = {pattern[chain][30:0], 1'b0}
                       ^ (pattern[chain][31] ? 32'h0040_0007 : 32'h0);
        stream_in[chain][cycle] = pattern[chain][0];
        scan_in[chain] = pattern[chain][0];
      end
      #(half_period * 1.2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        stream_out[chain][cycle] = scan_out[chain];
      end
    end

    // ------------------------------------------------------------------------
    // Compare
    // ------------------------------------------------------------------------

    failures = 0;
    for (int output_index = 0; output_index < CHAINS; output_index++) begin
      int source;
      int length;
      int parity;
      int mismatches;
      int found_length;
      int found_parity;
      source = int'(expected[3*output_index]);
      length = int'(expected[3*output_index + 1]);
      parity = int'(expected[3*output_index + 2]);
      if (source < 0 || source >= CHAINS || length + MIN_WINDOW > cycles) begin
        $display("chain scan_out[%0d]: bad expectation (source %0d, length %0d)",
                 output_index, source, length);
        failures++;
        continue;
      end
      mismatches = count_mismatches(source, output_index, length, parity);
      if (mismatches == 0) begin
        $display("chain scan_in[%0d] -> scan_out[%0d]: length %0d parity %0d PASS",
                 source, output_index, length, parity);
        continue;
      end

      // Measure what the chain does instead
      found_length = -1;
      found_parity = 0;
      for (int delay = 0; delay + MIN_WINDOW <= cycles && found_length < 0; delay++) begin
        for (int inversion = 0; inversion < 2; inversion++) begin
          if (count_mismatches(source, output_index, delay, inversion) == 0) begin
            found_length = delay;
            found_parity = inversion;
            break;
          end
        end
      end
      if (found_length >= 0) begin
        $display("chain scan_in[%0d] -> scan_out[%0d]: length %0d parity %0d FAIL, %s %0d parity %0d",
                 source, output_index, length, parity, "measured length", found_length, found_parity);
      end else begin
        $display("chain scan_in[%0d] -> scan_out[%0d]: length %0d parity %0d FAIL, %0d of %0d %s",
                 source, output_index, length, parity, mismatches, cycles - length,
                 "bits wrong, no delay matches");
      end
      failures++;
    end

    if (failures == 0) begin
      $display("SCAN PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

  function automatic int count_mismatches(int source, int output_index, int delay, int inversion);
    int count;
    count = 0;
    for (int cycle = delay; cycle < cycles; cycle++) begin
      if (stream_out[output_index][cycle] != (stream_in[source][cycle - delay] ^ inversion[0])) begin
        count++;
      end
    end
    return count;
  endfunction

endmodule
