// ----------------------------------------------------------------------------
// secy_top_tb.sv : self-checking testbench of the SecY top level
// ----------------------------------------------------------------------------
module secy_top_tb;
  import secy_ref_pkg::*;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  real    period_ns   = 0.90909;
  logic   clk         = 1'b0;
  logic   pclk        = 1'b0;
  logic   tck         = 1'b0;
  bit     tck_running = 1'b0;
  logic   rst_n       = 1'b0;
  logic   presetn     = 1'b0;
  // trst_n starts high, so that power-up gives the TAP's asynchronous clear
  // a falling edge while TCK is stopped
  logic   trst_n      = 1'b1;
  longint cycle       = 0;

  always #(period_ns / 2.0) clk = ~clk;

  localparam real PCLK_NS = 5.0;

  always #(PCLK_NS / 2.0) pclk = ~pclk;

  // TCK can be stopped low, as IEEE 1149.1 allows
  localparam real TCK_NS = 40.0;

  always begin
    #(TCK_NS / 2.0);
    tck = tck_running ? ~tck : 1'b0;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------
  logic         in_valid   [PORTS];
  logic         in_ready   [PORTS];
  logic [511:0] in_data    [PORTS];
  logic         in_sop     [PORTS];
  logic         in_eop     [PORTS];
  logic [6:0]   in_bytes   [PORTS];
  logic         out_valid  [PORTS];
  logic         out_ready  [PORTS];
  logic [511:0] out_data   [PORTS];
  logic         out_sop    [PORTS];
  logic         out_eop    [PORTS];
  logic [6:0]   out_bytes  [PORTS];
  logic         out_bypass [PORTS];
  logic [9:0]   out_sa     [PORTS];
  logic [63:0]  out_pn     [PORTS];
  logic [6:0]   out_offset [PORTS];

  logic         psel;
  logic         penable;
  logic         pwrite;
  logic [15:0]  paddr;
  logic [31:0]  pwdata;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         irq;

  logic         tms;
  logic         tdi;
  logic         tdo;

  logic [63:0]  scan_in;
  logic [63:0]  scan_out;
  logic         scan_en;
  logic         test_mode;

  secy_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .p0_in_valid   (in_valid[0]),
    .p0_in_ready   (in_ready[0]),
    .p0_in_data    (in_data[0]),
    .p0_in_sop     (in_sop[0]),
    .p0_in_eop     (in_eop[0]),
    .p0_in_bytes   (in_bytes[0]),
    .p0_out_valid  (out_valid[0]),
    .p0_out_ready  (out_ready[0]),
    .p0_out_data   (out_data[0]),
    .p0_out_sop    (out_sop[0]),
    .p0_out_eop    (out_eop[0]),
    .p0_out_bytes  (out_bytes[0]),
    .p0_out_bypass (out_bypass[0]),
    .p0_out_sa     (out_sa[0]),
    .p0_out_pn     (out_pn[0]),
    .p0_out_offset (out_offset[0]),
    .p1_in_valid   (in_valid[1]),
    .p1_in_ready   (in_ready[1]),
    .p1_in_data    (in_data[1]),
    .p1_in_sop     (in_sop[1]),
    .p1_in_eop     (in_eop[1]),
    .p1_in_bytes   (in_bytes[1]),
    .p1_out_valid  (out_valid[1]),
    .p1_out_ready  (out_ready[1]),
    .p1_out_data   (out_data[1]),
    .p1_out_sop    (out_sop[1]),
    .p1_out_eop    (out_eop[1]),
    .p1_out_bytes  (out_bytes[1]),
    .p1_out_bypass (out_bypass[1]),
    .p1_out_sa     (out_sa[1]),
    .p1_out_pn     (out_pn[1]),
    .p1_out_offset (out_offset[1]),
    .p2_in_valid   (in_valid[2]),
    .p2_in_ready   (in_ready[2]),
    .p2_in_data    (in_data[2]),
    .p2_in_sop     (in_sop[2]),
    .p2_in_eop     (in_eop[2]),
    .p2_in_bytes   (in_bytes[2]),
    .p2_out_valid  (out_valid[2]),
    .p2_out_ready  (out_ready[2]),
    .p2_out_data   (out_data[2]),
    .p2_out_sop    (out_sop[2]),
    .p2_out_eop    (out_eop[2]),
    .p2_out_bytes  (out_bytes[2]),
    .p2_out_bypass (out_bypass[2]),
    .p2_out_sa     (out_sa[2]),
    .p2_out_pn     (out_pn[2]),
    .p2_out_offset (out_offset[2]),
    .p3_in_valid   (in_valid[3]),
    .p3_in_ready   (in_ready[3]),
    .p3_in_data    (in_data[3]),
    .p3_in_sop     (in_sop[3]),
    .p3_in_eop     (in_eop[3]),
    .p3_in_bytes   (in_bytes[3]),
    .p3_out_valid  (out_valid[3]),
    .p3_out_ready  (out_ready[3]),
    .p3_out_data   (out_data[3]),
    .p3_out_sop    (out_sop[3]),
    .p3_out_eop    (out_eop[3]),
    .p3_out_bytes  (out_bytes[3]),
    .p3_out_bypass (out_bypass[3]),
    .p3_out_sa     (out_sa[3]),
    .p3_out_pn     (out_pn[3]),
    .p3_out_offset (out_offset[3]),
    .pclk           (pclk),
    .presetn        (presetn),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .paddr          (paddr),
    .pwdata         (pwdata),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .irq            (irq),
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_en        (scan_en),
    .test_mode      (test_mode)
  );

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------
  secy_model model;
  string     test_name      = "workload";
  int        seed           = 1;
  int        error_count    = 0;
  string     first_error    = "";
  bit        finished       = 0;
  longint    watchdog_limit = 100000;
  int        latency_max    = -1;
  int        latency_frames = 0;
  real       port_mpps      = -1.0;

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1;
    $display("FIGURE latency_cycles %0d", (latency_max < 0) ? 0 : latency_max);
    if (port_mpps >= 0.0)
      $display("FIGURE port_mpps %0.1f", port_mpps);
    if ((error_count == 0) && (latency_frames == 0)) begin
      error_count = 1;
      first_error = "no frame was eligible for the latency figure";
    end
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

  function automatic void note(string text);
    if (!finished)
      $display("NOTE %s cycle %0d: %s", test_name, cycle, text);
  endfunction

  // Watchdog
  always @(posedge clk) begin
    if (cycle == watchdog_limit) begin
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_limit));
      finish_run();
    end
  end

  // --------------------------------------------------------------------------
  // Reset tracking
  // --------------------------------------------------------------------------
  int rst_low_edges  = 0;
  int rst_high_edges = 0;

  // Netlist flip-flops start at random values, so the outputs are judged
  // only once rst_n has been low for three edges.
  bit reset_seen = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      rst_high_edges <= rst_high_edges + 1;
      rst_low_edges  <= 0;
    end else begin
      rst_low_edges  <= rst_low_edges + 1;
      rst_high_edges <= 0;
      if (rst_low_edges >= 3)
        reset_seen <= 1;
    end
  end

  // --------------------------------------------------------------------------
  // Frame drivers
  // --------------------------------------------------------------------------
  secy_frame send_queue   [PORTS][$];
  secy_frame drive_frame  [PORTS];
  int        drive_beat   [PORTS];
  int        idle_percent [PORTS];
  longint    first_beats  [PORTS];
  longint    hold_from    = NEVER;
  longint    hold_until   = NEVER;

  // Input gaps at set edges, counted from the first beat accepted after
  // they are set
  int        gap_edges    [PORTS][$];
  longint    gap_origin   [PORTS];

  // Background traffic
  bit        feed_on      [PORTS];
  int        feed_min     [PORTS];
  int        feed_max     [PORTS];
  int        feed_kinds   [PORTS][$];

  function automatic logic [511:0] beat_data(secy_frame frame, int beat);
    logic [511:0] data;
    int           index;
    for (int i = 0; i < BEAT_BYTES; i++) begin
      index           = beat * BEAT_BYTES + i;
      data[8 * i +: 8] = (index < frame.data.size()) ? frame.data[index] : 8'(i * 37 + beat + frame.id);
    end
    return data;
  endfunction

  function automatic bit gap_due(int p, longint at_cycle);
    if (gap_origin[p] < 0)
      return 0;
    foreach (gap_edges[p][i])
      if (gap_origin[p] + gap_edges[p][i] == at_cycle)
        return 1;
    return 0;
  endfunction

  always @(posedge clk) begin
    bit accepted;
    bit idle;
    for (int p = 0; p < PORTS; p++) begin
      accepted = in_valid[p] && in_ready[p];
      if (accepted) begin
        if (rst_low_edges >= 2)
          fail($sformatf("port %0d accepted a beat %0d edges into rst_n", p, rst_low_edges));
        if ((rst_low_edges == 0) && (rst_high_edges < 2))
          fail($sformatf("port %0d accepted a beat %0d edges after rst_n release", p, rst_high_edges));
        if (drive_beat[p] == 0) begin
          if ((cycle >= hold_from) && (cycle <= hold_until))
            fail($sformatf("port %0d accepted a new frame during the memory test", p));
          drive_frame[p].accept_cycle = cycle;
          if ((gap_edges[p].size() > 0) && (gap_origin[p] < 0))
            gap_origin[p] = cycle;
          model.accept(drive_frame[p]);
          if (drive_frame[p].unknown)
            fail($sformatf("bench: %s reaches an SC or SA that was never loaded", drive_frame[p].text()));
          first_beats[p]++;
        end
        drive_beat[p]++;
        if (drive_beat[p] == drive_frame[p].beats()) begin
          drive_frame[p] = null;
          drive_beat[p]  = 0;
        end
      end
      if ((rst_high_edges == 5) && !in_ready[p])
        fail($sformatf("port %0d in_ready still low four cycles after rst_n was sampled high", p));
      if (accepted || !in_valid[p]) begin
        idle = ((idle_percent[p] > 0) && random_percent(idle_percent[p])) || gap_due(p, cycle + 1);
        if ((drive_frame[p] == null) && (send_queue[p].size() > 0) && !idle) begin
          drive_frame[p] = send_queue[p].pop_front();
          drive_beat[p]  = 0;
        end
        if ((drive_frame[p] != null) && !idle) begin
          in_valid[p] <= 1'b1;
          in_data[p]  <= beat_data(drive_frame[p], drive_beat[p]);
          in_sop[p]   <= (drive_beat[p] == 0);
          in_eop[p]   <= (drive_beat[p] == drive_frame[p].beats() - 1);
          in_bytes[p] <= (drive_beat[p] == drive_frame[p].beats() - 1) ?
                         7'(drive_frame[p].data.size() - BEAT_BYTES * drive_beat[p]) : 7'd64;
        end else begin
          in_valid[p] <= 1'b0;
          in_sop[p]   <= 1'b0;
          in_eop[p]   <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output monitors
  // --------------------------------------------------------------------------
  bit           monitor_ignore = 0;
  octets_t      monitor_data    [PORTS];
  bit           monitor_busy    [PORTS];
  logic         monitor_bypass  [PORTS];
  logic [9:0]   monitor_sa      [PORTS];
  logic [63:0]  monitor_pn      [PORTS];
  logic [6:0]   monitor_offset  [PORTS];
  longint       monitor_sop     [PORTS];
  longint       stall_at_sop    [PORTS];
  longint       last_stall      [PORTS];
  bit           held            [PORTS];
  logic [511:0] held_data       [PORTS];
  logic [90:0]  held_side       [PORTS];
  longint       frames_out      [PORTS];
  longint       beats_out       [PORTS];
  bit           logging         = 0;
  longint       beat_log        [PORTS][$];
  longint       sop_log         [PORTS][$];
  longint       eop_log         [PORTS][$];
  int           trace_sa        = -1;
  longint       trace_accept    [$];
  longint       trace_out       [$];
  logic [63:0]  trace_pn        [$];
  int           trace_port      [$];

  function automatic logic [90:0] side_band(int p);
    return {out_sop[p], out_eop[p], out_bytes[p], out_bypass[p], out_sa[p], out_pn[p], out_offset[p]};
  endfunction

  function automatic void frame_done(int p);
    seen_frame_t seen;
    secy_frame   matched;
    string       error;
    int          latency;
    seen.data   = monitor_data[p];
    seen.bypass = monitor_bypass[p];
    seen.sa     = monitor_sa[p];
    seen.pn     = monitor_pn[p];
    seen.offset = monitor_offset[p];
    error       = model.observe(p, seen, matched);
    frames_out[p]++;
    if (error != "") begin
      fail($sformatf("port %0d frame out at cycle %0d: %s", p, cycle, error));
      return;
    end
    latency = int'(monitor_sop[p] - matched.accept_cycle);
    if (model.verbose)
      note($sformatf("%s out, bypass %0d SA %0d PN %h, latency %0d", matched.text(), seen.bypass, seen.sa, seen.pn,
                     latency));
    if (!matched.conflict && (stall_at_sop[p] < matched.accept_cycle)) begin
      latency_frames++;
      if (latency > latency_max)
        latency_max = latency;
      if (latency > LATENCY_MAX)
        fail($sformatf("%s left after %0d cycles, more than %0d without bank conflict or stall",
                       matched.text(), latency, LATENCY_MAX));
    end
    if (!seen.bypass && (int'(seen.sa) == trace_sa)) begin
      trace_accept.push_back(matched.accept_cycle);
      trace_out.push_back(cycle);
      trace_pn.push_back(seen.pn);
      trace_port.push_back(p);
    end
  endfunction

  always @(posedge clk) begin
    int count;
    for (int p = 0; p < PORTS; p++) begin
      if (monitor_ignore || !reset_seen) begin
        monitor_busy[p] = 0;
        held[p]         = 0;
        monitor_data[p].delete();
        continue;
      end
      if (out_valid[p] && (rst_low_edges >= 3))
        fail($sformatf("port %0d out_valid high %0d edges into rst_n", p, rst_low_edges));
      if (held[p] && (!out_valid[p] || (out_data[p] != held_data[p]) || (side_band(p) != held_side[p])))
        fail($sformatf("port %0d output changed while out_ready was low", p));
      held[p] = out_valid[p] && !out_ready[p];
      if (held[p]) begin
        last_stall[p] = cycle;
        held_data[p]  = out_data[p];
        held_side[p]  = side_band(p);
      end
      if (out_valid[p] && out_ready[p]) begin
        beats_out[p]++;
        if (logging)
          beat_log[p].push_back(cycle);
        if (!monitor_busy[p]) begin
          if (!out_sop[p])
            fail($sformatf("port %0d beat without out_sop outside a frame", p));
          monitor_busy[p]   = 1;
          monitor_bypass[p] = out_bypass[p];
          monitor_sa[p]     = out_sa[p];
          monitor_pn[p]     = out_pn[p];
          monitor_offset[p] = out_offset[p];
          monitor_sop[p]    = cycle;
          stall_at_sop[p]   = last_stall[p];
          monitor_data[p].delete();
          if (logging)
            sop_log[p].push_back(cycle);
        end else begin
          if (out_sop[p])
            fail($sformatf("port %0d out_sop inside a frame", p));
          if ((out_bypass[p] != monitor_bypass[p]) || (out_sa[p] != monitor_sa[p]) ||
              (out_pn[p] != monitor_pn[p]) || (out_offset[p] != monitor_offset[p]))
            fail($sformatf("port %0d descriptor changed inside a frame", p));
        end
        if ((out_bytes[p] == 0) || (out_bytes[p] > 64))
          fail($sformatf("port %0d out_bytes %0d", p, out_bytes[p]));
        if (!out_eop[p] && (out_bytes[p] != 64))
          fail($sformatf("port %0d out_bytes %0d on a beat other than the last", p, out_bytes[p]));
        count = out_eop[p] ? int'(out_bytes[p]) : BEAT_BYTES;
        for (int i = 0; i < count; i++)
          monitor_data[p].push_back(out_data[p][8 * i +: 8]);
        if (monitor_data[p].size() > 1600) begin
          fail($sformatf("port %0d output frame longer than 1600 bytes", p));
          monitor_data[p].delete();
        end
        if (out_eop[p]) begin
          if (logging)
            eop_log[p].push_back(cycle);
          frame_done(p);
          monitor_busy[p] = 0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Frame kinds, named after the rule they meet in the standard tables
  // --------------------------------------------------------------------------
  localparam int KIND_RULE0       = 0;
  localparam int KIND_RULE0_VLAN  = 1;
  localparam int KIND_RULE1       = 2;
  localparam int KIND_RULE2       = 3;
  localparam int KIND_RULE3       = 4;
  localparam int KIND_RULE3_VLAN  = 5;
  localparam int KIND_LAST        = 6;
  localparam int KIND_MKA         = 7;
  localparam int KIND_UNTAGGED_IP = 8;
  localparam int KIND_VLAN_OTHER  = 9;
  localparam int KINDS            = 10;

  // --------------------------------------------------------------------------
  // APB agent
  // --------------------------------------------------------------------------
  // Requests are queued by functions and carried out in order by one
  // process, so that test code holds few timed statements.
  localparam int APB_WRITE       = 0;
  localparam int APB_ENABLE      = 1;
  localparam int APB_CHECK       = 2;
  localparam int APB_READ        = 3;
  localparam int APB_ERROR_READ  = 4;
  localparam int APB_ERROR_WRITE = 5;
  localparam int APB_PN_LOW      = 6;
  localparam int APB_PN_HIGH     = 7;
  localparam int APB_WRITE_RESET = 8;

  // Signals change a little after the clock edge so that no process of the
  // design samples them in the same time step
  localparam real HOLD_NS = 0.5;

  class apb_request;
    int          kind;
    logic [15:0] address;
    logic [1:0]  byte_offset;
    logic [31:0] data;
    string       what;
    int          port;
    int          index;
    bit          enable;
    bit          may_fail;
    logic [31:0] rdata;
    bit          error;
    longint      start;
    longint      finish;
    real         finish_ns;
    int          waited;
    bit          setup;
    bit          done;
  endclass

  apb_request  apb_queue[$];
  int          apb_timeout        = 4000;
  int          pclk_waits_allowed = 0;
  logic [31:0] pn_low_read;

  function automatic void apb_result(apb_request request);
    logic [31:0] value;
    logic [31:0] mask;
    logic [63:0] low;
    logic [63:0] pn;
    int          slack;
    logic [15:0] location;
    location = request.address | 16'(request.byte_offset);
    if ((request.address < 16'h0100) && (request.waited > pclk_waits_allowed))
      fail($sformatf("APB access to pclk register %04h took %0d wait states", location, request.waited));
    case (request.kind)
      APB_WRITE, APB_ENABLE: begin
        if (request.error && request.may_fail && (request.kind == APB_ENABLE))
          model.rule_write_undecided(request.port);
        else if (request.error)
          fail($sformatf("APB write of %04h answered with pslverr", location));
      end
      APB_CHECK: begin
        if (request.error)
          fail($sformatf("APB read of %04h%s answered with pslverr", location, request.what));
        model.read_expect(request.address, value, mask);
        if ((request.rdata & mask) != (value & mask))
          fail($sformatf("register %04h%s read %08h, expected %08h (mask %08h)", location, request.what,
                         request.rdata, value, mask));
      end
      APB_ERROR_READ, APB_ERROR_WRITE: begin
        if ((request.kind == APB_ERROR_READ) && (request.rdata != '0))
          fail($sformatf("APB read of unmapped %04h returned %08h", location, request.rdata));
        if (request.waited != 0)
          fail($sformatf("APB access to unmapped %04h took %0d wait states", location, request.waited));
        if (!request.error)
          fail($sformatf("APB access (write %0d) to unmapped %04h answered without pslverr",
                         request.kind == APB_ERROR_WRITE, location));
      end
      APB_PN_LOW: begin
        if (request.error)
          fail($sformatf("APB read of %04h answered with pslverr", location));
        pn_low_read = request.rdata;
      end
      APB_PN_HIGH: begin
        if (request.error)
          fail($sformatf("APB read of %04h answered with pslverr", location));
        pn = {request.rdata, pn_low_read};
        model.pn_expect(request.index, low, slack);
        if ((slack == 0) ? (pn != low) :
            ((low == '0) ? (pn != '0) : ((pn != '0) && ((pn < low) || (pn - low > 64'(slack))))))
          fail($sformatf("SA %0d holds PN %h, expected %h to %0d more", request.index, pn, low, slack));
      end
      default: ;
    endcase
  endfunction

  initial begin : apb_agent
    apb_request request;
    int         waited;
    forever begin
      @(posedge pclk);
      if (apb_queue.size() == 0)
        continue;
      request       = apb_queue[0];
      request.start = cycle;
      if (request.kind == APB_ENABLE) begin
        rule_t rule;
        rule         = model.current_rule(request.port, request.index);
        rule.enable  = request.enable;
        request.data = rule_ctrl_word(rule);
      end
      if ((request.kind == APB_WRITE) || (request.kind == APB_ENABLE) || (request.kind == APB_WRITE_RESET))
        model.write_begin(request.address, request.data, request.start);
      #(HOLD_NS);
      psel    = 1'b1;
      penable = 1'b0;
      pwrite  = (request.kind == APB_WRITE) || (request.kind == APB_ENABLE) || (request.kind == APB_ERROR_WRITE) ||
                (request.kind == APB_WRITE_RESET);
      paddr   = request.address | 16'(request.byte_offset);
      pwdata  = request.data;
      request.setup = 1;
      @(posedge pclk);
      #(HOLD_NS);
      penable = 1'b1;
      waited  = 0;
      @(posedge pclk);
      while (!pready && (waited < apb_timeout)) begin
        waited++;
        @(posedge pclk);
      end
      if (!pready)
        fail($sformatf("APB access to %04h not answered in %0d pclk cycles", request.address, apb_timeout));
      request.rdata     = prdata;
      request.error     = pslverr;
      request.finish    = cycle;
      request.finish_ns = $realtime;
      request.waited    = waited;
      if (model.verbose)
        note($sformatf("APB %04h kind %0d data %08h read %08h error %0d, cycles %0d to %0d", request.address,
                       request.kind, request.data, prdata, pslverr, request.start, request.finish));
      if ((request.kind == APB_WRITE) || (request.kind == APB_ENABLE) || (request.kind == APB_WRITE_RESET))
        model.write_end(request.finish);
      apb_result(request);
      #(HOLD_NS);
      psel    = 1'b0;
      penable = 1'b0;
      pwrite  = 1'b0;
      request.done = 1;
      void'(apb_queue.pop_front());
    end
  end

  task automatic apb_wait(apb_request request);
    while (!request.done)
      @(posedge pclk);
  endtask

  task automatic apb_sync();
    while (apb_queue.size() > 0)
      @(posedge pclk);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    apb_request request;
    request = env.apb_post(APB_READ, address);
    apb_wait(request);
    if (request.error)
      fail($sformatf("APB read of %04h answered with pslverr", address));
    data = request.rdata;
  endtask

  // --------------------------------------------------------------------------
  // Flows: SC, SA, SCI and SA word of each port's four protected flows
  // --------------------------------------------------------------------------
  int          flow_sc   [PORTS][4];
  int          flow_sa   [PORTS][4];
  logic [63:0] flow_sci  [PORTS][4];
  logic [63:0] flow_word [PORTS][4];

  // --------------------------------------------------------------------------
  // TAP agent
  // --------------------------------------------------------------------------
  class tap_request;
    bit          mode[$];
    bit          data_in[$];
    int          capture_from;
    int          capture_length;
    int          update_step;
    logic [63:0] data_out;
    longint      update_cycle;
    bit          check;
    logic [63:0] expected;
    logic [63:0] mask;
    string       what;
    real         reset_before_ns;
    bit          done;

    function void step(bit tms_value, bit tdi_value);
      mode.push_back(tms_value);
      data_in.push_back(tdi_value);
    endfunction
  endclass

  tap_request tap_queue[$];
  longint     tap_update_cycle = 0;

  initial begin : tap_agent
    tap_request request;
    forever begin
      @(posedge pclk);
      if (tap_queue.size() == 0)
        continue;
      request          = tap_queue[0];
      request.data_out = '0;
      foreach (request.mode[i]) begin
        @(negedge tck);

        // Capture-DR is the rising edge of step capture_from - 1
        if ((i == 0) && (request.reset_before_ns > 0.0))
          fork
            core_reset_at(TCK_NS / 2.0 + TCK_NS * (request.capture_from - 1) - request.reset_before_ns);
          join_none
        #(HOLD_NS);
        tms = request.mode[i];
        tdi = request.data_in[i];
        @(posedge tck);
        if ((i >= request.capture_from) && (i < request.capture_from + request.capture_length))
          request.data_out[i - request.capture_from] = tdo;
        if (i == request.update_step) begin
          request.update_cycle = cycle;
          tap_update_cycle     = cycle;
        end
      end
      if (request.check && ((request.data_out & request.mask) != (request.expected & request.mask)))
        fail($sformatf("TAP %s shifted out %h, expected %h", request.what, request.data_out & request.mask,
                       request.expected & request.mask));
      request.done = 1;
      void'(tap_queue.pop_front());
    end
  end

  task automatic tap_wait(tap_request request);
    while (!request.done)
      @(posedge pclk);
  endtask

  task automatic tap_sync();
    while (tap_queue.size() > 0)
      @(posedge pclk);
  endtask

  // TMS must be high at the first rising edge of TCK after trst_n, which
  // leaves the TAP in Test-Logic-Reset; the next edge goes to Run-Test/Idle
  task automatic tap_restart();
    tap_request request;
    tms         = 1'b1;
    tck_running = 1;
    @(posedge tck);
    request              = new();
    request.capture_from = -1;
    request.update_step  = -1;
    request.step(0, 0);
    tap_queue.push_back(request);
  endtask

  // Returns the command bit captured before the update
  task automatic mbist_command(input bit value, output bit previous);
    tap_request request;
    void'(env.tap_post_ir(IR_MBIST_CTRL));
    request = env.tap_post_dr(1, {63'h0, value});
    tap_wait(request);
    previous = request.data_out[0];
  endtask

  // Poll status through the TAP until done
  task automatic mbist_wait(output logic [33:0] status, input int polls = 12);
    tap_request request;
    void'(env.tap_post_ir(IR_MBIST_STATUS));
    for (int i = 0; i < polls; i++) begin
      request = env.tap_post_dr(STATUS_BITS, 64'h0);
      tap_wait(request);
      status = request.data_out[33:0];
      if (status[0])
        return;
    end
    fail($sformatf("memory test not done after %0d status reads (status %h)", polls, status));
  endtask

  localparam logic [63:0] STATUS_MASK = (64'd1 << STATUS_BITS) - 64'd1;

  // An SC table that the memory model's +sram_fault makes faulty, as a fail
  // bit of the MBIST status
  logic [15:0] fault_fail = '0;

  function automatic logic [15:0] sram_fault_fail();
    string       path;
    logic [15:0] fail_bits;
    fail_bits = '0;
    if ($value$plusargs("sram_fault=%s", path)) begin
      for (int p = 0; p < PORTS; p++) begin
        if (path == $sformatf("u_port%0d.u_sc_lookup.u_sci_table", p))
          fail_bits[8 + 2 * p] = 1'b1;
        if (path == $sformatf("u_port%0d.u_sc_lookup.u_sa_table", p))
          fail_bits[9 + 2 * p] = 1'b1;
      end
      if (fail_bits == '0)
        fail($sformatf("+sram_fault=%s names no SC table", path));
    end
    return fail_bits;
  endfunction

  function automatic logic [33:0] mbist_result();
    return {~fault_fail, fault_fail, 2'b01};
  endfunction

  // --------------------------------------------------------------------------
  // PN bank arrays
  // --------------------------------------------------------------------------
  // The register file model counts the reads that meet a write of their row
  // at one edge, and those that did not return the old word. Fetches of one
  // SA granted three cycles apart make such a read, which the forward table
  // hides from the ports, so the array is watched through its model.
  int bank_slot [BANKS];

  function automatic void find_bank_slots();
    string name;
    int    position;
    int    digits;
    int    bank;
    for (int b = 0; b < BANKS; b++)
      bank_slot[b] = -1;
    for (int i = 0; (i < fakeregfile_128x64_access::slots_used) && (i < fakeregfile_128x64_access::SLOTS); i++) begin
      name     = fakeregfile_128x64_access::slot_name[i];
      position = -1;
      for (int c = 0; c + 6 <= name.len(); c++)
        if ((position < 0) && (name.substr(c, c + 5) == "g_bank"))
          position = c + 6;
      if (position < 0)
        continue;

      // Netlists may escape the brackets of the generate index
      while ((position < name.len()) && ((name[position] == "[") || (name[position] == "\\")))
        position++;
      bank   = 0;
      digits = 0;
      while ((position < name.len()) && (name[position] >= "0") && (name[position] <= "9")) begin
        bank = 10 * bank + int'(name[position]) - int'("0");
        position++;
        digits++;
      end
      if ((digits > 0) && (bank < BANKS))
        bank_slot[bank] = i;
    end
    for (int b = 0; b < BANKS; b++)
      if (bank_slot[b] < 0)
        fail($sformatf("bench: no register file model registered for PN bank %0d", b));
  endfunction

  function automatic int unsigned bank_same_edge(int b);
    return (bank_slot[b] < 0) ? 0 : fakeregfile_128x64_access::same_edge_reads[bank_slot[b]];
  endfunction

  // A read of a row written at the same edge returns the old word
  function automatic void check_bank_arrays();
    int    slot;
    string first;
    for (int b = 0; b < BANKS; b++) begin
      slot = bank_slot[b];
      if ((slot < 0) || (fakeregfile_128x64_access::same_edge_misses[slot] == 0))
        continue;
      first = $sformatf("row %0d read %h, old word %h", fakeregfile_128x64_access::miss_row[slot],
                        fakeregfile_128x64_access::miss_read[slot], fakeregfile_128x64_access::miss_old_word[slot]);
      fail($sformatf("PN bank %0d: %0d of %0d reads of a row written at the same edge missed the old word, first %s",
                     b, fakeregfile_128x64_access::same_edge_misses[slot], fakeregfile_128x64_access::same_edge_reads[slot],
                     first));
    end
  endfunction

  // --------------------------------------------------------------------------
  // Bench helpers
  // --------------------------------------------------------------------------
  // Kept in a class so that each is compiled once rather than copied into
  // every process that calls it
  class bench_env;

    function logic [47:0] rule0_da(int p);
      return {32'h0200_5E10, 8'(p), 8'h00};
    endfunction

    function secy_frame make_frame(int p, int length, int kind);
      secy_frame   frame;
      logic [47:0] da;
      bit          vlan;
      logic [2:0]  pcp;
      logic [11:0] vid;
      logic [15:0] etype;
      frame      = new();
      frame.port = p;
      for (int i = 0; i < length; i++)
        frame.data.push_back(8'(random_word()));
      da    = {8'h0A, 8'(random_word()), random_word()};
      vlan  = 0;
      pcp   = 3'(random_range(0, 7));
      vid   = 12'(random_word());
      etype = 16'h88B5;
      if (pcp == 3'd5)
        pcp = 3'd4;
      if (vid == 12'(100 + p))
        vid = vid + 1;
      case (kind)
        KIND_RULE0:       da = rule0_da(p);
        KIND_RULE0_VLAN: begin
          da   = rule0_da(p);
          vlan = 1;
        end
        KIND_RULE1: begin
          vlan  = 1;
          vid   = 12'(100 + p);
          etype = 16'h0800;
        end
        KIND_RULE2: begin
          da   = {24'h02005E, 8'hA0, 16'(random_word())};
          vlan = 1;
          pcp  = 3'd5;
        end
        KIND_RULE3:       etype = 16'h86DD;
        KIND_RULE3_VLAN: begin
          vlan  = 1;
          etype = 16'h86DD;
        end
        KIND_LAST:        etype = 16'h9999;
        KIND_MKA: begin
          da    = 48'h0180_C200_0003;
          etype = 16'h888E;
        end
        KIND_UNTAGGED_IP: etype = 16'h0800;
        default: begin
          vlan  = 1;
          vid   = 12'(100 + p);
          etype = 16'h0806;
        end
      endcase
      put_header(frame, da, vlan, pcp, vid, etype);
      return frame;
    endfunction

    // An untagged header keeps the PCP and VID bytes where a tag would hold
    // them, so only the tag's presence decides a PCP or VID compare
    function void put_header(secy_frame frame, logic [47:0] da, bit vlan, logic [2:0] pcp, logic [11:0] vid,
                             logic [15:0] etype, bit dei = 0);
      for (int i = 0; i < 6; i++)
        frame.data[i] = da[47 - 8 * i -: 8];
      if (vlan) begin
        frame.data[12] = 8'h81;
        frame.data[13] = 8'h00;
        frame.data[14] = {pcp, dei, vid[11:8]};
        frame.data[15] = vid[7:0];
        frame.data[16] = etype[15:8];
        frame.data[17] = etype[7:0];
      end else begin
        frame.data[12] = etype[15:8];
        frame.data[13] = etype[7:0];
      end
    endfunction

    function void send(int p, int length, int kind);
      send_queue[p].push_back(make_frame(p, length, kind));
    endfunction

    function void feed(int p, int low, int high, int kinds[$]);
      feed_min[p]   = low;
      feed_max[p]   = high;
      feed_kinds[p] = kinds;
      feed_on[p]    = 1;
    endfunction

    function void stop_feeds();
      for (int p = 0; p < PORTS; p++)
        feed_on[p] = 0;
    endfunction

    function bit drivers_busy();
      for (int p = 0; p < PORTS; p++) begin
        if ((send_queue[p].size() > 0) || (drive_frame[p] != null) || feed_on[p])
          return 1;
      end
      return 0;
    endfunction

    function apb_request apb_post(int kind, logic [15:0] address, logic [31:0] data = '0,
                                            string what = "");
      apb_request request;
      request         = new();
      request.kind    = kind;
      request.address = address;
      request.data    = data;
      request.what    = what;
      apb_queue.push_back(request);
      return request;
    endfunction

    function void reg_write(logic [15:0] address, logic [31:0] data);
      void'(apb_post(APB_WRITE, address, data));
    endfunction

    function void reg_check(logic [15:0] address, string what = "");
      void'(apb_post(APB_CHECK, address, '0, what));
    endfunction

    function void reg_expect_error(bit write, logic [15:0] address);
      void'(apb_post(write ? APB_ERROR_WRITE : APB_ERROR_READ, address, 32'h1234_5678));
    endfunction

    // The rule is disabled, its SC index unchanged, before its fields change
    function void write_rule(int p, int r, rule_t rule, bit all_fields = 0);
      set_rule_enable(p, r, 0);
      if (all_fields || rule.da_enable) begin
        reg_write(rule_address(p, r, OFFSET_RULE_DA_LO), rule.da[31:0]);
        reg_write(rule_address(p, r, OFFSET_RULE_DA_HI), {16'h0, rule.da[47:32]});
      end
      if (all_fields || rule.vid_enable || rule.pcp_enable)
        reg_write(rule_address(p, r, OFFSET_RULE_VLAN), {17'h0, rule.pcp, rule.vid});
      if (all_fields || rule.etype_enable)
        reg_write(rule_address(p, r, OFFSET_RULE_ETYPE), {16'h0, rule.etype});
      reg_write(rule_address(p, r, OFFSET_RULE_CTRL), rule_ctrl_word(rule));
    endfunction

    function void set_rule_enable(int p, int r, bit enable);
      apb_request request;
      request        = apb_post(APB_ENABLE, rule_address(p, r, OFFSET_RULE_CTRL));
      request.port   = p;
      request.index  = r;
      request.enable = enable;
    endfunction

    function void write_sc(int p, int sc, logic [63:0] sci, logic [63:0] word);
      reg_write(port_address(p, OFFSET_SCI + 12'(8 * sc)), sci[31:0]);
      reg_write(port_address(p, OFFSET_SCI + 12'(8 * sc + 4)), sci[63:32]);
      reg_write(port_address(p, OFFSET_SA + 12'(8 * sc)), word[31:0]);
      reg_write(port_address(p, OFFSET_SA + 12'(8 * sc + 4)), word[63:32]);
    endfunction

    function void write_sa_word(int p, int sc, logic [63:0] word);
      reg_write(port_address(p, OFFSET_SA + 12'(8 * sc)), word[31:0]);
      reg_write(port_address(p, OFFSET_SA + 12'(8 * sc + 4)), word[63:32]);
    endfunction

    function void write_pn(int sa, logic [63:0] value);
      reg_write(pn_address(sa), value[31:0]);
      reg_write(pn_address(sa) + 16'h4, value[63:32]);
    endfunction

    function void write_threshold(logic [63:0] value);
      reg_write(ADDR_THRESH_LO, value[31:0]);
      reg_write(ADDR_THRESH_HI, value[63:32]);
    endfunction

    // A PN above any this SA has issued, so no number is ever used twice
    function logic [63:0] fresh_pn(int sa);
      logic [63:0] value;
      value = {16'h0000, 16'(random_word()), random_word()};
      if (model.pn_max_issued(sa) >= value)
        value = model.pn_max_issued(sa) + 64'(random_range(100, 1000));
      return value;
    endfunction

    function logic [63:0] make_sa_word(int sa, int an, bit sci, bit es, bit scb, bit e, bit c,
                                                 int offset, bit clear_vlan);
      sa_entry_t entry;
      entry.reserved     = 9'(random_word());
      entry.clear_vlan   = clear_vlan;
      entry.offset       = 7'(offset);
      entry.es           = es;
      entry.sci_included = sci;
      entry.scb          = scb;
      entry.e            = e;
      entry.c            = c;
      entry.an           = 2'(an);
      for (int k = 0; k < 4; k++)
        entry.sa_index[k] = 10'(random_range(512, 1023));
      entry.sa_index[an] = 10'(sa);
      return entry;
    endfunction

    // Point one flow of a port at another SA, keeping its flags
    function void point_flow(int p, int k, int sa);
      sa_entry_t entry;
      entry                    = sa_entry_t'(flow_word[p][k]);
      entry.sa_index[entry.an] = 10'(sa);
      flow_word[p][k]          = entry;
      flow_sa[p][k]            = sa;
      write_sa_word(p, flow_sc[p][k], flow_word[p][k]);
    endfunction

    // Four flows per port, each on its own SC, and port p's SAs in banks 2p and 2p+1
    function void configure_tables(int p);
      for (int k = 0; k < 4; k++) begin
        flow_sc[p][k]  = (7 + 37 * k + 3 * p) % SC_COUNT;
        flow_sa[p][k]  = 8 * (4 * p + k + 1) + 2 * p + (k % 2);
        flow_sci[p][k] = random_long();
        case (k)
          0:       flow_word[p][k] = make_sa_word(flow_sa[p][k], random_range(0, 3), 0, 0, 0, 0, 0, 0, 0);
          1:       flow_word[p][k] = make_sa_word(flow_sa[p][k], random_range(0, 3), 1, 0, 0, 1, 1, 30, 1);
          2:       flow_word[p][k] = make_sa_word(flow_sa[p][k], random_range(0, 3), 1, 0, 1, 1, 0, 50, 0);
          default: flow_word[p][k] = make_sa_word(flow_sa[p][k], random_range(0, 3), 0, 1, 0, 1, 1, 7, 1);
        endcase
        write_sc(p, flow_sc[p][k], flow_sci[p][k], flow_word[p][k]);
        if ((k == 1) && (model.pn_max_issued(flow_sa[p][k]) == '0))
          write_pn(flow_sa[p][k], 64'h0000_0007_FFFF_FFC0);
        else
          write_pn(flow_sa[p][k], fresh_pn(flow_sa[p][k]));
      end
    endfunction

    function rule_t make_rule(bit enable, bit da_enable, logic [5:0] mask, logic [47:0] da,
                                        bit vid_enable, logic [11:0] vid, bit pcp_enable, logic [2:0] pcp,
                                        bit etype_enable, logic [15:0] etype, int sc);
      rule_t rule;
      rule.enable       = enable;
      rule.da_enable    = da_enable;
      rule.da_mask      = mask;
      rule.da           = da;
      rule.vid_enable   = vid_enable;
      rule.vid          = vid;
      rule.pcp_enable   = pcp_enable;
      rule.pcp          = pcp;
      rule.etype_enable = etype_enable;
      rule.etype        = etype;
      rule.sc           = 7'(sc);
      return rule;
    endfunction

    function void configure_rules(int p);
      int last;
      last = int'(model.rules_count) - 1;
      write_rule(p, 0, make_rule(1, 1, 6'h3F, rule0_da(p), 0, 0, 0, 0, 0, 0, flow_sc[p][0]));
      write_rule(p, 1, make_rule(1, 0, 0, 0, 1, 12'(100 + p), 0, 0, 1, 16'h0800, flow_sc[p][1]));
      write_rule(p, 2, make_rule(1, 1, 6'h07, 48'h0200_5E00_0000, 0, 0, 1, 3'd5, 0, 0, flow_sc[p][2]));
      write_rule(p, 3, make_rule(1, 0, 0, 0, 0, 0, 0, 0, 1, 16'h86DD, flow_sc[p][3]));
      write_rule(p, 4, make_rule(1, 1, 6'h3F, rule0_da(p), 0, 0, 0, 0, 0, 0, flow_sc[p][2]));
      write_rule(p, 5, make_rule(0, 0, 0, 0, 0, 0, 0, 0, 0, 0, flow_sc[p][3]));
      write_rule(p, last, make_rule(1, 0, 0, 0, 0, 0, 0, 0, 1, 16'h9999, flow_sc[p][0]));
    endfunction

    function void enable_rules(int p);
      for (int r = 0; r < 5; r++)
        set_rule_enable(p, r, 1);
      set_rule_enable(p, int'(model.rules_count) - 1, 1);
    endfunction

    function void configure_standard();
      for (int p = 0; p < PORTS; p++)
        configure_tables(p);
      for (int p = 0; p < PORTS; p++)
        configure_rules(p);
      write_threshold('0);
    endfunction

    // Counters and the PN store against the model, once at rest
    function void check_counters();
      for (int p = 0; p < PORTS; p++) begin
        reg_check(port_address(p, OFFSET_CNT_PROTECTED), $sformatf(" (port %0d protected frames)", p));
        reg_check(port_address(p, OFFSET_CNT_BYPASS), $sformatf(" (port %0d bypass frames)", p));
        reg_check(port_address(p, OFFSET_CNT_EXHAUSTED), $sformatf(" (port %0d exhausted frames)", p));
      end
    endfunction

    function void check_pn(int sa);
      apb_request request;
      string      holes;
      holes = model.pn_holes(sa);
      if (holes != "")
        fail(holes);
      void'(apb_post(APB_PN_LOW, pn_address(sa)));
      request       = apb_post(APB_PN_HIGH, pn_address(sa) + 16'h4);
      request.index = sa;
    endfunction

    function void check_flow_pns();
      for (int p = 0; p < PORTS; p++)
        for (int k = 0; k < 4; k++)
          check_pn(flow_sa[p][k]);
    endfunction

    // Tables read back as zero after a complete memory test
    function void check_tables_zero();
      for (int p = 0; p < PORTS; p++) begin
        for (int k = 0; k < 4; k++) begin
          reg_check(port_address(p, OFFSET_SCI + 12'(8 * flow_sc[p][k])), " (SCI after memory test)");
          reg_check(port_address(p, OFFSET_SCI + 12'(8 * flow_sc[p][k] + 4)), " (SCI after memory test)");
          reg_check(port_address(p, OFFSET_SA + 12'(8 * flow_sc[p][k])), " (SA word after memory test)");
          reg_check(port_address(p, OFFSET_SA + 12'(8 * flow_sc[p][k] + 4)), " (SA word after memory test)");
        end
      end
      check_flow_pns();
    endfunction

    function tap_request tap_post_reset();
      tap_request request;
      request              = new();
      request.capture_from = -1;
      request.update_step  = -1;
      repeat (5) request.step(1, 0);
      request.step(0, 0);
      tap_queue.push_back(request);
      return request;
    endfunction

    // Both scans start and end in Run-Test/Idle
    function tap_request tap_post_ir(logic [3:0] code);
      tap_request request;
      request                = new();
      request.update_step    = -1;
      request.step(1, 0);
      request.step(1, 0);
      request.step(0, 0);
      request.step(0, 0);
      request.capture_from   = 4;
      request.capture_length = 4;
      for (int i = 0; i < 4; i++)
        request.step(i == 3, code[i]);
      request.step(1, 0);
      request.step(0, 0);
      request.check    = 1;
      request.expected = 64'(IR_CAPTURE);
      request.mask     = 64'hF;
      request.what     = $sformatf("IR capture (instruction %b)", code);
      tap_queue.push_back(request);
      return request;
    endfunction

    function tap_request tap_post_dr(int length, logic [63:0] data_in);
      tap_request request;
      request                = new();
      request.step(1, 0);
      request.step(0, 0);
      request.step(0, 0);
      request.capture_from   = 3;
      request.capture_length = length;
      for (int i = 0; i < length; i++)
        request.step(i == length - 1, data_in[i]);
      request.update_step = request.mode.size();
      request.step(1, 0);
      request.step(0, 0);
      tap_queue.push_back(request);
      return request;
    endfunction

    function void tap_post_check(int length, logic [63:0] data_in, logic [63:0] expected,
                                           logic [63:0] mask, string what);
      tap_request request;
      request          = tap_post_dr(length, data_in);
      request.check    = 1;
      request.expected = expected;
      request.mask     = mask;
      request.what     = what;
    endfunction

    function void post_idcode_check(string when);
      tap_post_check(32, 64'h0, 64'(IDCODE_VALUE), 64'hFFFF_FFFF, $sformatf("IDCODE %s", when));
    endfunction

    function void mbist_check_result(logic [33:0] status);
      if (status != mbist_result())
        fail($sformatf("memory test status done %b busy %b fail %04h pass %04h, expected 1 0 %04h %04h",
                       status[0], status[1], status[17:2], status[33:18], fault_fail, ~fault_fail));
    endfunction

    function void start_log();
      for (int p = 0; p < PORTS; p++) begin
        beat_log[p].delete();
        sop_log[p].delete();
        eop_log[p].delete();
      end
      logging = 1;
    endfunction

    // ------------------------------------------------------------------------
    // Rule sweep
    // ------------------------------------------------------------------------
    function int rule_sc(int r);
      return 100 + r;
    endfunction

    // Every rule of a port names its own SC, told apart by its offset
    function void configure_rule_scs(int p);
      logic [63:0] word;
      for (int r = 0; r < int'(model.rules_count); r++) begin
        word = make_sa_word(flow_sa[p][0], random_range(0, 3), random_percent(50), random_percent(50),
                            random_percent(50), random_percent(50), random_percent(50), 40 + r,
                            random_percent(60));
        write_sc(p, rule_sc(r), random_long(), word);
      end
    endfunction

    // Field pattern of one rule in one round: bit 0 DA, 1 VID, 2 PCP, 3
    // EtherType. The two halves of the sweep enable complementary fields,
    // so every field is compared in one half and ignored in the other.
    function logic [3:0] sweep_fields(int r, int round);
      logic [3:0] pattern[7];
      logic [3:0] fields;
      pattern = '{4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b0011, 4'b0101, 4'b1001};
      fields  = pattern[r % 7];
      if ((r / 7) % 2 == 1)
        fields = ~fields;
      if ((round == 2) || (round == 3))
        fields = ~fields;
      if (round >= 4)
        fields[0] = 1'b1;
      return fields;
    endfunction

    // Rounds 0 and 1 (and 2 and 3) hold complementary values with every DA
    // byte compared; rounds 4 and 5 complementary DA masks
    function rule_t sweep_make(int p, int r, int round, rule_t previous);
      rule_t      rule;
      logic [3:0] fields;
      fields = sweep_fields(r, round);
      if (round % 2 == 1) begin
        rule         = previous;
        rule.da      = ~previous.da;
        rule.vid     = ~previous.vid;
        rule.pcp     = ~previous.pcp;
        rule.etype   = ~previous.etype;
        rule.da_mask = ~previous.da_mask;
      end else begin
        rule.da      = {random_word(), 16'(random_word())};
        rule.vid     = 12'(random_word());
        rule.pcp     = 3'(random_word());
        rule.etype   = 16'(random_word());
        rule.da_mask = (round >= 4) ? 6'(random_range(1, 62)) : 6'h3F;
      end
      if (round < 4)
        rule.da_mask = 6'h3F;
      if ((rule.etype == 16'h8100) || (rule.etype == ~16'h8100))
        rule.etype = rule.etype ^ 16'h0010;
      rule.enable       = 1'b1;
      rule.da_enable    = fields[0];
      rule.vid_enable   = fields[1];
      rule.pcp_enable   = fields[2];
      rule.etype_enable = fields[3];
      rule.sc           = 7'(rule_sc(r));
      return rule;
    endfunction

    // Rule fields that take part, then RULE_CTRL; no frame is in flight
    function void sweep_write(int p, int r, rule_t rule);
      if (rule.da_enable) begin
        reg_write(rule_address(p, r, OFFSET_RULE_DA_LO), rule.da[31:0]);
        reg_write(rule_address(p, r, OFFSET_RULE_DA_HI), {16'h0, rule.da[47:32]});
      end
      if (rule.vid_enable || rule.pcp_enable)
        reg_write(rule_address(p, r, OFFSET_RULE_VLAN), {17'h0, rule.pcp, rule.vid});
      if (rule.etype_enable)
        reg_write(rule_address(p, r, OFFSET_RULE_ETYPE), {16'h0, rule.etype});
      reg_write(rule_address(p, r, OFFSET_RULE_CTRL), rule_ctrl_word(rule));
    endfunction

    // A frame that meets every compared field of the rule and differs from
    // it in every ignored field and DA byte. miss picks a compared field to
    // break by one bit: 0 none, 1 DA, 2 VID, 3 PCP, 4 EtherType.
    function secy_frame rule_frame(int p, rule_t rule, bit vlan, int miss);
      secy_frame   frame;
      logic [47:0] da;
      logic [11:0] vid;
      logic [2:0]  pcp;
      logic [15:0] etype;
      int          bit_index;
      int          byte_index;
      frame      = new();
      frame.port = p;
      for (int i = random_range(18, 140); i > 0; i--)
        frame.data.push_back(8'(random_word()));
      da = rule.da;
      for (int k = 0; k < 6; k++)
        if (!rule.da_enable || !rule.da_mask[k])
          da[47 - 8 * k -: 8] = da[47 - 8 * k -: 8] ^ 8'(random_range(1, 255));
      vid   = rule.vid_enable ? rule.vid : (rule.vid ^ 12'(random_range(1, 4095)));
      pcp   = rule.pcp_enable ? rule.pcp : (rule.pcp ^ 3'(random_range(1, 7)));
      etype = rule.etype_enable ? rule.etype : (rule.etype ^ 16'(random_range(1, 65535)));
      case (miss)
        1: begin
          do
            byte_index = random_range(0, 5);
          while (!rule.da_mask[byte_index]);
          da[47 - 8 * byte_index - random_range(0, 7)] ^= 1'b1;
        end
        2: vid[random_range(0, 11)] ^= 1'b1;
        3: pcp[random_range(0, 2)] ^= 1'b1;
        4: etype[random_range(0, 15)] ^= 1'b1;
        default: ;
      endcase
      if (!vlan && (etype == 16'h8100))
        etype = 16'h8101;
      put_header(frame, da, vlan, pcp, vid, etype, random_percent(50));
      if (!vlan) begin
        frame.data[14] = {pcp, 1'b0, vid[11:8]};
        frame.data[15] = vid[7:0];
      end
      return frame;
    endfunction

    // The matching frame, tagged and untagged, and a one-bit miss in each
    // compared field
    function void sweep_frames(int p, rule_t rule);
      bit tagged_only;
      tagged_only = rule.vid_enable || rule.pcp_enable;
      send_queue[p].push_back(rule_frame(p, rule, 1, 0));
      send_queue[p].push_back(rule_frame(p, rule, 0, 0));
      if (rule.da_enable && (rule.da_mask != 0))
        send_queue[p].push_back(rule_frame(p, rule, tagged_only || random_percent(50), 1));
      if (rule.vid_enable)
        send_queue[p].push_back(rule_frame(p, rule, 1, 2));
      if (rule.pcp_enable)
        send_queue[p].push_back(rule_frame(p, rule, 1, 3));
      if (rule.etype_enable)
        send_queue[p].push_back(rule_frame(p, rule, tagged_only || random_percent(50), 4));
    endfunction

    // Loads one PN into each of the ports' SAs in one bank
    function void contention_setup(int bank, bit shared);
      int sa;
      for (int p = 0; p < PORTS; p++) begin
        sa = 16'h340 + bank + (shared ? 0 : 8 * (p + 1));
        point_flow(p, 0, sa);
        if (!shared || (p == 0))
          write_pn(sa, fresh_pn(sa));
      end
    endfunction

    // One output beat every cycle from the second frame's first beat on
    function void check_back_to_back(int p, string what);
      longint window_start;
      logging = 0;
      if (sop_log[p].size() < 3) begin
        fail($sformatf("port %0d %s: only %0d frames out", p, what, sop_log[p].size()));
        return;
      end
      window_start = sop_log[p][1];
      for (int i = 1; i < beat_log[p].size(); i++) begin
        if ((beat_log[p][i - 1] >= window_start) && (beat_log[p][i] != beat_log[p][i - 1] + 1)) begin
          fail($sformatf("port %0d %s: no output beat for %0d cycles after cycle %0d", p, what,
                         beat_log[p][i] - beat_log[p][i - 1] - 1, beat_log[p][i - 1]));
          return;
        end
      end
    endfunction

  endclass

  bench_env env = new();

  // --------------------------------------------------------------------------
  // Waiting
  // --------------------------------------------------------------------------
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_sent();
    while (env.drivers_busy())
      @(posedge clk);
  endtask

  // All frames out and nothing moving; frames never seen must be drops
  task automatic wait_quiet(int idle_cycles = 80);
    int    idle;
    string error;
    wait_sent();
    idle = 0;
    while (idle < idle_cycles) begin
      @(posedge clk);
      idle++;
      for (int p = 0; p < PORTS; p++)
        if (out_valid[p] || monitor_busy[p])
          idle = 0;
    end
    for (int p = 0; p < PORTS; p++) begin
      error = model.settle(p);
      if (error != "")
        fail(error);
    end
  endtask

  // --------------------------------------------------------------------------
  // Output backpressure and background traffic
  // --------------------------------------------------------------------------
  int ready_percent [PORTS];

  always @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      out_ready[p] <= (ready_percent[p] >= 100) || random_percent(ready_percent[p]);
      if (feed_on[p] && (send_queue[p].size() < 3))
        send_queue[p].push_back(env.make_frame(p, random_range(feed_min[p], feed_max[p]),
                                           feed_kinds[p][random_range(0, feed_kinds[p].size() - 1)]));
    end
  end

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  // rst_n falls 200 ps before a clock edge, as a reset from another domain can
  task automatic core_reset_assert();
    @(posedge clk);
    #(period_ns - 0.2);
    rst_n          = 1'b0;
    monitor_ignore = 1;
  endtask

  task automatic core_reset_release();
    @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1'b1;
    model.core_reset(cycle);
    monitor_ignore = 0;
  endtask

  task automatic core_reset_at(real delay_ns);
    #(delay_ns);
    rst_n          = 1'b0;
    monitor_ignore = 1;
    wait_cycles(6);
    core_reset_release();
  endtask

  // A pulse of width clk edges that falls offset cycles after the setup
  // phase of an APB transfer begins. The output monitor stays on, so only
  // one-beat frames may be in flight. Returns the time of the edge at which
  // the core's synchronized reset is asserted.
  task automatic core_pulse(apb_request request, int offset, int width, output real core_reset_ns);
    do
      @(posedge clk);
    while (!request.setup);
    repeat (offset) @(posedge clk);
    #(period_ns - 0.2);
    rst_n = 1'b0;
    @(posedge clk);
    core_reset_ns = $realtime + period_ns;
    repeat (width - 1) @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1'b1;

    // A beat can still leave at the second edge after rst_n is first sampled
    // low, so the frames in flight are dropped from the model only after it
    if (width < 3) begin
      repeat (3 - width) @(posedge clk);
      #(period_ns * 0.4);
    end
    model.core_reset(cycle);
  endtask

  task automatic power_up();
    for (int p = 0; p < PORTS; p++) begin
      in_valid[p]      = 1'b0;
      in_data[p]       = '0;
      in_sop[p]        = 1'b0;
      in_eop[p]        = 1'b0;
      in_bytes[p]      = 7'd64;
      out_ready[p]     = 1'b1;
      ready_percent[p] = 100;
      idle_percent[p]  = 0;
      gap_origin[p]    = -1;
      drive_frame[p]   = null;
      drive_beat[p]    = 0;
      feed_on[p]       = 0;
      last_stall[p]    = -1;
      stall_at_sop[p]  = -1;
      monitor_busy[p]  = 0;
      held[p]          = 0;
      first_beats[p]   = 0;
      frames_out[p]    = 0;
      beats_out[p]     = 0;
    end
    psel      = 1'b0;
    penable   = 1'b0;
    pwrite    = 1'b0;
    paddr     = '0;
    pwdata    = '0;
    tms       = 1'b1;
    tdi       = 1'b0;
    scan_in   = '0;
    scan_en   = 1'b0;
    test_mode = 1'b0;
    rst_n     = 1'b0;
    presetn   = 1'b0;
    trst_n    = 1'b0;
    #100.0;
    presetn = 1'b1;
    #13.0;
    rst_n = 1'b1;
    #37.0;
    trst_n = 1'b1;
    #20.0;
    wait_cycles(8);
  endtask

  task automatic read_port_info();
    logic [31:0] data;
    reg_read(port_address(0, OFFSET_PORT_INFO), data);
    if ((data[7:0] < 12) || (data[7:0] > 24))
      fail($sformatf("PORT_INFO reports %0d rules, outside 12 to 24", data[7:0]));
    else
      model.rules_count = data[7:0];
    for (int p = 1; p < PORTS; p++)
      env.reg_check(port_address(p, OFFSET_PORT_INFO), $sformatf(" (port %0d rule count)", p));
    apb_sync();
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Workload: four ports at full rate, 128-byte frames, one SA per bank
  // --------------------------------------------------------------------------
  task automatic test_workload();
    int     frames;
    longint window_start;
    longint window_end;
    int     count;
    longint first;
    longint last;
    real    rate;
    frames = 1000;
    for (int p = 0; p < PORTS; p++) begin
      flow_sc[p][0]   = 11 + 29 * p;
      flow_sa[p][0]   = 8 * (p + 1) + 2 * p;
      flow_sci[p][0]  = random_long();
      flow_word[p][0] = env.make_sa_word(flow_sa[p][0], p, 1, 0, 0, 1, 1, 0, 0);
      env.write_sc(p, flow_sc[p][0], flow_sci[p][0], flow_word[p][0]);
      env.write_pn(flow_sa[p][0], env.fresh_pn(flow_sa[p][0]));
      env.write_rule(p, 0, env.make_rule(1, 1, 6'h3F, env.rule0_da(p), 0, 0, 0, 0, 0, 0, flow_sc[p][0]));
    end
    env.write_threshold('0);
    apb_sync();
    env.start_log();
    for (int i = 0; i < frames; i++)
      for (int p = 0; p < PORTS; p++)
        env.send(p, 128, KIND_RULE0);
    wait_quiet();
    logging = 0;

    // Sustained rate over the window in which every port is in steady state
    window_start = 0;
    window_end   = NEVER;
    for (int p = 0; p < PORTS; p++) begin
      if (eop_log[p].size() != frames) begin
        fail($sformatf("port %0d sent %0d of %0d workload frames", p, eop_log[p].size(), frames));
        return;
      end
      if (eop_log[p][frames / 10] > window_start)
        window_start = eop_log[p][frames / 10];
      if (eop_log[p][frames - frames / 10] < window_end)
        window_end = eop_log[p][frames - frames / 10];
    end
    port_mpps = 1.0e9;
    for (int p = 0; p < PORTS; p++) begin
      count = 0;
      first = -1;
      last  = -1;
      foreach (eop_log[p][i]) begin
        if ((eop_log[p][i] >= window_start) && (eop_log[p][i] <= window_end)) begin
          if (first < 0)
            first = eop_log[p][i];
          last = eop_log[p][i];
          count++;
        end
      end
      rate = (count > 1) ? (real'(count - 1) / real'(last - first)) * 1100.0 : 0.0;
      note($sformatf("port %0d sustained %0.1f Mpps", p, rate));
      if (rate < port_mpps)
        port_mpps = rate;
    end
    env.check_counters();
    for (int p = 0; p < PORTS; p++)
      env.check_pn(flow_sa[p][0]);
  endtask

  // --------------------------------------------------------------------------
  // Frame lengths, tags and bypass
  // --------------------------------------------------------------------------
  task automatic test_lengths();
    int kinds[5][$];
    int lengths[$];
    kinds[0] = '{KIND_RULE0, KIND_LAST};
    kinds[1] = '{KIND_RULE1};
    kinds[2] = '{KIND_RULE2, KIND_RULE0_VLAN};
    kinds[3] = '{KIND_RULE3, KIND_RULE3_VLAN};
    kinds[4] = '{KIND_MKA, KIND_UNTAGGED_IP, KIND_VLAN_OTHER};
    env.configure_standard();
    apb_sync();

    // Every last-beat byte count for every kind of frame
    for (int length = 64; length < 128; length++)
      for (int c = 0; c < 5; c++)
        env.send((length + c) % PORTS, length, kinds[c][random_range(0, kinds[c].size() - 1)]);
    wait_quiet();

    // Long and mixed lengths
    lengths = '{128, 129, 191, 192, 193, 255, 256, 511, 512, 513, 1000, 1023, 1024, 1025, 1500, 1517, 1518};
    for (int c = 0; c < 5; c++)
      foreach (lengths[i])
        env.send((i + c) % PORTS, lengths[i], kinds[c][random_range(0, kinds[c].size() - 1)]);
    for (int i = 0; i < 12; i++) begin
      for (int p = 0; p < PORTS; p++) begin
        env.send(p, 64, random_range(0, KINDS - 1));
        env.send(p, random_range(65, 112), random_range(0, KINDS - 1));
        env.send(p, 128, random_range(0, KINDS - 1));
        env.send(p, 192, random_range(0, KINDS - 1));
        env.send(p, 512, random_range(0, KINDS - 1));
        env.send(p, 1518, random_range(0, KINDS - 1));
      end
    end
    for (int i = 0; i < 60; i++)
      for (int p = 0; p < PORTS; p++)
        env.send(p, random_range(64, 1518), random_range(0, KINDS - 1));
    wait_quiet();
    backlog_sequence();
    mixed_tags();
    env.check_counters();
    env.check_flow_pns();
  endtask

  // Twenty frames on one SA of port 0, with and without SCI and bypass, and
  // in_valid low at three edges. The lengths and gaps bring a reserve
  // release into the cycle after a first beat has raised W to the lookup
  // floor (Specification, section 2.6). The output monitor holds every
  // frame's first-beat latency to the bound.
  task automatic backlog_sequence();
    int     lengths[20];
    byte    tags[20];
    int     kind;
    longint eligible;
    lengths = '{1021, 88, 144, 64, 734, 128, 64, 19, 23, 525, 324, 248, 177, 191, 128, 149, 116, 60, 128, 239};
    tags    = '{"B", "A", "P", "P", "P", "B", "B", "B", "A", "A", "A", "A", "B", "B", "B", "P", "B", "B", "B", "A"};
    env.point_flow(0, 2, flow_sa[0][0]);
    apb_sync();
    wait_quiet();
    eligible      = latency_frames;
    gap_edges[0]  = '{26, 28, 53};
    gap_origin[0] = -1;
    foreach (lengths[i]) begin
      case (tags[i])
        "A":     kind = KIND_RULE0;
        "B":     kind = KIND_RULE2;
        default: kind = KIND_MKA;
      endcase
      env.send(0, lengths[i], kind);
    end
    wait_quiet();
    gap_edges[0].delete();
    gap_origin[0] = -1;
    if (latency_frames - eligible != 20)
      fail($sformatf("bench: %0d of the 20 backlog frames were held to the latency bound", latency_frames - eligible));
  endtask

  // Random lengths and tags with out_ready high: the latency bound for
  // mixed frames with a few input gaps, then one output beat per cycle for
  // streams of one length
  task automatic mixed_tags();
    int    kinds[4];
    string names[4];
    int    length[PORTS];
    int    choice[PORTS];
    kinds = '{KIND_RULE0, KIND_RULE2, KIND_RULE1, KIND_MKA};
    names = '{"8-byte tag", "SCI", "SCI after VLAN", "bypass"};
    for (int p = 0; p < PORTS; p++) begin
      idle_percent[p] = 3;
      for (int i = 0; i < 80; i++)
        env.send(p, random_percent(60) ? random_range(18, 300) : random_range(301, 1518), kinds[random_range(0, 3)]);
    end
    wait_quiet();
    for (int p = 0; p < PORTS; p++)
      idle_percent[p] = 0;
    for (int round = 0; round < 3; round++) begin
      env.start_log();
      for (int p = 0; p < PORTS; p++) begin
        length[p] = random_range(64, 1518);
        choice[p] = random_range(0, 3);
        for (int n = 0; n < ((length[p] > 400) ? 6 : 16); n++)
          env.send(p, length[p], kinds[choice[p]]);
      end
      wait_quiet(40);
      for (int p = 0; p < PORTS; p++)
        env.check_back_to_back(p, $sformatf("%0d-byte %s stream", length[p], names[choice[p]]));
    end
  endtask

  // --------------------------------------------------------------------------
  // Random backpressure and input gaps
  // --------------------------------------------------------------------------
  task automatic test_backpressure();
    int percent[4];
    env.configure_standard();
    apb_sync();
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < 12; i++)
        env.send(p, random_range(64, 300), random_range(0, KINDS - 1));
    wait_quiet();

    percent = '{35, 60, 85, 97};
    for (int p = 0; p < PORTS; p++) begin
      ready_percent[p] = percent[p];
      idle_percent[p]  = (p * 13) % 40;
      for (int i = 0; i < 120; i++)
        env.send(p, (i % 10 == 9) ? random_range(1000, 1518) : random_range(64, 400), random_range(0, KINDS - 1));
    end
    wait_quiet();

    // Long stalls that fill the beat FIFO
    for (int p = 0; p < PORTS; p++) begin
      idle_percent[p] = 0;
      for (int i = 0; i < 60; i++)
        env.send(p, random_range(64, 700), random_range(0, KINDS - 1));
    end
    while (env.drivers_busy()) begin
      for (int p = 0; p < PORTS; p++)
        ready_percent[p] = random_percent(50) ? 0 : 100;
      wait_cycles(random_range(5, 60));
    end
    for (int p = 0; p < PORTS; p++)
      ready_percent[p] = 100;
    wait_quiet();
    env.check_counters();
    env.check_flow_pns();
  endtask

  // --------------------------------------------------------------------------
  // Back-to-back rates
  // --------------------------------------------------------------------------
  task automatic test_rates();
    int lengths[$];
    int kinds[4];
    int count;
    env.configure_standard();
    apb_sync();

    // Protected 64-byte bursts from idle, without and with SCI
    for (int round = 0; round < 2; round++) begin
      env.start_log();
      for (int p = 0; p < PORTS; p++)
        for (int i = 0; i < 24; i++)
          env.send(p, 64, (round == 0) ? KIND_RULE0 : KIND_RULE1);
      wait_quiet();
      for (int p = 0; p < PORTS; p++)
        env.check_back_to_back(p, $sformatf("64-byte protected burst %0d", round));
    end

    // Continuous 64-byte bypass frames
    env.start_log();
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < 300; i++)
        env.send(p, 64, KIND_MKA);
    wait_quiet();
    for (int p = 0; p < PORTS; p++)
      env.check_back_to_back(p, "64-byte bypass stream");

    // One length at a time: bypass, 8-byte tag, SCI with clear VLAN, SCI after VLAN
    lengths = '{65, 100, 112, 113, 128, 129, 192, 256, 500, 512, 1000, 1518};
    kinds   = '{KIND_UNTAGGED_IP, KIND_RULE0, KIND_RULE1, KIND_RULE2};
    foreach (lengths[i]) begin
      env.start_log();
      count = (lengths[i] > 400) ? 8 : 20;
      for (int p = 0; p < PORTS; p++)
        for (int n = 0; n < count; n++)
          env.send(p, lengths[i], kinds[p]);
      wait_quiet(40);
      for (int p = 0; p < PORTS; p++)
        env.check_back_to_back(p, $sformatf("%0d-byte stream", lengths[i]));
    end
    env.check_counters();
    env.check_flow_pns();
  endtask

  // --------------------------------------------------------------------------
  // PN limits, shared SAs and bank conflicts
  // --------------------------------------------------------------------------
  task automatic pn_case(int sa, logic [63:0] value, int ports, int frames);
    for (int p = 0; p < ports; p++)
      env.point_flow(p, 0, sa);
    env.write_pn(sa, value);
    apb_sync();
    for (int i = 0; i < frames; i++)
      for (int p = 0; p < ports; p++)
        env.send(p, 64, KIND_RULE0);
    wait_quiet();
    env.check_pn(sa);
  endtask

  task automatic test_pn_limits();
    env.configure_standard();

    // One port, then four, at the end of the PN space
    pn_case(16, 64'hFFFF_FFFF_FFFF_FFFE, 1, 4);
    pn_case(17, 64'hFFFF_FFFF_FFFF_FFFF, 1, 3);
    pn_case(18, 64'h0, 1, 3);
    pn_case('h044, 64'hFFFF_FFFF_FFFF_FFFD, 4, 3);
    pn_case('h055, 64'h0, 4, 2);
    pn_case('h066, 64'hFFFF_FFFF_FFFF_FFFF, 4, 2);
    pn_case('h077, 64'hFFFF_FFFF_FFFF_FFFE, 4, 1);

    // A live SA retired by a write of zero, then reloaded
    env.point_flow(3, 0, 'h100);
    env.point_flow(0, 0, 'h100);
    env.write_pn('h100, env.fresh_pn('h100));
    apb_sync();
    env.feed(3, 64, 128, '{KIND_RULE0});
    env.feed(0, 64, 128, '{KIND_RULE0, KIND_MKA});
    wait_cycles(200);
    env.write_pn('h100, 64'h0);
    apb_sync();
    wait_cycles(200);
    env.write_pn('h100, env.fresh_pn('h100));
    apb_sync();
    wait_cycles(200);
    env.stop_feeds();
    wait_quiet();
    env.check_pn('h100);

    // Four ports on one SA
    for (int p = 0; p < PORTS; p++)
      env.point_flow(p, 0, 'h1A3);
    env.write_pn('h1A3, env.fresh_pn('h1A3));
    apb_sync();
    for (int i = 0; i < 60; i++)
      for (int p = 0; p < PORTS; p++)
        env.send(p, random_range(64, 256), random_percent(80) ? KIND_RULE0 : KIND_MKA);
    wait_quiet();
    env.check_pn('h1A3);

    // Four ports on four SAs of one bank
    for (int p = 0; p < PORTS; p++) begin
      env.point_flow(p, 0, 'h105 + 8 * p);
      env.write_pn('h105 + 8 * p, env.fresh_pn('h105 + 8 * p));
    end
    apb_sync();
    for (int i = 0; i < 60; i++)
      for (int p = 0; p < PORTS; p++)
        env.send(p, random_range(64, 256), random_percent(80) ? KIND_RULE0 : KIND_RULE1);
    wait_quiet();
    for (int p = 0; p < PORTS; p++)
      env.check_pn('h105 + 8 * p);

    // Short protected bursts from idle keep the latency figure honest
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < 6; i++)
        env.send(p, 64, KIND_RULE1);
    wait_quiet();
    env.check_counters();
    env.check_flow_pns();
  endtask

  // --------------------------------------------------------------------------
  // Live PN rewrite, staged threshold and events
  // --------------------------------------------------------------------------
  task automatic test_pn_write();
    apb_request  low;
    apb_request  high;
    apb_request  timed;
    logic [63:0] value;
    logic [63:0] base;
    logic [31:0] data;
    env.configure_standard();
    env.reg_write(ADDR_IRQ_ENABLE, 32'h0);
    env.reg_write(ADDR_EVENT_CLEAR, 32'hFF);

    // SA 9 moved across a 32-bit boundary by two writes while two ports
    // fetch, well before its own count reaches the boundary
    env.point_flow(2, 0, 9);
    env.point_flow(0, 0, 9);
    env.write_pn(9, 64'h0000_0001_FFFF_FD00);
    apb_sync();
    trace_sa = 9;
    env.feed(2, 64, 64, '{KIND_RULE0});
    env.feed(0, 64, 64, '{KIND_RULE0});
    while ((trace_pn.size() == 0) || (trace_pn[$] < 64'h0000_0001_FFFF_FE00))
      @(posedge clk);
    env.write_pn(9, 64'h0000_0002_0000_0000);
    apb_sync();
    foreach (trace_pn[i])
      if ((trace_pn[i] >= 64'h0000_0001_FFFF_FFF0) && (trace_pn[i] < 64'h0000_0002_0000_0000))
        fail("bench: SA 9 neared the boundary before it was rewritten");
    wait_cycles(60);

    // A read of the live PN returns one value the store held
    low  = env.apb_post(APB_READ, pn_address(9));
    high = env.apb_post(APB_READ, pn_address(9) + 16'h4);
    apb_wait(high);
    value = {high.rdata, low.rdata};
    wait_cycles(60);
    foreach (trace_pn[i]) begin
      if ((trace_out[i] < low.start) && (trace_pn[i] >= value))
        fail($sformatf("PN %h left before the read began, but the read returned %h", trace_pn[i], value));
      if ((trace_accept[i] > high.finish) && (trace_pn[i] < value))
        fail($sformatf("PN %h of a frame accepted after the read, which returned %h", trace_pn[i], value));
    end
    if ((value < 64'h0000_0002_0000_0000) || (value > 64'h0000_0002_0000_1000))
      fail($sformatf("live read of SA 9 returned %h", value));

    // SA 9 retired while fetched; a PN_LO write alone leaves it retired
    env.write_pn(9, 64'h0);
    apb_sync();
    wait_cycles(100);
    env.reg_write(pn_address(9), 32'h0000_5555);
    apb_sync();
    wait_cycles(100);
    env.reg_write(pn_address(9) + 16'h4, 32'h0000_0003);
    apb_sync();
    wait_cycles(100);

    // Threshold rewritten while its old high word meets the live PNs; the
    // new low word is met between the two writes if they are not staged
    base  = trace_pn[$];
    timed = env.apb_post(APB_WRITE, ADDR_THRESH_LO, 32'h0);
    env.reg_write(ADDR_THRESH_HI, base[63:32]);
    apb_sync();
    base = trace_pn[$];
    env.reg_write(ADDR_THRESH_LO, base[31:0] + 32'(16 + (timed.finish - timed.start) * 6 / 5));
    env.reg_write(ADDR_THRESH_HI, base[63:32] + 32'd7);
    apb_sync();
    wait_cycles(200);
    env.reg_check(ADDR_EVENT_SA + 16'h4, " (no event from a half-written threshold)");
    env.reg_check(ADDR_EVENT_OVERFLOW);
    apb_sync();

    // Threshold met on SA 9, bank 1
    base = trace_pn[$];
    env.write_threshold(base + 64'd150);
    apb_sync();
    wait_cycles(500);
    env.stop_feeds();
    wait_quiet();
    trace_sa = -1;
    env.check_pn(9);
    env.reg_check(ADDR_EVENT_SA + 16'h4, " (event of bank 1)");
    apb_sync();
    wait_cycles(40);
    reg_read(ADDR_IRQ_STATUS, data);
    if (data[7:0] != 8'h02)
      fail($sformatf("IRQ_STATUS %02h, expected 02", data[7:0]));
    if (irq !== 1'b0)
      fail("irq high while IRQ_ENABLE is zero");
    env.reg_write(ADDR_IRQ_ENABLE, 32'h02);
    apb_sync();
    wait_cycles(20);
    if (irq !== 1'b1)
      fail("irq low with a pending, enabled event");
    env.reg_write(ADDR_EVENT_CLEAR, 32'h02);
    apb_sync();
    wait_cycles(40);
    env.reg_check(ADDR_EVENT_SA + 16'h4, " (event of bank 1 after clear)");
    reg_read(ADDR_IRQ_STATUS, data);
    if (data[7:0] != 8'h00)
      fail($sformatf("IRQ_STATUS %02h after clear, expected 00", data[7:0]));
    wait_cycles(20);
    if (irq !== 1'b0)
      fail("irq still high after the event was cleared");

    // Four banks meeting the threshold together
    base = 64'h0000_0123_4567_0000;
    for (int p = 0; p < PORTS; p++) begin
      env.point_flow(p, 0, 'h080 + p);
      env.write_pn('h080 + p, base);
    end
    env.write_threshold(base + 64'd12);
    apb_sync();
    for (int i = 0; i < 30; i++)
      for (int p = 0; p < PORTS; p++)
        env.send(p, 64, KIND_RULE0);
    wait_quiet();
    for (int b = 0; b < BANKS; b++)
      env.reg_check(ADDR_EVENT_SA + 16'(4 * b), $sformatf(" (event of bank %0d)", b));
    env.reg_check(ADDR_EVENT_OVERFLOW);
    env.reg_write(ADDR_IRQ_ENABLE, 32'h0F);
    apb_sync();
    wait_cycles(40);
    reg_read(ADDR_IRQ_STATUS, data);
    if (data[7:0] != 8'h0F)
      fail($sformatf("IRQ_STATUS %02h, expected 0f", data[7:0]));
    if (irq !== 1'b1)
      fail("irq low with four pending, enabled events");
    env.reg_write(ADDR_EVENT_CLEAR, 32'hFF);

    // Two SAs of bank 6 from one port: the first is kept, the second overflows
    base = 64'h0000_0044_0000_0100;
    env.point_flow(1, 0, 'h0C6);
    env.point_flow(1, 2, 'h0D6);
    env.write_pn('h0C6, base - 3);
    env.write_pn('h0D6, base - 3);
    env.write_threshold(base);
    apb_sync();
    for (int i = 0; i < 8; i++) begin
      env.send(1, 64, KIND_RULE0);
      env.send(1, 64, KIND_RULE2);
    end
    wait_quiet();
    env.reg_check(ADDR_EVENT_SA + 16'(4 * 6), " (event of bank 6)");
    env.reg_check(ADDR_EVENT_OVERFLOW, " (overflow of bank 6)");
    env.reg_write(ADDR_EVENT_CLEAR, 32'hFF);
    env.reg_check(ADDR_EVENT_OVERFLOW, " (after clear)");
    for (int b = 0; b < BANKS; b++)
      env.reg_check(ADDR_EVENT_SA + 16'(4 * b), " (after clear)");
    env.reg_write(ADDR_IRQ_ENABLE, 32'h0);
    env.check_pn('h0C6);
    env.check_pn('h0D6);
    env.check_counters();
  endtask

  // --------------------------------------------------------------------------
  // Register map and configuration against traffic
  // --------------------------------------------------------------------------
  task automatic test_config();
    logic [31:0] data;
    apb_request  request;
    sa_entry_t   entry;
    rule_t       rule;
    longint      idle_time;
    int          sc;
    int          port;
    logic [15:0] unmapped[$];

    // Fixed registers and unmapped addresses
    env.reg_check(ADDR_ID, " (ID)");
    unmapped = '{16'h0010, 16'h00FC, 16'h0200, 16'h1000, 16'h4000, 16'h7FFC, 16'hC000, 16'hF008};
    foreach (unmapped[i]) begin
      env.reg_expect_error(0, unmapped[i]);
      env.reg_expect_error(1, unmapped[i]);
    end
    for (int p = 0; p < PORTS; p++) begin
      env.reg_write(port_address(p, 12'h414), 32'hFFFF_FFFF);
      env.reg_check(port_address(p, 12'h414), " (unmapped port offset)");
      env.reg_write(port_address(p, 12'h7FC), 32'hFFFF_FFFF);
      env.reg_check(port_address(p, 12'h7FC), " (unmapped port offset)");
      env.reg_write(rule_address(p, int'(model.rules_count), OFFSET_RULE_CTRL), 32'hFFFF_FFFF);
      env.reg_check(rule_address(p, int'(model.rules_count), OFFSET_RULE_CTRL), " (rule beyond RULES)");
      env.reg_check(rule_address(p, 0, 12'h014), " (unmapped rule offset)");
    end
    env.reg_write(ADDR_ID, 32'hFFFF_FFFF);
    env.reg_check(ADDR_ID, " (after a write)");
    env.reg_write(ADDR_EVENT_OVERFLOW, 32'hFF);
    env.reg_check(ADDR_EVENT_OVERFLOW, " (after a write)");
    env.reg_check(ADDR_EVENT_CLEAR, " (write-only)");
    for (int p = 0; p < PORTS; p++) begin
      env.reg_write(port_address(p, OFFSET_CNT_PROTECTED), 32'h1234);
      env.reg_write(port_address(p, OFFSET_PORT_INFO), 32'hFF);
      env.reg_check(port_address(p, OFFSET_CNT_PROTECTED), " (after a write)");
      env.reg_check(port_address(p, OFFSET_PORT_INFO), " (after a write)");
    end
    env.reg_write(ADDR_IRQ_ENABLE, 32'hA5);
    apb_sync();
    reg_read(ADDR_IRQ_ENABLE, data);
    if (data[7:0] != 8'hA5)
      fail($sformatf("IRQ_ENABLE read %02h, expected a5", data[7:0]));
    env.reg_write(ADDR_IRQ_ENABLE, 32'h0);

    // Every rule register of every port
    for (int p = 0; p < PORTS; p++) begin
      for (int r = 0; r < int'(model.rules_count); r++) begin
        rule        = rule_t'({random_long(), random_long()});
        rule.enable = 1'b0;
        env.write_rule(p, r, rule, 1);
      end
      for (int r = 0; r < int'(model.rules_count); r++)
        for (int f = 0; f < 5; f++)
          env.reg_check(rule_address(p, r, 12'(4 * f)), $sformatf(" (port %0d rule %0d)", p, r));
    end

    // SC tables and PN store words
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < 6; i++) begin
        sc = (i == 0) ? 0 : ((i == 1) ? 127 : random_range(1, 126));
        env.write_sc(p, sc, random_long(), random_long());
        env.reg_check(port_address(p, OFFSET_SCI + 12'(8 * sc)), " (SCI low)");
        env.reg_check(port_address(p, OFFSET_SCI + 12'(8 * sc + 4)), " (SCI high)");
        env.reg_check(port_address(p, OFFSET_SA + 12'(8 * sc)), " (SA word low)");
        env.reg_check(port_address(p, OFFSET_SA + 12'(8 * sc + 4)), " (SA word high)");
      end
    end
    for (int i = 0; i < 8; i++) begin
      sc = (i == 0) ? 0 : ((i == 1) ? 1023 : random_range(1, 1022));
      env.write_pn(sc, random_long());
      env.check_pn(sc);
    end
    env.write_threshold(random_long());
    env.reg_check(ADDR_THRESH_LO);
    env.reg_check(ADDR_THRESH_HI);
    env.reg_check(ADDR_EVENT_OVERFLOW);

    // Standard tables; an idle SC table read sets the yardstick
    env.configure_standard();
    request = env.apb_post(APB_READ, port_address(2, OFFSET_SA));
    apb_wait(request);
    idle_time = request.finish - request.start;

    // SC table rewrites while lookups of the same SC run
    env.feed(0, 64, 64, '{KIND_RULE0});
    env.feed(1, 64, 100, '{KIND_RULE1});
    wait_cycles(50);
    entry                    = sa_entry_t'(flow_word[0][0]);
    entry.an                 = entry.an + 2'd1;
    entry.sa_index[entry.an] = 10'(flow_sa[0][2]);
    entry.offset             = 7'd21;
    flow_word[0][0]          = entry;
    env.write_sa_word(0, flow_sc[0][0], flow_word[0][0]);
    apb_sync();
    wait_cycles(50);
    flow_sci[1][1] = random_long();
    env.reg_write(port_address(1, OFFSET_SCI + 12'(8 * flow_sc[1][1])), flow_sci[1][1][31:0]);
    apb_sync();
    wait_cycles(30);
    env.reg_write(port_address(1, OFFSET_SCI + 12'(8 * flow_sc[1][1] + 4)), flow_sci[1][1][63:32]);
    apb_sync();
    wait_cycles(80);
    env.stop_feeds();
    wait_quiet();

    // SC table accesses under full-rate 64-byte bypass and protected frames
    env.feed(2, 64, 64, '{KIND_MKA});
    env.feed(3, 64, 64, '{KIND_RULE0});
    wait_cycles(40);
    for (int i = 0; i < 12; i++) begin
      port = 2 + i % 2;
      if (i % 3 == 0) begin
        env.reg_write(port_address(port, OFFSET_SA + 12'(8 * (100 + i))), random_word());
        request = env.apb_post(APB_WRITE, port_address(port, OFFSET_SA + 12'(8 * (100 + i) + 4)), random_word());
      end else
        request = env.apb_post(APB_READ, port_address(port, OFFSET_SA + 12'(8 * flow_sc[port][i % 4])));
      apb_wait(request);
      if (request.finish - request.start > idle_time + 40)
        fail($sformatf("SC table access on port %0d took %0d cycles under full-rate traffic, %0d at idle", port,
                       request.finish - request.start, idle_time));
    end
    env.reg_check(port_address(2, OFFSET_SA + 12'(8 * flow_sc[2][0])), " (SA word under traffic)");
    env.reg_check(port_address(2, OFFSET_SA + 12'(8 * flow_sc[2][0] + 4)), " (SA word under traffic)");
    apb_sync();
    env.stop_feeds();
    wait_quiet();

    // Rule rewrites while frames match them
    env.feed(1, 64, 200, '{KIND_RULE0, KIND_RULE0_VLAN});
    wait_cycles(60);
    rule    = model.current_rule(1, 0);
    rule.da = 48'h0200_5E77_7777;
    env.write_rule(1, 0, rule);
    apb_sync();
    wait_cycles(100);
    env.set_rule_enable(1, 4, 0);
    apb_sync();
    wait_cycles(100);
    env.write_rule(1, 0, env.make_rule(1, 1, 6'h3F, env.rule0_da(1), 0, 0, 0, 0, 0, 0, flow_sc[1][3]));
    env.set_rule_enable(1, 4, 1);
    apb_sync();
    wait_cycles(100);
    env.stop_feeds();
    wait_quiet();
    env.check_counters();
    env.check_flow_pns();
    byte_offsets();
  endtask

  // --------------------------------------------------------------------------
  // Core registers at every byte offset, since paddr[1:0] are ignored
  // --------------------------------------------------------------------------
  function automatic void write_at(logic [15:0] address, int byte_offset, logic [31:0] data);
    apb_request request;
    request             = env.apb_post(APB_WRITE, address, data);
    request.byte_offset = 2'(byte_offset);
  endfunction

  function automatic void check_at(logic [15:0] address, int byte_offset, string name);
    apb_request request;
    request             = env.apb_post(APB_CHECK, address, '0, $sformatf(" (%s)", name));
    request.byte_offset = 2'(byte_offset);
  endfunction

  task automatic byte_offsets();
    logic [63:0] value;
    logic [63:0] base;
    logic [63:0] sci;
    logic [63:0] word;
    logic [31:0] fields[5];
    apb_request  request;
    rule_t       rule;
    int          sa;
    int          sc;

    // Threshold, staged and captured
    for (int k = 0; k < 4; k++) begin
      value = random_long();
      write_at(ADDR_THRESH_LO, k, value[31:0]);
      write_at(ADDR_THRESH_HI, k, value[63:32]);
      check_at(ADDR_THRESH_LO, k, "THRESH_LO");
      check_at(ADDR_THRESH_HI, k, "THRESH_HI");
    end

    // Two SAs of bank 2p meet the threshold on port p, so banks 0, 2, 4 and
    // 6 each hold a pending event and an overflow. Rules 2 and 3 are
    // unchanged since the standard tables were loaded.
    base = 64'h0000_0066_0000_0200;
    for (int p = 0; p < PORTS; p++) begin
      env.point_flow(p, 2, 'h200 + 2 * p);
      env.point_flow(p, 3, 'h210 + 2 * p);
      env.write_pn('h200 + 2 * p, base - 3);
      env.write_pn('h210 + 2 * p, base - 3);
    end
    env.write_threshold(base);
    env.reg_write(ADDR_EVENT_CLEAR, 32'hFF);
    apb_sync();
    for (int i = 0; i < 5; i++)
      for (int p = 0; p < PORTS; p++) begin
        env.send(p, 64, KIND_RULE2);
        env.send(p, 64, KIND_RULE3);
      end
    wait_quiet();
    for (int k = 0; k < 4; k++) begin
      check_at(ADDR_EVENT_OVERFLOW, k, "EVENT_OVERFLOW");
      check_at(ADDR_EVENT_CLEAR, k, "EVENT_CLEAR");
    end
    for (int b = 0; b < BANKS; b++)
      check_at(ADDR_EVENT_SA + 16'(4 * b), b % 4, $sformatf("EVENT_SA[%0d]", b));
    for (int k = 0; k < 4; k++) begin
      write_at(ADDR_EVENT_CLEAR, k, 32'(1) << (2 * k));
      check_at(ADDR_EVENT_OVERFLOW, (k + 1) % 4, $sformatf("EVENT_OVERFLOW after clearing bank %0d", 2 * k));
      check_at(ADDR_EVENT_SA + 16'(8 * k), (k + 2) % 4, $sformatf("EVENT_SA[%0d] after its clear", 2 * k));
    end
    env.write_threshold('0);

    // PN words of idle SAs
    for (int k = 0; k < 4; k++) begin
      sa    = 'h3F0 + k;
      value = env.fresh_pn(sa);
      write_at(pn_address(sa), k, value[31:0]);
      write_at(pn_address(sa) + 16'h4, k, value[63:32]);
      request             = env.apb_post(APB_PN_LOW, pn_address(sa));
      request.byte_offset = 2'(k);
      request             = env.apb_post(APB_PN_HIGH, pn_address(sa) + 16'h4);
      request.byte_offset = 2'(k);
      request.index       = sa;
    end

    // Port k: a disabled rule, an unused SC's words, counters and PORT_INFO
    for (int k = 0; k < 4; k++) begin
      rule        = rule_t'({random_long(), random_long()});
      rule.enable = 1'b0;
      fields      = '{rule.da[31:0], {16'h0, rule.da[47:32]}, rule_ctrl_word(rule), {17'h0, rule.pcp, rule.vid},
                      {16'h0, rule.etype}};
      for (int f = 0; f < 5; f++)
        write_at(rule_address(k, 6, 12'(4 * f)), k, fields[f]);
      for (int f = 0; f < 5; f++)
        check_at(rule_address(k, 6, 12'(4 * f)), k, $sformatf("port %0d rule 6 word %0d", k, f));
      sc   = 112 + k;
      sci  = random_long();
      word = random_long();
      write_at(port_address(k, OFFSET_SCI + 12'(8 * sc)), k, sci[31:0]);
      write_at(port_address(k, OFFSET_SCI + 12'(8 * sc + 4)), k, sci[63:32]);
      write_at(port_address(k, OFFSET_SA + 12'(8 * sc)), k, word[31:0]);
      write_at(port_address(k, OFFSET_SA + 12'(8 * sc + 4)), k, word[63:32]);
      check_at(port_address(k, OFFSET_SCI + 12'(8 * sc)), k, "SCI_LO");
      check_at(port_address(k, OFFSET_SCI + 12'(8 * sc + 4)), k, "SCI_HI");
      check_at(port_address(k, OFFSET_SA + 12'(8 * sc)), k, "SA_LO");
      check_at(port_address(k, OFFSET_SA + 12'(8 * sc + 4)), k, "SA_HI");
      write_at(port_address(k, OFFSET_CNT_PROTECTED), k, 32'h1234);
      check_at(port_address(k, OFFSET_CNT_PROTECTED), k, "CNT_PROTECTED");
      check_at(port_address(k, OFFSET_CNT_BYPASS), k, "CNT_BYPASS");
      check_at(port_address(k, OFFSET_CNT_EXHAUSTED), k, "CNT_EXHAUSTED");
      check_at(port_address(k, OFFSET_PORT_INFO), k, "PORT_INFO");
    end
    apb_sync();
  endtask

  // --------------------------------------------------------------------------
  // rst_n in mid-traffic at every beat position of a frame
  // --------------------------------------------------------------------------
  task automatic test_rst_n();
    apb_request  request;
    logic [31:0] value;
    logic [31:0] mask;
    int          wanted;
    env.configure_standard();
    apb_sync();
    env.feed(0, 384, 384, '{KIND_RULE0, KIND_RULE1, KIND_RULE2, KIND_RULE3});
    env.feed(1, 64, 512, '{KIND_RULE0, KIND_RULE1, KIND_MKA, KIND_RULE3_VLAN});
    env.feed(2, 64, 128, '{KIND_RULE0, KIND_RULE2});
    env.feed(3, 64, 1518, '{KIND_RULE1, KIND_UNTAGGED_IP, KIND_RULE3});
    wait_cycles(300);
    for (int position = 0; position < 7; position++) begin

      // Wait for port 0 to offer beat number 'position' of a 6-beat frame
      wanted = position % 6;
      @(negedge clk);
      while (!(in_valid[0] && in_ready[0] && (drive_beat[0] == wanted)))
        @(negedge clk);
      core_reset_assert();
      if (position == 6) begin
        wait_cycles(60);
        env.reg_check(ADDR_ID, " (during rst_n)");
        request = env.apb_post(APB_READ, port_address(1, OFFSET_CNT_PROTECTED));
        apb_wait(request);
        if (!request.error || (request.rdata != '0) || (request.waited != 0))
          fail($sformatf("core register read during rst_n: pslverr %0d, data %08h, %0d wait states",
                         request.error, request.rdata, request.waited));
        wait_cycles(100);
      end else
        wait_cycles(4 + position);
      core_reset_release();

      // A core access in the first pclk cycle after release
      request = env.apb_post(APB_READ, rule_address(1, 0, OFFSET_RULE_CTRL));
      apb_wait(request);
      model.read_expect(rule_address(1, 0, OFFSET_RULE_CTRL), value, mask);
      if (!request.error && ((request.rdata & mask) != (value & mask)))
        fail($sformatf("RULE_CTRL read just after rst_n gave %08h, expected %08h", request.rdata, value));

      // Frames bypass until the rules are enabled again
      wait_cycles(150);
      env.write_threshold('0);
      for (int p = 0; p < PORTS; p++)
        env.enable_rules(p);
      apb_sync();
      wait_cycles(200);
    end
    env.stop_feeds();
    wait_quiet();
    env.check_counters();
    env.check_flow_pns();
    pn_write_pulses();
  endtask

  // Port 0 sends one-beat frames on one SA while its PN is rewritten, and a
  // pulse of 1 to 6 clk cycles falls in each of the first 61 cycles of the
  // PN_HI write. A write answered without pslverr takes effect once, and one
  // answered with pslverr may or may not. pready rises a pclk cycle before
  // it is sampled, so a transfer that ends more than four pclk cycles after
  // the core entered reset was still waiting after three, and must end with
  // pslverr.
  task automatic pn_write_pulses();
    apb_request  high;
    apb_request  enable;
    logic [63:0] value;
    real         core_reset_ns;
    int          sa;
    sa = flow_sa[0][0];
    apb_sync();
    env.feed(0, 18, 48, '{KIND_RULE0});
    wait_cycles(50);
    for (int offset = 60; offset >= 0; offset--) begin

      // The staged low word keeps its value through rst_n, so each PN_HI
      // write commits a new high word above it
      value = env.fresh_pn(sa);
      env.reg_write(pn_address(sa), value[31:0]);
      for (int width = 1; width <= 6; width++) begin
        value[63:32] = 32'(env.fresh_pn(sa) >> 32) + 32'd1;
        high = env.apb_post(APB_WRITE_RESET, pn_address(sa) + 16'h4, value[63:32]);
        core_pulse(high, offset, width, core_reset_ns);
        apb_wait(high);
        if (high.error)
          model.pn_write_undecided(sa);
        else if (high.finish_ns - core_reset_ns > 4.0 * PCLK_NS)
          fail($sformatf("PN_HI write met by a %0d-cycle rst_n %0d cycles into it ended %0.1f ns after %s",
                         width, offset, high.finish_ns - core_reset_ns, "the core entered reset, without pslverr"));

        // Rule 0 again, repeated while pclk has not yet seen the release
        do begin
          enable          = env.apb_post(APB_ENABLE, rule_address(0, 0, OFFSET_RULE_CTRL));
          enable.port     = 0;
          enable.index    = 0;
          enable.enable   = 1;
          enable.may_fail = 1;
          apb_wait(enable);
        end while (enable.error);
      end
    end
    env.write_pn(sa, env.fresh_pn(sa));
    apb_sync();
    wait_cycles(100);
    env.stop_feeds();
    wait_quiet();
    env.check_counters();
    env.check_pn(sa);
  endtask

  // --------------------------------------------------------------------------
  // presetn and trst_n alone in mid-traffic
  // --------------------------------------------------------------------------
  task automatic test_resets();
    tap_request  request;
    logic [31:0] data;
    logic [63:0] next;
    int          slack;
    longint      frames_before;
    env.configure_standard();
    env.reg_write(ADDR_IRQ_ENABLE, 32'hFF);
    apb_sync();

    // An event that must stay pending through presetn
    model.pn_expect(flow_sa[2][1], next, slack);
    env.write_threshold(next + 64'd30);
    apb_sync();
    env.feed(0, 64, 600, '{KIND_RULE0, KIND_RULE1, KIND_RULE2, KIND_MKA});
    env.feed(1, 64, 200, '{KIND_RULE0, KIND_RULE3_VLAN});
    env.feed(2, 128, 128, '{KIND_RULE1});
    env.feed(3, 64, 1518, '{KIND_RULE3, KIND_LAST, KIND_VLAN_OTHER});
    wait_cycles(200);

    // presetn: the core keeps forwarding, the APB side starts afresh
    frames_before = frames_out[0] + frames_out[1] + frames_out[2] + frames_out[3];
    @(posedge pclk);
    #1.3;
    presetn = 1'b0;
    repeat (12) @(posedge pclk);
    if (irq !== 1'b0)
      fail("irq high during presetn");
    #0.7;
    presetn = 1'b1;
    // Setup phase in the synchronizer's last reset cycle: the transfer is
    // taken up when the reset ends, one wait state later
    pclk_waits_allowed = 1;
    reg_read(ADDR_IRQ_ENABLE, data);
    pclk_waits_allowed = 0;
    if (data[7:0] != 8'h00)
      fail($sformatf("IRQ_ENABLE %02h after presetn, expected 00", data[7:0]));

    // presetn again, with the setup phase in the first cycle after the reset
    // ends: no wait state
    @(posedge pclk);
    #1.3;
    presetn = 1'b0;
    repeat (12) @(posedge pclk);
    #0.7;
    presetn = 1'b1;
    @(posedge pclk);
    reg_read(ADDR_IRQ_ENABLE, data);
    if (data[7:0] != 8'h00)
      fail($sformatf("IRQ_ENABLE %02h in the first cycle after presetn, expected 00", data[7:0]));
    if (frames_out[0] + frames_out[1] + frames_out[2] + frames_out[3] == frames_before)
      fail("no frame left the ports during presetn");
    env.reg_check(ADDR_ID, " (after presetn)");
    env.reg_check(ADDR_IRQ_STATUS, " (event kept through presetn)");
    env.reg_write(ADDR_IRQ_ENABLE, 32'h5A);
    apb_sync();
    reg_read(ADDR_IRQ_ENABLE, data);
    if (data[7:0] != 8'h5A)
      fail($sformatf("IRQ_ENABLE %02h, expected 5a", data[7:0]));

    // test_mode with both resets held high, as in capture
    @(posedge pclk);
    #1.3;
    test_mode = 1'b1;
    env.reg_write(ADDR_IRQ_ENABLE, 32'hFF);
    env.reg_check(ADDR_ID, " (test_mode)");
    env.reg_check(rule_address(2, 1, OFFSET_RULE_CTRL), " (test_mode)");
    apb_sync();
    reg_read(ADDR_IRQ_ENABLE, data);
    if (data[7:0] != 8'hFF)
      fail($sformatf("IRQ_ENABLE %02h with test_mode high, expected ff", data[7:0]));
    reg_read(ADDR_IRQ_STATUS, data);
    if (data[7:0] == 8'h00)
      fail("no event pending for the irq check with test_mode high");
    if (irq !== 1'b1)
      fail("irq low with test_mode high and an enabled event pending");

    // presetn with test_mode high bypasses the synchronizer, so irq must
    // fall at the first pclk edge that samples it low
    @(posedge pclk);
    #1.3;
    presetn = 1'b0;
    @(posedge pclk);
    #(HOLD_NS);
    if (irq !== 1'b0)
      fail("irq still high one pclk edge after presetn fell with test_mode high");
    repeat (3) @(posedge pclk);
    #0.7;
    presetn = 1'b1;
    @(posedge pclk);
    reg_read(ADDR_IRQ_ENABLE, data);
    if (data[7:0] != 8'h00)
      fail($sformatf("IRQ_ENABLE %02h after presetn with test_mode high, expected 00", data[7:0]));
    @(posedge pclk);
    #1.3;
    test_mode = 1'b0;
    env.reg_write(ADDR_IRQ_ENABLE, 32'h0);
    env.reg_check(rule_address(2, 1, OFFSET_RULE_CTRL), " (rule kept through presetn)");
    env.reg_write(ADDR_EVENT_CLEAR, 32'hFF);
    env.write_threshold('0);
    apb_sync();
    wait_cycles(200);

    // trst_n with TCK running, in the middle of a data register scan
    tck_running = 1;
    void'(env.tap_post_reset());
    void'(env.tap_post_ir(IR_BYPASS));
    request              = new();
    request.capture_from = -1;
    request.update_step  = -1;
    request.step(1, 0);
    request.step(0, 0);
    request.step(0, 0);
    request.step(0, 1);
    tap_queue.push_back(request);
    tap_wait(request);
    @(negedge tck);
    #7.0;
    trst_n = 1'b0;
    repeat (3) @(negedge tck);
    tms = 1'b1;
    #1.0;
    trst_n = 1'b1;
    tap_restart();
    env.post_idcode_check("in the first TCK cycles after trst_n");
    tap_sync();

    // trst_n with TCK stopped
    tck_running = 0;
    #100.0;
    trst_n = 1'b0;
    #60.0;
    trst_n = 1'b1;
    #30.0;
    tap_restart();
    env.post_idcode_check("after trst_n with TCK stopped");
    tap_sync();
    wait_cycles(300);
    env.stop_feeds();
    wait_quiet();
    env.check_counters();
    env.check_flow_pns();
  endtask

  // --------------------------------------------------------------------------
  // TAP instructions and memory test runs
  // --------------------------------------------------------------------------
  // MBIST_STATUS, selected already, read with rst_n asserted lead_ns before
  // its Capture-DR edge. The last run's status and the cleared one are both
  // right, a pass for a failing SRAM never.
  task automatic status_across_reset(real lead_ns);
    tap_request  scan;
    logic [33:0] status;
    scan                 = env.tap_post_dr(STATUS_BITS, 64'h0);
    scan.reset_before_ns = lead_ns;
    tap_wait(scan);
    status = scan.data_out[33:0];
    if ((status != mbist_result()) && (status != '0))
      fail($sformatf("status read with rst_n %0.0f ns before Capture-DR: done %b busy %b fail %04h pass %04h, %s",
                     lead_ns, status[0], status[1], status[17:2], status[33:18],
                     "neither the last run's nor a cleared status"));
  endtask

  task automatic test_tap_mbist();
    apb_request  request;
    logic [63:0] pattern;
    logic [33:0] status;
    tap_request  scan;
    bit          previous;
    real         lead_ns[3];
    env.configure_standard();
    apb_sync();

    // TCK has not run since power-up: traffic must see no memory test
    env.feed(0, 64, 300, '{KIND_RULE0, KIND_RULE1});
    env.feed(1, 64, 300, '{KIND_RULE2, KIND_RULE3});
    env.feed(2, 64, 300, '{KIND_RULE0, KIND_MKA});
    env.feed(3, 64, 300, '{KIND_RULE1, KIND_RULE3_VLAN});
    wait_cycles(1500);
    env.stop_feeds();
    wait_quiet();
    env.check_flow_pns();
    apb_sync();

    // First TCK cycles after trst_n: Test-Logic-Reset selects IDCODE
    tap_restart();
    env.post_idcode_check("after power-up");
    void'(env.tap_post_reset());
    void'(env.tap_post_ir(IR_IDCODE));
    env.post_idcode_check("after an IDCODE instruction");
    pattern = 64'h0000_0000_0000_B38D;
    void'(env.tap_post_ir(IR_BYPASS));
    env.tap_post_check(16, pattern, {pattern[62:0], 1'b0}, 64'hFFFF, "BYPASS");
    void'(env.tap_post_ir(4'b0110));
    env.tap_post_check(16, pattern, {pattern[62:0], 1'b0}, 64'hFFFF, "unused instruction 0110");
    void'(env.tap_post_ir(IR_MBIST_STATUS));
    env.tap_post_check(STATUS_BITS, 64'h0, 64'h0, STATUS_MASK, "memory test status before any run");
    void'(env.tap_post_ir(IR_MBIST_CTRL));
    env.tap_post_check(1, 64'h0, 64'h0, 64'h1, "memory test command after power-up");
    tap_sync();

    // Run 1, with a core register read that waits for its end
    mbist_command(1, previous);
    request = env.apb_post(APB_READ, pn_address(flow_sa[0][0]));
    apb_wait(request);
    if (request.error || (request.rdata != 32'h0))
      fail($sformatf("PN read during the memory test returned %08h, error %b", request.rdata, request.error));
    if (request.finish - tap_update_cycle < 1000)
      fail($sformatf("core register read finished %0d cycles after the memory test began",
                     request.finish - tap_update_cycle));
    mbist_wait(status);
    env.mbist_check_result(status);
    model.memory_test(tap_update_cycle, tap_update_cycle, 1);

    // The status read again with rst_n asserted shortly before Capture-DR,
    // after a run of its own each time. Run 2 gives the last lead.
    lead_ns = '{5.0, 20.0, TCK_NS};
    foreach (lead_ns[k]) begin
      if (k > 0) begin
        mbist_command(0, previous);
        mbist_command(1, previous);
        mbist_wait(status);
        env.mbist_check_result(status);
        model.memory_test(tap_update_cycle, tap_update_cycle, 1);
      end
      status_across_reset(lead_ns[k]);
    end
    env.check_tables_zero();
    apb_sync();
    mbist_command(0, previous);
    if (!previous)
      fail("memory test command did not read back as 1");

    // Run 2, with trst_n pulsed while TCK is stopped
    env.configure_standard();
    apb_sync();
    mbist_command(1, previous);
    tck_running = 0;
    #100.0;
    trst_n = 1'b0;
    #50.0;
    trst_n = 1'b1;
    wait_cycles(4000);
    tap_restart();
    mbist_wait(status);
    env.mbist_check_result(status);
    model.memory_test(tap_update_cycle, tap_update_cycle, 1);
    env.check_tables_zero();
    apb_sync();
    mbist_command(0, previous);
    if (previous)
      fail("trst_n did not clear the memory test command");

    // No run after trst_n cleared the command
    env.configure_standard();
    apb_sync();
    env.feed(0, 64, 300, '{KIND_RULE0, KIND_RULE1});
    env.feed(3, 64, 300, '{KIND_RULE1, KIND_RULE3_VLAN});
    wait_cycles(2500);
    env.stop_feeds();
    wait_quiet();
    env.check_flow_pns();
    apb_sync();

    // Run 2's status still held
    void'(env.tap_post_ir(IR_MBIST_STATUS));
    env.tap_post_check(STATUS_BITS, 64'h0, 64'(mbist_result()), STATUS_MASK, "memory test status held after run 2");
    tap_sync();
    status_across_reset(2.0 * TCK_NS);

    // Run 3, cut short by rst_n; the command still set at the release
    // starts no run
    mbist_command(1, previous);
    wait_cycles(400);
    core_reset_assert();
    wait_cycles(200);
    core_reset_release();
    model.memory_test(0, 0, 0);
    wait_cycles(20);
    void'(env.tap_post_ir(IR_MBIST_STATUS));
    env.tap_post_check(STATUS_BITS, 64'h0, 64'h0, STATUS_MASK, "memory test status after rst_n");
    tap_sync();
    env.configure_standard();
    apb_sync();
    env.feed(1, 64, 300, '{KIND_RULE2, KIND_RULE3});
    env.feed(2, 64, 300, '{KIND_RULE0, KIND_MKA});
    wait_cycles(1500);
    env.stop_feeds();
    wait_quiet();
    env.check_counters();
    env.check_flow_pns();
    env.tap_post_check(STATUS_BITS, 64'h0, 64'h0, STATUS_MASK, "memory test status long after rst_n");
    tap_sync();
    mbist_command(0, previous);
    if (!previous)
      fail("memory test command lost through rst_n");
  endtask

  // --------------------------------------------------------------------------
  // Memory test started in mid-traffic
  // --------------------------------------------------------------------------
  task automatic mbist_under_traffic();
    logic [33:0] status;
    bit          previous;
    mbist_command(1, previous);
    hold_from  = tap_update_cycle + 60;
    hold_until = tap_update_cycle + 1200;
    model.memory_test(hold_from, hold_until, 1);
    mbist_wait(status);
    env.mbist_check_result(status);

    // Protected frames after the run are dropped as exhausted
    wait_cycles(600);
    env.stop_feeds();
    wait_quiet();
    hold_from  = NEVER;
    hold_until = NEVER;
    env.check_counters();
    apb_sync();
    mbist_command(0, previous);
  endtask

  task automatic test_mbist_traffic();
    env.configure_standard();
    apb_sync();
    tck_running = 1;
    void'(env.tap_post_reset());
    tap_sync();

    // Full-rate traffic of mixed lengths
    env.feed(0, 64, 512, '{KIND_RULE0, KIND_RULE1, KIND_RULE2, KIND_MKA});
    env.feed(1, 64, 256, '{KIND_RULE0, KIND_RULE3});
    env.feed(2, 64, 1518, '{KIND_RULE1, KIND_RULE3_VLAN, KIND_LAST});
    env.feed(3, 64, 128, '{KIND_RULE0, KIND_RULE2, KIND_UNTAGGED_IP});
    wait_cycles(1500);
    mbist_under_traffic();
    env.configure_standard();
    apb_sync();
    env.feed(0, 64, 512, '{KIND_RULE0, KIND_RULE1});
    env.feed(1, 64, 256, '{KIND_RULE3});
    env.feed(2, 64, 1518, '{KIND_RULE1, KIND_MKA});
    env.feed(3, 64, 128, '{KIND_RULE0, KIND_RULE2});
    wait_cycles(1500);
    env.stop_feeds();
    wait_quiet();
    env.check_flow_pns();
    apb_sync();

    // Sparse short frames keep lookups in flight when the hold arrives
    for (int p = 0; p < PORTS; p++)
      idle_percent[p] = 60 + 8 * p;
    env.feed(0, 64, 64, '{KIND_RULE0});
    env.feed(1, 64, 64, '{KIND_RULE1});
    env.feed(2, 64, 64, '{KIND_RULE2});
    env.feed(3, 64, 64, '{KIND_RULE3});
    wait_cycles(700);
    mbist_under_traffic();
    for (int p = 0; p < PORTS; p++)
      idle_percent[p] = 0;
    env.configure_standard();
    apb_sync();
    env.feed(0, 64, 256, '{KIND_RULE0, KIND_RULE1});
    env.feed(1, 64, 256, '{KIND_RULE3, KIND_MKA});
    env.feed(2, 64, 256, '{KIND_RULE1});
    env.feed(3, 64, 256, '{KIND_RULE0, KIND_RULE2});
    wait_cycles(1500);
    env.stop_feeds();
    wait_quiet();
    env.check_counters();
    env.check_flow_pns();
  endtask

  // --------------------------------------------------------------------------
  // Every rule of every port, short frames, events and arbitration per bank
  // --------------------------------------------------------------------------
  rule_t sweep_rules [PORTS][RULES_MAX];

  task automatic test_rules();
    int          kinds[$];
    int          rules;
    rule_t       rule;
    apb_request  request;
    apb_request  low;
    longint      idle_time;
    longint      out_before[PORTS];
    longint      least;
    longint      most;
    logic [63:0] base;
    logic [63:0] last_pn[PORTS];
    int          gap;
    int          checked;
    int unsigned same_edge;
    rules = int'(model.rules_count);
    env.configure_standard();
    apb_sync();

    // Short frames, where the short length is not zero and the tag can
    // follow a clear VLAN tag in the first beat
    kinds = '{KIND_RULE0, KIND_RULE0_VLAN, KIND_RULE1, KIND_RULE2, KIND_RULE3, KIND_RULE3_VLAN, KIND_MKA};
    for (int length = 18; length < 82; length++)
      for (int p = 0; p < PORTS; p++)
        foreach (kinds[k])
          env.send(p, length, kinds[(k + length + p) % kinds.size()]);
    wait_quiet();

    // SC table accesses under full-rate bypass frames of one and two beats
    request = env.apb_post(APB_READ, port_address(0, OFFSET_SA));
    apb_wait(request);
    idle_time = request.finish - request.start;
    for (int p = 0; p < PORTS; p++) begin
      for (int length = 64; length <= 128; length += 64) begin
        env.feed(p, length, length, '{KIND_MKA});
        wait_cycles(30);
        env.reg_write(port_address(p, OFFSET_SA + 12'(8 * 95)), random_word());
        request = env.apb_post(APB_WRITE, port_address(p, OFFSET_SA + 12'(8 * 95 + 4)), random_word());
        apb_wait(request);
        if (request.finish - request.start > idle_time + 40)
          fail($sformatf("SC table write on port %0d took %0d cycles under %0d-byte bypass frames, %0d at idle", p,
                         request.finish - request.start, length, idle_time));
        request = env.apb_post(APB_READ, port_address(p, OFFSET_SCI + 12'(8 * flow_sc[p][1])));
        apb_wait(request);
        if (request.finish - request.start > idle_time + 40)
          fail($sformatf("SC table read on port %0d took %0d cycles under %0d-byte bypass frames, %0d at idle", p,
                         request.finish - request.start, length, idle_time));
        env.stop_feeds();
        wait_sent();
      end
    end
    wait_quiet();

    // Two threshold events in every bank, then each bank cleared alone
    base = 64'h0000_0055_0000_0010;
    env.write_threshold(base);
    for (int round = 0; round < 2; round++) begin
      for (int p = 0; p < PORTS; p++) begin
        env.point_flow(p, 0, 'h300 + 8 * round + p);
        env.point_flow(p, 2, 'h300 + 8 * round + p + 4);
        env.write_pn('h300 + 8 * round + p, base - 3);
        env.write_pn('h300 + 8 * round + p + 4, base - 5);
      end
      apb_sync();
      for (int i = 0; i < 7; i++)
        for (int p = 0; p < PORTS; p++) begin
          env.send(p, 64, KIND_RULE0);
          env.send(p, 64, KIND_RULE2);
        end
      wait_quiet();
      for (int b = 0; b < BANKS; b++)
        env.reg_check(ADDR_EVENT_SA + 16'(4 * b), $sformatf(" (event of bank %0d)", b));
      env.reg_check(ADDR_EVENT_OVERFLOW);
    end
    env.reg_write(ADDR_EVENT_CLEAR, 32'h0);
    env.reg_check(ADDR_EVENT_OVERFLOW, " (after a clear of no bank)");
    for (int b = 0; b < BANKS; b++) begin
      env.reg_write(ADDR_EVENT_CLEAR, 32'(1) << ((3 * b + 1) % BANKS));
      env.reg_check(ADDR_EVENT_OVERFLOW, $sformatf(" (after clearing bank %0d)", (3 * b + 1) % BANKS));
      for (int c = 0; c < BANKS; c++)
        env.reg_check(ADDR_EVENT_SA + 16'(4 * c), $sformatf(" (bank %0d after clearing bank %0d)", c,
                                                           (3 * b + 1) % BANKS));
    end
    env.write_threshold('0);
    apb_sync();

    // Four ports fetching from one bank at full rate, first on four SAs
    // with a register read waiting, then on one SA shared by all
    low = env.apb_post(APB_READ, pn_address('h370));
    apb_wait(low);
    idle_time = low.finish - low.start;
    for (int b = 0; b < BANKS; b++) begin
      for (int shared = 0; shared < 2; shared++) begin
        env.contention_setup(b, shared);
        apb_sync();
        same_edge = bank_same_edge(b);
        trace_sa = 'h340 + b;
        trace_pn.delete();
        trace_port.delete();
        trace_out.delete();
        trace_accept.delete();
        for (int p = 0; p < PORTS; p++)
          env.feed(p, 64, 64, '{KIND_RULE0});
        wait_cycles(120);
        for (int p = 0; p < PORTS; p++)
          out_before[p] = frames_out[p];
        for (int i = 0; i < 3; i++) begin
          low = env.apb_post(APB_READ, pn_address('h370 + b));
          apb_wait(low);
          if (low.finish - low.start > idle_time + 30)
            fail($sformatf("PN read of bank %0d waited %0d cycles while four ports fetched, %0d at idle", b,
                           low.finish - low.start, idle_time));
        end
        wait_cycles(100);
        least = NEVER;
        most  = 0;
        for (int p = 0; p < PORTS; p++) begin
          if (frames_out[p] - out_before[p] < least)
            least = frames_out[p] - out_before[p];
          if (frames_out[p] - out_before[p] > most)
            most = frames_out[p] - out_before[p];
        end
        if (most - least > most / 8 + 2)
          fail($sformatf("bank %0d served the ports unevenly: %0d to %0d frames", b, least, most));
        env.stop_feeds();
        wait_quiet();

        // Each port's PNs from one shared SA are four apart while all four
        // ports wait, and five when the register path is served between
        if (shared) begin
          checked = 0;
          for (int p = 0; p < PORTS; p++)
            last_pn[p] = '0;
          foreach (trace_pn[i]) begin
            if ((trace_out[i] > low.finish) && (trace_out[i] < low.finish + 60) && (last_pn[trace_port[i]] != 0)) begin
              checked++;
              gap = int'(trace_pn[i] - last_pn[trace_port[i]]);
              if ((gap < 4) || (gap > 5))
                fail($sformatf("bank %0d: port %0d took PN %h after %h while four ports waited", b, trace_port[i],
                               trace_pn[i], last_pn[trace_port[i]]));
            end
            last_pn[trace_port[i]] = trace_pn[i];
          end
          if (checked < 20)
            fail($sformatf("bench: only %0d PNs of bank %0d's shared SA left in the grant-order window", checked, b));
          if (bank_same_edge(b) == same_edge)
            fail($sformatf("bench: no read met a write of its row in PN bank %0d while four ports shared an SA", b));
          check_bank_arrays();
        end
        trace_sa = -1;
        if (shared)
          env.check_pn('h340 + b);
        else
          for (int p = 0; p < PORTS; p++)
            env.check_pn('h340 + b + 8 * (p + 1));
      end
    end
    env.check_counters();
    apb_sync();

    // Rule sweep
    for (int p = 0; p < PORTS; p++)
      env.configure_rule_scs(p);
    for (int round = 0; round < 7; round++) begin
      for (int p = 0; p < PORTS; p++) begin
        for (int r = 0; r < rules; r++) begin
          if ((round == 6) && (r % 2 == 1) && (r > 0)) begin
            rule    = sweep_rules[p][r - 1];
            rule.sc = 7'(env.rule_sc(r));
          end else
            rule = env.sweep_make(p, r, (round == 6) ? 4 : round, sweep_rules[p][r]);
          sweep_rules[p][r] = rule;
          env.sweep_write(p, r, rule);
        end
      end
      apb_sync();
      for (int p = 0; p < PORTS; p++)
        for (int r = 0; r < rules; r++)
          env.sweep_frames(p, sweep_rules[p][r]);
      wait_sent();
      wait_cycles(20);

      // Rules turned off by a RULE_CTRL write let their frames through to
      // the next match; in the last round each odd rule copies the even one
      for (int p = 0; p < PORTS; p++) begin
        for (int r = 0; r < rules; r++) begin
          if ((round == 6) ? (r % 2 == 0) : ((r + round + p) % 3 == 0)) begin
            rule        = sweep_rules[p][r];
            rule.enable = 1'b0;
            env.reg_write(rule_address(p, r, OFFSET_RULE_CTRL), rule_ctrl_word(rule));
          end
        end
      end
      apb_sync();
      for (int p = 0; p < PORTS; p++)
        for (int r = 0; r < rules; r++)
          if ((round == 6) ? (r % 2 == 0) : ((r + round + p) % 3 == 0))
            send_queue[p].push_back(env.rule_frame(p, sweep_rules[p][r], 1, 0));
      wait_sent();
      wait_cycles(20);
    end
    wait_quiet();
    env.check_counters();
    env.check_flow_pns();
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    random_seed(seed);
    fault_fail = sram_fault_fail();
    model = new();
    model.verbose = $test$plusargs("verbose");
    case (test_name)
      "workload":      watchdog_limit = 60000;
      "tap_mbist":     watchdog_limit = 400000;
      "mbist_traffic": watchdog_limit = 200000;
      "rules":         watchdog_limit = 200000;
      default:         watchdog_limit = 150000;
    endcase
    power_up();
    find_bank_slots();
    read_port_info();
    case (test_name)
      "workload":      test_workload();
      "lengths":       test_lengths();
      "backpressure":  test_backpressure();
      "rates":         test_rates();
      "pn_limits":     test_pn_limits();
      "pn_write":      test_pn_write();
      "config":        test_config();
      "rst_n":         test_rst_n();
      "resets":        test_resets();
      "tap_mbist":     test_tap_mbist();
      "mbist_traffic": test_mbist_traffic();
      "rules":         test_rules();
      default:         fail($sformatf("unknown test '%s'", test_name));
    endcase
    apb_sync();
    tap_sync();
    check_bank_arrays();
    note($sformatf("%0d frames in, %0d out", first_beats[0] + first_beats[1] + first_beats[2] + first_beats[3],
                   frames_out[0] + frames_out[1] + frames_out[2] + frames_out[3]));
    finish_run();
  end

endmodule
