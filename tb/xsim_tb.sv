// ----------------------------------------------------------------------------
// xsim_tb.sv : four-state check of the control outputs after reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module xsim_tb;

  localparam real CLK_HALF  = 0.4545;
  localparam real PCLK_HALF = 2.5;
  localparam real TCK_HALF  = 20.0;

  // Reset held for 44 clk, 8 pclk and one tck cycle
  localparam real RESET_END = 40.1;

  // Checks start once the synchronizers and in_ready have settled
  localparam real CLK_CHECK  = RESET_END + 12 * 2 * CLK_HALF;
  localparam real PCLK_CHECK = RESET_END + 4 * 2 * PCLK_HALF;
  localparam real TCK_CHECK  = RESET_END;
  localparam real END_TIME   = 400.0;

  // --------------------------------------------------------------------------
  // Inputs
  // --------------------------------------------------------------------------

  logic           clk = 1'b0;
  logic           pclk = 1'b0;
  logic           tck = 1'b0;
  logic           rst_n = 1'b0;
  logic           presetn = 1'b0;
  logic           trst_n = 1'b0;
  logic [3:0]     in_valid = '0;
  logic [3:0]     in_sop = '0;
  logic [3:0]     in_eop = '0;
  logic [6:0]     in_bytes = 7'd64;
  logic [511:0]   in_data [4];
  logic [3:0]     out_ready = '1;
  logic           psel = 1'b0;
  logic           penable = 1'b0;
  logic           pwrite = 1'b0;
  logic [15:0]    paddr = '0;
  logic [31:0]    pwdata = '0;
  logic           tms = 1'b1;
  logic           tdi = 1'b0;
  logic [63:0]    scan_in = '0;

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  wire [3:0]      in_ready;
  wire [3:0]      out_valid;
  wire [3:0]      out_sop;
  wire [3:0]      out_eop;
  wire [31:0]     prdata;
  wire            pready;
  wire            pslverr;
  wire            irq;
  wire            tdo;
  wire [63:0]     scan_out;
  logic [3:0]     in_ready_sampled;

  always @(posedge clk) begin
    in_ready_sampled <= in_ready;
  end

  always #(CLK_HALF)  clk  = ~clk;
  always #(PCLK_HALF) pclk = ~pclk;
  always #(TCK_HALF)  tck  = ~tck;

  initial begin
    for (int port = 0; port < 4; port++) begin
      for (int word = 0; word < 16; word++) begin
        in_data[port][32*word +: 32] = 32'h1357_9BDF * (word + 1) + port;
      end
      // Untagged frame with the MKA EtherType, which no rule matches after reset
      in_data[port][96 +: 16] = 16'h8E88;
    end
  end

  secy_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .p0_in_valid   (in_valid[0]),
    .p0_in_ready   (in_ready[0]),
    .p0_in_data    (in_data[0]),
    .p0_in_sop     (in_sop[0]),
    .p0_in_eop     (in_eop[0]),
    .p0_in_bytes   (in_bytes),
    .p0_out_valid  (out_valid[0]),
    .p0_out_ready  (out_ready[0]),
    .p0_out_data   (),
    .p0_out_sop    (out_sop[0]),
    .p0_out_eop    (out_eop[0]),
    .p0_out_bytes  (),
    .p0_out_bypass (),
    .p0_out_sa     (),
    .p0_out_pn     (),
    .p0_out_offset (),
    .p1_in_valid   (in_valid[1]),
    .p1_in_ready   (in_ready[1]),
    .p1_in_data    (in_data[1]),
    .p1_in_sop     (in_sop[1]),
    .p1_in_eop     (in_eop[1]),
    .p1_in_bytes   (in_bytes),
    .p1_out_valid  (out_valid[1]),
    .p1_out_ready  (out_ready[1]),
    .p1_out_data   (),
    .p1_out_sop    (out_sop[1]),
    .p1_out_eop    (out_eop[1]),
    .p1_out_bytes  (),
    .p1_out_bypass (),
    .p1_out_sa     (),
    .p1_out_pn     (),
    .p1_out_offset (),
    .p2_in_valid   (in_valid[2]),
    .p2_in_ready   (in_ready[2]),
    .p2_in_data    (in_data[2]),
    .p2_in_sop     (in_sop[2]),
    .p2_in_eop     (in_eop[2]),
    .p2_in_bytes   (in_bytes),
    .p2_out_valid  (out_valid[2]),
    .p2_out_ready  (out_ready[2]),
    .p2_out_data   (),
    .p2_out_sop    (out_sop[2]),
    .p2_out_eop    (out_eop[2]),
    .p2_out_bytes  (),
    .p2_out_bypass (),
    .p2_out_sa     (),
    .p2_out_pn     (),
    .p2_out_offset (),
    .p3_in_valid   (in_valid[3]),
    .p3_in_ready   (in_ready[3]),
    .p3_in_data    (in_data[3]),
    .p3_in_sop     (in_sop[3]),
    .p3_in_eop     (in_eop[3]),
    .p3_in_bytes   (in_bytes),
    .p3_out_valid  (out_valid[3]),
    .p3_out_ready  (out_ready[3]),
    .p3_out_data   (),
    .p3_out_sop    (out_sop[3]),
    .p3_out_eop    (out_eop[3]),
    .p3_out_bytes  (),
    .p3_out_bypass (),
    .p3_out_sa     (),
    .p3_out_pn     (),
    .p3_out_offset (),
    .pclk          (pclk),
    .presetn       (presetn),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .irq           (irq),
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo)
  );

  // --------------------------------------------------------------------------
  // Resets, one frame per port and two register reads
  // --------------------------------------------------------------------------

  initial begin
    #(RESET_END);
    rst_n   = 1'b1;
    presetn = 1'b1;
    trst_n  = 1'b1;
  end

  // A one-beat bypass frame on every port, offered until it is taken
  initial begin
    #(CLK_CHECK);
    @(negedge clk);
    in_valid = '1;
    in_sop   = '1;
    in_eop   = '1;
    while (in_valid != 4'b0000) begin
      @(posedge clk);
      #(0.1);
      for (int port = 0; port < 4; port++) begin
        if (in_ready_sampled[port] === 1'b1) begin
          in_valid[port] = 1'b0;
        end
      end
    end
  end

  initial begin
    #(PCLK_CHECK);
    apb_read(16'h0000);
    apb_read(16'h840C);
  end

  task automatic apb_read(input logic [15:0] address);
    @(negedge pclk);
    psel    = 1'b1;
    pwrite  = 1'b0;
    paddr   = address;
    @(negedge pclk);
    penable = 1'b1;
    do begin
      @(posedge pclk);
    end while (pready !== 1'b1 && $realtime < END_TIME);
    $display("%0.3f ns: read 0x%04h gives 0x%08h, pslverr %b", $realtime, address, prdata, pslverr);
    @(negedge pclk);
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  int unknown_count = 0;

  task automatic judge(input string name, input logic value);
    if ($isunknown(value)) begin
      if (unknown_count < 40) begin
        $display("%0.3f ns: %s is %b", $realtime, name, value);
      end
      unknown_count++;
    end
  endtask

  // out_sop and out_eop are reset, so they are judged in every cycle,
  // whatever out_valid is.
  always @(negedge clk) begin
    if ($realtime > CLK_CHECK) begin
      for (int port = 0; port < 4; port++) begin
        judge($sformatf("p%0d_in_ready", port), in_ready[port]);
        judge($sformatf("p%0d_out_valid", port), out_valid[port]);
        judge($sformatf("p%0d_out_sop", port), out_sop[port]);
        judge($sformatf("p%0d_out_eop", port), out_eop[port]);
      end
    end
  end

  always @(negedge pclk) begin
    if ($realtime > PCLK_CHECK) begin
      judge("pready", pready);
      judge("pslverr", pslverr);
      judge("irq", irq);
    end
  end

  always @(posedge tck) begin
    if ($realtime > TCK_CHECK) begin
      judge("tdo", tdo);
    end
  end

  int frames_out [4];
  always @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      if (out_valid[port] === 1'b1 && out_ready[port] && out_sop[port] === 1'b1) begin
        frames_out[port]++;
      end
    end
  end

  initial begin
    #(END_TIME);
    for (int port = 0; port < 4; port++) begin
      $display("port %0d: %0d frames out", port, frames_out[port]);
    end
    if (unknown_count == 0) begin
      $display("XSIM PASS: control outputs known from reset release plus synchronizer latency to %0.0f ns",
               END_TIME);
    end else begin
      $display("XSIM FAIL: %0d unknown samples of control outputs", unknown_count);
    end
    $finish;
  end

endmodule
