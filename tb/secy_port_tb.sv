// ----------------------------------------------------------------------------
// secy_port_tb.sv : partition testbench at its own ports
// ----------------------------------------------------------------------------
module secy_port_tb;

  // --------------------------------------------------------------------------
  // Clock and reset
  // --------------------------------------------------------------------------
  real    period_ns = 0.90909;
  real    hold_ns   = 0.2;
  logic   clk       = 1'b0;
  logic   rst_n     = 1'b0;
  longint cycle     = 0;

  always #(period_ns / 2.0) clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Reset as seen at the ports
  // The two synchronizer stages and the output register put three edges
  // between rst_n and a known output. From a random start the outputs before
  // then are the start state, so no monitor counts them.
  logic [2:0] rst_history = 3'b111;
  bit         reset_acted = 0;

  always @(posedge clk) begin
    rst_history <= {rst_history[1:0], rst_n};
    if (rst_history == 3'b000)
      reset_acted <= 1'b1;
  end

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------
  logic         in_valid         = 1'b0;
  logic         in_ready;
  logic [511:0] in_data          = '0;
  logic         in_sop           = 1'b0;
  logic         in_eop           = 1'b0;
  logic [6:0]   in_bytes         = 7'd64;
  logic         out_valid;
  logic         out_ready        = 1'b1;
  logic [511:0] out_data;
  logic         out_sop;
  logic         out_eop;
  logic [6:0]   out_bytes;
  logic         out_bypass;
  logic [9:0]   out_sa;
  logic [63:0]  out_pn;
  logic [6:0]   out_offset;
  logic         pn_req_valid;
  logic         pn_req_ready     = 1'b0;
  logic [9:0]   pn_req_sa;
  logic         pn_rsp_valid     = 1'b0;
  logic [63:0]  pn_rsp_pn        = '0;
  logic         pn_rsp_exhausted = 1'b0;
  logic         cfg_valid        = 1'b0;
  logic         cfg_ready;
  logic         cfg_write        = 1'b0;
  logic [9:0]   cfg_addr         = '0;
  logic [31:0]  cfg_wdata        = '0;
  logic         cfg_rvalid;
  logic [31:0]  cfg_rdata;
  logic         bist_hold        = 1'b0;
  logic         bist_idle;
  logic         bist_start       = 1'b0;
  logic         bist_done;
  logic [1:0]   bist_fail;
  logic [15:0]  scan_in          = '0;
  logic [15:0]  scan_out;
  logic         scan_en          = 1'b0;
  logic         test_mode        = 1'b0;

  secy_port dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .in_valid         (in_valid),
    .in_ready         (in_ready),
    .in_data          (in_data),
    .in_sop           (in_sop),
    .in_eop           (in_eop),
    .in_bytes         (in_bytes),
    .out_valid        (out_valid),
    .out_ready        (out_ready),
    .out_data         (out_data),
    .out_sop          (out_sop),
    .out_eop          (out_eop),
    .out_bytes        (out_bytes),
    .out_bypass       (out_bypass),
    .out_sa           (out_sa),
    .out_pn           (out_pn),
    .out_offset       (out_offset),
    .pn_req_valid     (pn_req_valid),
    .pn_req_ready     (pn_req_ready),
    .pn_req_sa        (pn_req_sa),
    .pn_rsp_valid     (pn_rsp_valid),
    .pn_rsp_pn        (pn_rsp_pn),
    .pn_rsp_exhausted (pn_rsp_exhausted),
    .cfg_valid        (cfg_valid),
    .cfg_ready        (cfg_ready),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rvalid       (cfg_rvalid),
    .cfg_rdata        (cfg_rdata),
    .bist_hold        (bist_hold),
    .bist_idle        (bist_idle),
    .bist_start       (bist_start),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .scan_en          (scan_en),
    .test_mode        (test_mode)
  );

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------
  string test_name   = "handshake";
  int    error_count = 0;
  string first_error = "";
  bit    finished    = 0;

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1;
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s", first_error);
    $finish;
  endfunction

  function automatic void fail(string reason);
    if (finished)
      return;
    error_count++;
    if (error_count == 1)
      first_error = $sformatf("%s: cycle %0d: %s", test_name, cycle, reason);
    $display("ERROR %s cycle %0d: %s", test_name, cycle, reason);
    if (error_count >= 5)
      finish_run();
  endfunction

  // Watchdog
  always @(posedge clk) begin
    if (cycle == 20000) begin
      fail("watchdog: run still going after 20000 cycles");
      finish_run();
    end
  end

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [9:0] ADDR_RULE0_CTRL    = 10'h002;
  localparam logic [9:0] ADDR_CNT_EXHAUSTED = 10'h102;
  localparam logic [9:0] ADDR_PORT_INFO     = 10'h103;
  localparam int         SC_INDEX           = 5;
  localparam logic [9:0] ADDR_SA_LO         = 10'h300 + 10'(2 * SC_INDEX);
  localparam logic [9:0] ADDR_SA_HI         = ADDR_SA_LO + 10'd1;
  localparam logic [9:0] ADDR_SCI_LO        = 10'h200 + 10'(2 * SC_INDEX);
  localparam logic [9:0] ADDR_SCI_HI        = ADDR_SCI_LO + 10'd1;

  // Current AN 1, SA 17 for AN 1, C and E set, offset 30
  localparam logic [9:0]  FLOW_SA     = 10'd17;
  localparam logic [6:0]  FLOW_TCI    = 7'h0D;
  localparam logic [6:0]  FLOW_OFFSET = 7'd30;
  localparam logic [63:0] FLOW_WORD   = (64'(FLOW_OFFSET) << 47) | (64'd1 << 43) | (64'd1 << 42) | (64'd1 << 40)
                                      | (64'(FLOW_SA) << 10) | 64'd5;

  // --------------------------------------------------------------------------
  // PN store model
  // --------------------------------------------------------------------------
  // pn_req_ready is a flip-flop, low while the core is in reset, and every
  // accepted request is answered so that the partition registers the
  // response four edges later. The PN band shares rst_n, so responses still
  // due when it is asserted are never sent.
  bit          pn_ready_enable = 1;
  bit          pn_exhausted    = 0;
  logic [63:0] pn_next         = 64'h0000_0002_8000_0041;
  longint      response_due [$];
  int          requests        = 0;
  logic [9:0]  last_request_sa;

  always @(posedge clk) begin
    pn_rsp_valid <= 1'b0;
    if (!rst_n)
      response_due.delete();
    if ((response_due.size() > 0) && (response_due[0] == cycle)) begin
      void'(response_due.pop_front());
      pn_rsp_valid     <= 1'b1;
      pn_rsp_pn        <= pn_next;
      pn_rsp_exhausted <= pn_exhausted;
      if (!pn_exhausted)
        pn_next <= pn_next + 64'd1;
    end
    if (pn_req_valid && pn_req_ready) begin
      response_due.push_back(cycle + 3);
      last_request_sa = pn_req_sa;
      requests++;
    end
    pn_req_ready <= pn_ready_enable && rst_n;
  end

  // --------------------------------------------------------------------------
  // Expected frames
  // --------------------------------------------------------------------------
  // With checking set, every frame that leaves is compared with the next
  // expected one: its bytes after the SecTAG insertion and its descriptor
  logic [7:0]  expect_bytes   [$];
  int          expect_length  [$];
  bit          expect_bypass  [$];
  logic [63:0] expect_pn      [$];
  bit          checking       = 0;
  int          frames_checked = 0;

  // --------------------------------------------------------------------------
  // Output monitor
  // --------------------------------------------------------------------------
  logic [7:0]  frame_bytes [$];
  logic [7:0]  seen_bytes  [$];
  logic        seen_bypass;
  logic [9:0]  seen_sa;
  logic [63:0] seen_pn;
  logic [6:0]  seen_offset;
  int          frames_out = 0;

  always @(posedge clk) begin
    if (reset_acted && out_valid && out_ready) begin
      if (out_sop) begin
        frame_bytes.delete();
        seen_bypass = out_bypass;
        seen_sa     = out_sa;
        seen_pn     = out_pn;
        seen_offset = out_offset;
      end
      for (int i = 0; i < (out_eop ? int'(out_bytes) : 64); i++)
        frame_bytes.push_back(out_data[8 * i +: 8]);
      if (out_eop) begin
        seen_bytes = frame_bytes;
        frames_out++;
        if (checking)
          check_next_frame();
      end
    end
  end

  // Beat, sideband and descriptor stay unchanged while out_ready is low
  logic [603:0] stalled_outputs;
  bit           stalled = 0;

  always @(posedge clk) begin
    if (stalled && rst_n && (rst_history == 3'b111) &&
        ({out_valid, out_sop, out_eop, out_bytes, out_bypass, out_sa, out_pn, out_offset, out_data} != stalled_outputs))
      fail("output beat or descriptor changed while out_ready was low");
    stalled         = reset_acted && out_valid && !out_ready && rst_n && (rst_history == 3'b111);
    stalled_outputs = {out_valid, out_sop, out_eop, out_bytes, out_bypass, out_sa, out_pn, out_offset, out_data};
  end

  function automatic void check_next_frame();
    int          length;
    bit          bypass;
    logic [63:0] pn;
    logic [9:0]  sa;
    logic [6:0]  offset;
    if (expect_length.size() == 0) begin
      fail($sformatf("frame of %0d bytes left with none expected", seen_bytes.size()));
      return;
    end
    length = expect_length.pop_front();
    bypass = expect_bypass.pop_front();
    pn     = expect_pn.pop_front();
    sa     = bypass ? 10'd0 : FLOW_SA;
    offset = bypass ? 7'd0 : FLOW_OFFSET;
    if ((seen_bypass != bypass) || (seen_sa != sa) || (seen_pn != pn) || (seen_offset != offset))
      fail($sformatf("frame %0d left with bypass %0d SA %0d PN %h offset %0d, expected %0d %0d %h %0d", frames_checked,
                     seen_bypass, seen_sa, seen_pn, seen_offset, bypass, sa, pn, offset));
    if (seen_bytes.size() != length)
      fail($sformatf("frame %0d left with %0d bytes, expected %0d", frames_checked, seen_bytes.size(), length));
    for (int i = 0; i < length; i++) begin
      if ((i < seen_bytes.size()) && (seen_bytes[i] != expect_bytes[i])) begin
        fail($sformatf("frame %0d byte %0d is %02h, expected %02h", frames_checked, i, seen_bytes[i],
                       expect_bytes[i]));
        break;
      end
    end
    for (int i = 0; i < length; i++)
      void'(expect_bytes.pop_front());
    frames_checked++;
  endfunction

  // Handshake edges of first beats and of every output beat
  longint in_sop_cycles  [$];
  longint out_beat_first = -1;
  longint out_beat_last  = -1;
  int     out_beats      = 0;
  int     latency_worst  = 0;
  bit     check_latency  = 0;

  always @(posedge clk) begin
    if (!rst_n)
      in_sop_cycles.delete();
    else if (in_valid && in_ready && in_sop)
      in_sop_cycles.push_back(cycle);
    if (reset_acted && out_valid && out_ready) begin
      if (out_beat_first < 0)
        out_beat_first = cycle;
      out_beat_last = cycle;
      out_beats++;
      if (out_sop && (in_sop_cycles.size() > 0)) begin
        if (int'(cycle - in_sop_cycles[0]) > latency_worst)
          latency_worst = int'(cycle - in_sop_cycles[0]);
        if (check_latency && (cycle - in_sop_cycles[0] > 18))
          fail($sformatf("first-beat latency of %0d cycles, above 18", cycle - in_sop_cycles[0]));
        void'(in_sop_cycles.pop_front());
      end
    end
  end

  // --------------------------------------------------------------------------
  // Ports closed in reset
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    if (rst_history == 3'b000) begin
      if (in_ready)
        fail("in_ready high while rst_n is asserted");
      if (cfg_ready)
        fail("cfg_ready high while rst_n is asserted");
      if (out_valid)
        fail("out_valid high while rst_n is asserted");
    end
  end

  // --------------------------------------------------------------------------
  // Idle monitor
  // --------------------------------------------------------------------------
  bit idle_low_seen = 0;

  always @(posedge clk) begin
    if (!bist_idle)
      idle_low_seen = 1;
  end

  // --------------------------------------------------------------------------
  // Bus agents
  // --------------------------------------------------------------------------
  // Outputs are sampled at the clock edge and inputs change a little after
  // it, so that no process of the design sees them in the same time step
  task automatic cfg_access(input bit write, input logic [9:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output longint accept_cycle);
    int waited;
    @(posedge clk);
    #(hold_ns);
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr  = address;
    cfg_wdata = data;
    do
      @(posedge clk);
    while (!cfg_ready);
    accept_cycle = cycle;
    #(hold_ns);
    cfg_valid = 1'b0;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (!cfg_rvalid && (waited < 100));
    if (!cfg_rvalid)
      fail($sformatf("no cfg_rvalid for address %03h", address));
    read_data = cfg_rdata;
  endtask

  task automatic cfg_write_word(input logic [9:0] address, input logic [31:0] data);
    logic [31:0] unused;
    longint      accepted;
    cfg_access(1, address, data, unused, accepted);
  endtask

  task automatic cfg_check(input logic [9:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    longint      accepted;
    cfg_access(0, address, '0, data, accepted);
    if (data != expected)
      fail($sformatf("%s read %08h, expected %08h", what, data, expected));
  endtask

  // One-beat untagged IPv4 frame with a random body
  function automatic logic [511:0] frame_beat(int length);
    logic [511:0] data;
    for (int i = 0; i < 64; i++)
      data[8 * i +: 8] = (i < length) ? 8'($urandom) : 8'h00;
    data[8 * 12 +: 8] = 8'h08;
    data[8 * 13 +: 8] = 8'h00;
    return data;
  endfunction

  task automatic offer_frame(input logic [511:0] data, input int length);
    @(posedge clk);
    #(hold_ns);
    in_valid = 1'b1;
    in_data  = data;
    in_sop   = 1'b1;
    in_eop   = 1'b1;
    in_bytes = 7'(length);
  endtask

  task automatic wait_taken(output longint accept_cycle);
    do
      @(posedge clk);
    while (!in_ready);
    accept_cycle = cycle;
    #(hold_ns);
    in_valid = 1'b0;
    in_sop   = 1'b0;
    in_eop   = 1'b0;
  endtask

  task automatic wait_idle(input int limit, input string what);
    int waited;
    waited = 0;
    while (!bist_idle && (waited < limit)) begin
      @(posedge clk);
      waited++;
    end
    if (!bist_idle)
      fail($sformatf("bist_idle still low %0d cycles after %s", limit, what));
  endtask

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  function automatic void check_protected(logic [511:0] data, int length, logic [63:0] pn);
    logic [7:0] expected [$];
    for (int i = 0; i < 12; i++)
      expected.push_back(data[8 * i +: 8]);
    expected.push_back(8'h88);
    expected.push_back(8'hE5);
    expected.push_back({1'b0, FLOW_TCI});
    expected.push_back((length - 12 < 48) ? 8'(length - 12) : 8'h00);
    for (int i = 3; i >= 0; i--)
      expected.push_back(pn[8 * i +: 8]);
    for (int i = 12; i < length; i++)
      expected.push_back(data[8 * i +: 8]);
    if (seen_bypass || (seen_sa != FLOW_SA) || (seen_pn != pn) || (seen_offset != FLOW_OFFSET))
      fail($sformatf("protected frame left with bypass %0d SA %0d PN %h offset %0d, expected 0 %0d %h %0d",
                     seen_bypass, seen_sa, seen_pn, seen_offset, FLOW_SA, pn, FLOW_OFFSET));
    if (seen_bytes.size() != expected.size()) begin
      fail($sformatf("protected frame of %0d bytes left with %0d bytes", length, seen_bytes.size()));
      return;
    end
    foreach (expected[i]) begin
      if (seen_bytes[i] != expected[i]) begin
        fail($sformatf("protected frame byte %0d is %02h, expected %02h", i, seen_bytes[i], expected[i]));
        return;
      end
    end
  endfunction

  // ==========================================================================
  // Test
  // ==========================================================================
  task automatic test_handshake();
    logic [511:0] data;
    logic [31:0]  read_data;
    longint       accepted;
    longint       taken;
    logic [63:0]  issued;
    int           waited;

    // Quiet port after reset
    wait_idle(8, "reset");
    cfg_access(0, ADDR_PORT_INFO, '0, read_data, accepted);
    if ((read_data < 32'd12) || (read_data > 32'd24))
      fail($sformatf("PORT_INFO reports %0d rules, outside 12 to 24", read_data));
    wait_idle(8, "a register read");

    // A pending SC table read takes the port out of idle
    #(hold_ns);
    idle_low_seen = 0;
    cfg_access(0, ADDR_SA_LO, '0, read_data, accepted);
    if (!idle_low_seen)
      fail("bist_idle stayed high through an SC table read");
    wait_idle(8, "an SC table read");

    // A bypass frame's lookup takes the port out of idle
    data = frame_beat(64);
    #(hold_ns);
    idle_low_seen = 0;
    offer_frame(data, 64);
    wait_taken(taken);
    waited = 0;
    while ((frames_out == 0) && (waited < 60)) begin
      @(posedge clk);
      waited++;
    end
    if (!idle_low_seen)
      fail("bist_idle stayed high through the lookup of a bypass frame");
    if ((frames_out != 1) || !seen_bypass || (seen_bytes.size() != 64))
      fail("bypass frame did not leave unchanged");
    wait_idle(8, "a bypass frame");

    // Rule 0 matches every frame and names the flow's SC
    cfg_write_word(ADDR_SA_LO, FLOW_WORD[31:0]);
    cfg_write_word(ADDR_SA_HI, FLOW_WORD[63:32]);
    cfg_write_word(ADDR_RULE0_CTRL, (32'(SC_INDEX) << 16) | 32'h1);
    wait_idle(8, "the table writes");

    // A PN request that waits keeps the port out of idle
    #(hold_ns);
    pn_ready_enable = 0;
    @(posedge clk);
    data = frame_beat(64);
    offer_frame(data, 64);
    wait_taken(taken);
    waited = 0;
    while (!pn_req_valid && (waited < 20)) begin
      @(posedge clk);
      waited++;
    end
    if (!pn_req_valid)
      fail("no PN request for a protected frame");
    else if (pn_req_sa != FLOW_SA)
      fail($sformatf("PN request for SA %0d, expected %0d", pn_req_sa, FLOW_SA));
    repeat (40) begin
      @(posedge clk);
      if (bist_idle)
        fail("bist_idle high while a PN request waits");
    end

    // Accepted and answered: still busy until the response is registered
    issued = pn_next;
    #(hold_ns);
    pn_ready_enable = 1;
    while (requests == 0)
      @(posedge clk);
    repeat (4) begin
      @(posedge clk);
      if (bist_idle)
        fail("bist_idle high while a PN response is outstanding");
    end
    wait_idle(12, "a PN response");
    waited = 0;
    while ((frames_out < 2) && (waited < 40)) begin
      @(posedge clk);
      waited++;
    end
    if (frames_out != 2)
      fail("protected frame did not leave");
    else
      check_protected(data, 64, issued);

    // Memory test: hold, drain, March C-, release
    #(hold_ns);
    bist_hold = 1'b1;
    repeat (3) @(posedge clk);
    data = frame_beat(64);
    offer_frame(data, 64);
    repeat (20) begin
      @(posedge clk);
      if (in_ready)
        fail("a new frame was admitted while bist_hold is high");
    end
    wait_idle(8, "bist_hold");
    #(hold_ns);
    bist_start = 1'b1;
    waited = 0;
    while (!bist_done && (waited < 3000)) begin
      @(posedge clk);
      waited++;
      if (in_ready)
        fail("a new frame was admitted during the memory test");
    end
    if (!bist_done)
      fail("bist_done not raised 3000 cycles after bist_start");
    if (bist_fail != 2'b00)
      fail($sformatf("bist_fail %b on fault-free memories", bist_fail));
    repeat (5) begin
      @(posedge clk);
      if (!bist_done)
        fail("bist_done fell while bist_start is high");
    end
    #(hold_ns);
    bist_start   = 1'b0;
    bist_hold    = 1'b0;
    pn_exhausted = 1;
    wait_taken(taken);
    repeat (3) @(posedge clk);
    if (bist_done)
      fail("bist_done still high after bist_start fell");

    // The SC tables read zero, so the frame asks for SA 0 and is dropped
    waited = 0;
    while ((requests < 2) && (waited < 40)) begin
      @(posedge clk);
      waited++;
    end
    if (requests != 2)
      fail("no PN request after the memory test");
    else if (last_request_sa != 10'd0)
      fail($sformatf("PN request for SA %0d after the memory test, expected 0", last_request_sa));
    wait_idle(20, "the exhausted response");
    repeat (20) @(posedge clk);
    if (frames_out != 2)
      fail("a frame with an exhausted SA left the port");
    cfg_check(ADDR_CNT_EXHAUSTED, 32'd1, "CNT_EXHAUSTED");
    cfg_check(ADDR_SA_LO, 32'd0, "SA_LO after the memory test");
    cfg_check(ADDR_SA_HI, 32'd0, "SA_HI after the memory test");
  endtask

  // ==========================================================================
  // Stuck-at fault in one SC table
  // ==========================================================================
  task automatic march_run(input logic [1:0] expected, input string what);
    int waited;
    #(hold_ns);
    bist_start = 1'b1;
    waited = 0;
    while (!bist_done && (waited < 3000)) begin
      @(posedge clk);
      waited++;
    end
    if (!bist_done)
      fail($sformatf("bist_done not raised 3000 cycles after bist_start in the %s", what));
    repeat (5) begin
      if (!bist_done)
        fail($sformatf("bist_done fell while bist_start is high in the %s", what));
      if (bist_fail != expected)
        fail($sformatf("bist_fail %b after the %s, expected %b", bist_fail, what, expected));
      @(posedge clk);
    end
  endtask

  task automatic test_stuck_bit();
    string      fault_path;
    logic [1:0] expected;

    // The memory model reads the same plusarg
    fault_path = "";
    void'($value$plusargs("sram_fault=%s", fault_path));
    case (fault_path)
      "u_sc_lookup.u_sci_table": expected = 2'b01;
      "u_sc_lookup.u_sa_table":  expected = 2'b10;
      default: begin
        expected = 2'b00;
        fail($sformatf("+sram_fault=%s names no SC table", fault_path));
      end
    endcase

    // Two runs report the same SRAM
    wait_idle(8, "reset");
    #(hold_ns);
    bist_hold = 1'b1;
    wait_idle(8, "bist_hold");
    march_run(expected, "first run");
    #(hold_ns);
    bist_start = 1'b0;
    repeat (3) @(posedge clk);
    if (bist_done)
      fail("bist_done still high after bist_start fell");
    march_run(expected, "second run");

    // rst_n clears the result
    #(hold_ns);
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #(hold_ns);
    bist_start = 1'b0;
    bist_hold  = 1'b0;
    rst_n      = 1'b1;
    repeat (4) @(posedge clk);
    if (bist_done || (bist_fail != 2'b00))
      fail($sformatf("bist_done %b bist_fail %b after rst_n, expected 0 00", bist_done, bist_fail));
  endtask

  // ==========================================================================
  // SC table accesses
  // ==========================================================================
  // The SRAM model counts each table's chip-enable cycles. Every frame,
  // protected or bypass, reads each table exactly once, when its SC index
  // addresses both SRAMs (edge 3 of the lookup). A _LO read or a _HI write
  // reaches the addressed table once, and no other cycle enables either SRAM.
  // No count is stated as such. It is derived from the lookup pipeline
  // (Specification, sections 2.3 and 2.5) and the configuration bus
  // (Interface, section 5).
  int          table_slot   [2];
  int unsigned reads_mark   [2];
  int unsigned writes_mark  [2];

  function automatic bit name_has(string name, string part);
    bit found;
    found = 1'b0;
    for (int i = 0; i + part.len() <= name.len(); i++)
      if (name.substr(i, i + part.len() - 1) == part)
        found = 1'b1;
    return found;
  endfunction

  function automatic void find_tables();
    string parts [2];
    parts = '{"u_sc_lookup.u_sci_table", "u_sc_lookup.u_sa_table"};
    for (int t = 0; t < 2; t++) begin
      table_slot[t] = -1;
      for (int i = 0; (i < fakeram7_128x64_access::slots_used) && (i < fakeram7_128x64_access::SLOTS); i++)
        if (name_has(fakeram7_128x64_access::slot_name[i], parts[t]))
          table_slot[t] = i;
      if (table_slot[t] < 0)
        fail($sformatf("no SRAM model registered under %s", parts[t]));
    end
  endfunction

  function automatic void mark_accesses();
    for (int t = 0; t < 2; t++) begin
      if (table_slot[t] < 0)
        continue;
      reads_mark[t]  = fakeram7_128x64_access::read_cycles[table_slot[t]];
      writes_mark[t] = fakeram7_128x64_access::write_cycles[table_slot[t]];
    end
  endfunction

  function automatic void expect_accesses(int sci_reads, int sci_writes, int sa_reads, int sa_writes, string what);
    int    expected_reads  [2];
    int    expected_writes [2];
    string names [2];
    int    reads;
    int    writes;
    expected_reads  = '{sci_reads, sa_reads};
    expected_writes = '{sci_writes, sa_writes};
    names           = '{"SCI table", "SA table"};
    for (int t = 0; t < 2; t++) begin
      if (table_slot[t] < 0)
        continue;
      reads  = int'(fakeram7_128x64_access::read_cycles[table_slot[t]] - reads_mark[t]);
      writes = int'(fakeram7_128x64_access::write_cycles[table_slot[t]] - writes_mark[t]);
      if ((reads != expected_reads[t]) || (writes != expected_writes[t]))
        fail($sformatf("%s: %s read %0d and written %0d times, expected %0d and %0d", what, names[t], reads, writes,
                       expected_reads[t], expected_writes[t]));
    end
    mark_accesses();
  endfunction

  task automatic wait_frames_out(int count, string what);
    int waited;
    waited = 0;
    while ((frames_out < count) && (waited < 60)) begin
      @(posedge clk);
      waited++;
    end
    if (frames_out < count)
      fail($sformatf("%0d of %0d frames left after %s", frames_out, count, what));
    wait_idle(20, what);
    repeat (4) @(posedge clk);
  endtask

  task automatic test_sc_reads();
    logic [511:0] data;
    logic [31:0]  read_data;
    longint       accepted;
    longint       taken;
    int           sent;

    // Quiet port
    find_tables();
    wait_idle(8, "reset");
    mark_accesses();
    repeat (40) @(posedge clk);
    expect_accesses(0, 0, 0, 0, "idle port");
    cfg_access(0, ADDR_PORT_INFO, '0, read_data, accepted);
    cfg_write_word(ADDR_RULE0_CTRL, 32'h0);
    wait_idle(8, "register accesses");
    expect_accesses(0, 0, 0, 0, "register accesses");

    // Staging writes and captured reads stay off the SRAMs
    cfg_write_word(ADDR_SCI_LO, 32'h0123_4567);
    wait_idle(8, "an SCI_LO write");
    expect_accesses(0, 0, 0, 0, "SCI_LO write");
    cfg_write_word(ADDR_SCI_HI, 32'h89AB_CDEF);
    wait_idle(8, "an SCI_HI write");
    expect_accesses(0, 1, 0, 0, "SCI_HI write");
    cfg_write_word(ADDR_SA_LO, FLOW_WORD[31:0]);
    cfg_write_word(ADDR_SA_HI, FLOW_WORD[63:32]);
    wait_idle(8, "the SA word writes");
    expect_accesses(0, 0, 0, 1, "SA_LO and SA_HI writes");
    cfg_check(ADDR_SCI_LO, 32'h0123_4567, "SCI_LO");
    wait_idle(8, "an SCI_LO read");
    expect_accesses(1, 0, 0, 0, "SCI_LO read");
    cfg_check(ADDR_SCI_HI, 32'h89AB_CDEF, "SCI_HI");
    wait_idle(8, "an SCI_HI read");
    expect_accesses(0, 0, 0, 0, "SCI_HI read");
    cfg_check(ADDR_SA_LO, FLOW_WORD[31:0], "SA_LO");
    cfg_check(ADDR_SA_HI, FLOW_WORD[63:32], "SA_HI");
    wait_idle(8, "the SA word reads");
    expect_accesses(0, 0, 1, 0, "SA_LO and SA_HI reads");

    // Bypass frames one at a time
    sent = 0;
    for (int i = 0; i < 2; i++) begin
      data = frame_beat(64);
      offer_frame(data, 64);
      wait_taken(taken);
      sent++;
      wait_frames_out(sent, "a bypass frame");
      expect_accesses(1, 0, 1, 0, "bypass frame");
    end

    // Protected frames one at a time
    cfg_write_word(ADDR_RULE0_CTRL, (32'(SC_INDEX) << 16) | 32'h1);
    wait_idle(8, "a rule write");
    expect_accesses(0, 0, 0, 0, "rule write");
    for (int i = 0; i < 2; i++) begin
      data = frame_beat(64);
      offer_frame(data, 64);
      wait_taken(taken);
      sent++;
      wait_frames_out(sent, "a protected frame");
      expect_accesses(1, 0, 1, 0, "protected frame");
    end

    // Frames in close succession
    for (int i = 0; i < 6; i++) begin
      data = frame_beat(64);
      offer_frame(data, 64);
      wait_taken(taken);
      sent++;
    end
    wait_frames_out(sent, "six frames in close succession");
    expect_accesses(6, 0, 6, 0, "six frames in close succession");
    repeat (40) @(posedge clk);
    expect_accesses(0, 0, 0, 0, "idle port after traffic");
  endtask

  // ==========================================================================
  // Frame source
  // ==========================================================================
  logic [63:0] pn_expected;

  function automatic void random_frame(input int length, output logic [7:0] bytes [$]);
    bytes.delete();
    for (int i = 0; i < length; i++)
      bytes.push_back(8'($urandom));
    bytes[12] = 8'h08;
    bytes[13] = 8'h00;
  endfunction

  // Protected frames of the flow take an 8-byte SecTAG at byte 12
  function automatic void expect_frame(input logic [7:0] bytes [$], input bit bypass);
    int length;
    length = bytes.size();
    expect_bypass.push_back(bypass);
    if (bypass) begin
      expect_length.push_back(length);
      expect_pn.push_back('0);
      foreach (bytes[i])
        expect_bytes.push_back(bytes[i]);
      return;
    end
    expect_length.push_back(length + 8);
    expect_pn.push_back(pn_expected);
    for (int i = 0; i < 12; i++)
      expect_bytes.push_back(bytes[i]);
    expect_bytes.push_back(8'h88);
    expect_bytes.push_back(8'hE5);
    expect_bytes.push_back({1'b0, FLOW_TCI});
    expect_bytes.push_back((length - 12 < 48) ? 8'(length - 12) : 8'h00);
    for (int i = 3; i >= 0; i--)
      expect_bytes.push_back(pn_expected[8 * i +: 8]);
    for (int i = 12; i < length; i++)
      expect_bytes.push_back(bytes[i]);
    pn_expected++;
  endfunction

  // Drives the beats of one frame without a gap. It is entered and left just
  // after an edge, so frames sent in turn follow each other directly.
  task automatic send_frame(input logic [7:0] bytes [$]);
    int beats;
    beats = (bytes.size() + 63) / 64;
    for (int b = 0; b < beats; b++) begin
      in_valid = 1'b1;
      in_sop   = (b == 0);
      in_eop   = (b == beats - 1);
      in_bytes = 7'(in_eop ? bytes.size() - 64 * b : 64);
      for (int i = 0; i < 64; i++)
        in_data[8 * i +: 8] = (64 * b + i < bytes.size()) ? bytes[64 * b + i] : 8'h00;
      do
        @(posedge clk);
      while (!in_ready);
      #(hold_ns);
    end
    in_valid = 1'b0;
    in_sop   = 1'b0;
    in_eop   = 1'b0;
  endtask

  task automatic wait_checked(input int limit, input string what);
    int waited;
    waited = 0;
    while ((expect_length.size() > 0) && (waited < limit)) begin
      @(posedge clk);
      waited++;
    end
    if (expect_length.size() > 0)
      fail($sformatf("%0d frames still expected %0d cycles after %s", expect_length.size(), limit, what));
  endtask

  task automatic wait_out_valid(input int limit, input string what);
    int waited;
    waited = 0;
    while (!out_valid && (waited < limit)) begin
      @(posedge clk);
      waited++;
    end
    if (!out_valid)
      fail($sformatf("no output beat %0d cycles after %s", limit, what));
  endtask

  task automatic configure_flow();
    cfg_write_word(ADDR_SA_LO, FLOW_WORD[31:0]);
    cfg_write_word(ADDR_SA_HI, FLOW_WORD[63:32]);
    cfg_write_word(ADDR_RULE0_CTRL, (32'(SC_INDEX) << 16) | 32'h1);
    wait_idle(8, "the flow's table and rule writes");
  endtask

  // ==========================================================================
  // Back-to-back streams
  // ==========================================================================
  // Every frame of a stream of one length leaves within 18 cycles of its
  // first beat, and the output sends one beat in every cycle from the first
  // beat of the stream to its last. The lengths of three beats with 49 to 64
  // bytes in the last beat make each frame's end known before its lookup
  // result, so the reserve is released only when the result arrives. Their
  // streams run for 96 frames, six rounds of the 16 descriptor slots, because
  // a reserve kept in one slot costs one beat of slack each round and a gap
  // shows only once the slack is used up.
  task automatic stream(input int length, input bit bypass, input int count);
    logic [7:0] bytes [$];
    int         beats_owed;
    string      kind;
    string      what;
    kind = bypass ? "bypass" : "protected";
    what = $sformatf("a stream of %0d %0d-byte %s frames", count, length, kind);
    wait_idle(20, "the previous stream");
    repeat (4) @(posedge clk);
    out_beats      = 0;
    out_beat_first = -1;
    out_beat_last  = -1;
    latency_worst  = 0;
    beats_owed     = 0;
    #(hold_ns);
    for (int n = 0; n < count; n++) begin
      random_frame(length, bytes);
      expect_frame(bytes, bypass);
      beats_owed += (length + (bypass ? 0 : 8) + 63) / 64;
      send_frame(bytes);
    end
    wait_checked(200, what);
    if (out_beats != beats_owed)
      fail($sformatf("%s left in %0d beats, expected %0d", what, out_beats, beats_owed));
    else if (out_beat_last - out_beat_first + 1 != out_beats)
      fail($sformatf("%s took %0d cycles for %0d output beats", what, out_beat_last - out_beat_first + 1,
                     out_beats));
    $display("%s: %0d output beats, first-beat latency at most %0d cycles", what, out_beats, latency_worst);
  endtask

  task automatic test_back_to_back();
    wait_idle(8, "reset");
    checking      = 1;
    check_latency = 1;

    // Bypass: rules are disabled after reset
    stream(192, 1, 96);
    stream(180, 1, 16);
    stream(128, 1, 16);
    stream(64, 1, 24);

    // Protected under the flow's SC
    configure_flow();
    pn_expected = pn_next;
    stream(180, 0, 96);
    stream(120, 0, 16);
    stream(100, 0, 16);
    stream(64, 0, 16);
    wait_idle(20, "the last stream");
  endtask

  // ==========================================================================
  // Output stalled across rst_n
  // ==========================================================================
  // out_ready is low from power-up until the first frame waits in the output
  // register, and again from a beat held in mid-traffic through rst_n until
  // the first frame after release waits there. Every beat is then checked.
  task automatic test_stall_reset();
    logic [7:0] bytes [$];

    // First frames after power-up
    wait_idle(8, "reset");
    checking = 1;
    configure_flow();
    pn_expected = pn_next;
    @(posedge clk);
    #(hold_ns);
    random_frame(100, bytes);
    expect_frame(bytes, 0);
    send_frame(bytes);
    random_frame(64, bytes);
    expect_frame(bytes, 0);
    send_frame(bytes);
    wait_out_valid(40, "the first frames");
    repeat (8) @(posedge clk);
    #(hold_ns);
    out_ready = 1'b1;
    wait_checked(60, "the first frames");

    // A protected beat held in the output register at rst_n
    wait_idle(20, "the first frames");
    @(posedge clk);
    #(hold_ns);
    for (int n = 0; n < 3; n++) begin
      random_frame(120, bytes);
      expect_frame(bytes, 0);
      send_frame(bytes);
    end
    wait_out_valid(40, "the frames before rst_n");
    #(hold_ns);
    out_ready = 1'b0;
    repeat (2) @(posedge clk);
    wait_out_valid(8, "out_ready fell");
    repeat (4) @(posedge clk);
    #(hold_ns);
    rst_n = 1'b0;
    expect_bytes.delete();
    expect_length.delete();
    expect_bypass.delete();
    expect_pn.delete();
    repeat (5) @(posedge clk);
    #(hold_ns);
    rst_n = 1'b1;

    // Rules are disabled again, so the first frames after release bypass
    repeat (4) @(posedge clk);
    #(hold_ns);
    if (out_valid)
      fail("out_valid high after rst_n before any frame was sent");
    for (int n = 0; n < 2; n++) begin
      random_frame(100, bytes);
      expect_frame(bytes, 1);
      send_frame(bytes);
    end
    wait_out_valid(40, "the frames after rst_n");
    repeat (8) @(posedge clk);
    #(hold_ns);
    out_ready = 1'b1;
    wait_checked(60, "the frames after rst_n");

    // Protected again once the rule is rewritten, output stalled from idle
    #(hold_ns);
    out_ready = 1'b0;
    configure_flow();
    pn_expected = pn_next;
    @(posedge clk);
    #(hold_ns);
    random_frame(64, bytes);
    expect_frame(bytes, 0);
    send_frame(bytes);
    wait_out_valid(40, "a protected frame after rst_n");
    repeat (8) @(posedge clk);
    #(hold_ns);
    out_ready = 1'b1;
    wait_checked(60, "a protected frame after rst_n");
    wait_idle(20, "the last frame");
    if (frames_checked != 5)
      fail($sformatf("%0d frames checked, expected 5", frames_checked));
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    hold_ns = period_ns / 4.0;
    if (test_name == "stall_reset")
      out_ready = 1'b0;
    repeat (6) @(posedge clk);
    #(hold_ns);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    case (test_name)
      "handshake":     test_handshake();
      "stuck_bit":     test_stuck_bit();
      "sc_reads":      test_sc_reads();
      "back_to_back":  test_back_to_back();
      "stall_reset":   test_stall_reset();
      default:         fail($sformatf("unknown test '%s'", test_name));
    endcase
    repeat (4) @(posedge clk);
    finish_run();
  end

endmodule
