// ----------------------------------------------------------------------------
// secy_top.sv : four-port SecY egress block with its PN store
// ----------------------------------------------------------------------------

module secy_top (
  input  logic          clk,
  input  logic          rst_n,

  // Port 0 packet input
  input  logic          p0_in_valid,
  output logic          p0_in_ready,
  input  logic [511:0]  p0_in_data,
  input  logic          p0_in_sop,
  input  logic          p0_in_eop,
  input  logic [6:0]    p0_in_bytes,

  // Port 0 cipher output
  output logic          p0_out_valid,
  input  logic          p0_out_ready,
  output logic [511:0]  p0_out_data,
  output logic          p0_out_sop,
  output logic          p0_out_eop,
  output logic [6:0]    p0_out_bytes,
  output logic          p0_out_bypass,
  output logic [9:0]    p0_out_sa,
  output logic [63:0]   p0_out_pn,
  output logic [6:0]    p0_out_offset,

  // Port 1 packet input
  input  logic          p1_in_valid,
  output logic          p1_in_ready,
  input  logic [511:0]  p1_in_data,
  input  logic          p1_in_sop,
  input  logic          p1_in_eop,
  input  logic [6:0]    p1_in_bytes,

  // Port 1 cipher output
  output logic          p1_out_valid,
  input  logic          p1_out_ready,
  output logic [511:0]  p1_out_data,
  output logic          p1_out_sop,
  output logic          p1_out_eop,
  output logic [6:0]    p1_out_bytes,
  output logic          p1_out_bypass,
  output logic [9:0]    p1_out_sa,
  output logic [63:0]   p1_out_pn,
  output logic [6:0]    p1_out_offset,

  // Port 2 packet input
  input  logic          p2_in_valid,
  output logic          p2_in_ready,
  input  logic [511:0]  p2_in_data,
  input  logic          p2_in_sop,
  input  logic          p2_in_eop,
  input  logic [6:0]    p2_in_bytes,

  // Port 2 cipher output
  output logic          p2_out_valid,
  input  logic          p2_out_ready,
  output logic [511:0]  p2_out_data,
  output logic          p2_out_sop,
  output logic          p2_out_eop,
  output logic [6:0]    p2_out_bytes,
  output logic          p2_out_bypass,
  output logic [9:0]    p2_out_sa,
  output logic [63:0]   p2_out_pn,
  output logic [6:0]    p2_out_offset,

  // Port 3 packet input
  input  logic          p3_in_valid,
  output logic          p3_in_ready,
  input  logic [511:0]  p3_in_data,
  input  logic          p3_in_sop,
  input  logic          p3_in_eop,
  input  logic [6:0]    p3_in_bytes,

  // Port 3 cipher output
  output logic          p3_out_valid,
  input  logic          p3_out_ready,
  output logic [511:0]  p3_out_data,
  output logic          p3_out_sop,
  output logic          p3_out_eop,
  output logic [6:0]    p3_out_bytes,
  output logic          p3_out_bypass,
  output logic [9:0]    p3_out_sa,
  output logic [63:0]   p3_out_pn,
  output logic [6:0]    p3_out_offset,

  // APB
  input  logic          pclk,
  input  logic          presetn,
  input  logic          psel,
  input  logic          penable,
  input  logic          pwrite,
  input  logic [15:0]   paddr,
  input  logic [31:0]   pwdata,
  output logic [31:0]   prdata,
  output logic          pready,
  output logic          pslverr,
  output logic          irq,

  // TAP
  input  logic          tck,
  input  logic          trst_n,
  input  logic          tms,
  input  logic          tdi,
  output logic          tdo,

  // Scan
  input  logic [63:0]   scan_in,
  output logic [63:0]   scan_out,
  input  logic          scan_en,
  input  logic          test_mode
);

  localparam int PORT_SCAN_CHAINS = 16;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_rst_n;
  logic apb_rst_n;

  // No output of the top is gated by a reset, so the stage outputs stay open
  secy_reset_sync u_core_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (core_rst_n),
    .rst_stage_n ()
  );

  secy_reset_sync u_apb_reset (
    .clk         (pclk),
    .rst_n       (presetn),
    .test_mode   (test_mode),
    .rst_sync_n  (apb_rst_n),
    .rst_stage_n ()
  );

  // --------------------------------------------------------------------------
  // Partitions
  // --------------------------------------------------------------------------

  logic [3:0]                        pn_req_valid;
  logic [3:0]                        pn_req_ready;
  logic [3:0][9:0]                   pn_req_sa;
  logic [3:0]                        pn_rsp_valid;
  logic [3:0][63:0]                  pn_rsp_pn;
  logic [3:0]                        pn_rsp_exhausted;
  logic [3:0]                        cfg_valid;
  logic [3:0]                        cfg_ready;
  logic                              cfg_write;
  logic [9:0]                        cfg_addr;
  logic [31:0]                       cfg_wdata;
  logic [3:0]                        cfg_rvalid;
  logic [3:0][31:0]                  cfg_rdata;
  logic                              bist_hold;
  logic                              bist_start;
  logic [3:0]                        bist_idle;
  logic [3:0]                        bist_done;
  logic [3:0][1:0]                   bist_fail;
  logic [3:0][PORT_SCAN_CHAINS-1:0]  port_scan_out;

  secy_port u_port0 (
    .clk              (clk),
    .rst_n            (rst_n),
    .in_valid         (p0_in_valid),
    .in_ready         (p0_in_ready),
    .in_data          (p0_in_data),
    .in_sop           (p0_in_sop),
    .in_eop           (p0_in_eop),
    .in_bytes         (p0_in_bytes),
    .out_valid        (p0_out_valid),
    .out_ready        (p0_out_ready),
    .out_data         (p0_out_data),
    .out_sop          (p0_out_sop),
    .out_eop          (p0_out_eop),
    .out_bytes        (p0_out_bytes),
    .out_bypass       (p0_out_bypass),
    .out_sa           (p0_out_sa),
    .out_pn           (p0_out_pn),
    .out_offset       (p0_out_offset),
    .pn_req_valid     (pn_req_valid[0]),
    .pn_req_ready     (pn_req_ready[0]),
    .pn_req_sa        (pn_req_sa[0]),
    .pn_rsp_valid     (pn_rsp_valid[0]),
    .pn_rsp_pn        (pn_rsp_pn[0]),
    .pn_rsp_exhausted (pn_rsp_exhausted[0]),
    .cfg_valid        (cfg_valid[0]),
    .cfg_ready        (cfg_ready[0]),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rvalid       (cfg_rvalid[0]),
    .cfg_rdata        (cfg_rdata[0]),
    .bist_hold        (bist_hold),
    .bist_idle        (bist_idle[0]),
    .bist_start       (bist_start),
    .bist_done        (bist_done[0]),
    .bist_fail        (bist_fail[0]),
    .scan_in          (scan_in[15:0]),
    .scan_out         (port_scan_out[0]),
    .scan_en          (scan_en),
    .test_mode        (test_mode)
  );

  secy_port u_port1 (
    .clk              (clk),
    .rst_n            (rst_n),
    .in_valid         (p1_in_valid),
    .in_ready         (p1_in_ready),
    .in_data          (p1_in_data),
    .in_sop           (p1_in_sop),
    .in_eop           (p1_in_eop),
    .in_bytes         (p1_in_bytes),
    .out_valid        (p1_out_valid),
    .out_ready        (p1_out_ready),
    .out_data         (p1_out_data),
    .out_sop          (p1_out_sop),
    .out_eop          (p1_out_eop),
    .out_bytes        (p1_out_bytes),
    .out_bypass       (p1_out_bypass),
    .out_sa           (p1_out_sa),
    .out_pn           (p1_out_pn),
    .out_offset       (p1_out_offset),
    .pn_req_valid     (pn_req_valid[1]),
    .pn_req_ready     (pn_req_ready[1]),
    .pn_req_sa        (pn_req_sa[1]),
    .pn_rsp_valid     (pn_rsp_valid[1]),
    .pn_rsp_pn        (pn_rsp_pn[1]),
    .pn_rsp_exhausted (pn_rsp_exhausted[1]),
    .cfg_valid        (cfg_valid[1]),
    .cfg_ready        (cfg_ready[1]),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rvalid       (cfg_rvalid[1]),
    .cfg_rdata        (cfg_rdata[1]),
    .bist_hold        (bist_hold),
    .bist_idle        (bist_idle[1]),
    .bist_start       (bist_start),
    .bist_done        (bist_done[1]),
    .bist_fail        (bist_fail[1]),
    .scan_in          (scan_in[31:16]),
    .scan_out         (port_scan_out[1]),
    .scan_en          (scan_en),
    .test_mode        (test_mode)
  );

  secy_port u_port2 (
    .clk              (clk),
    .rst_n            (rst_n),
    .in_valid         (p2_in_valid),
    .in_ready         (p2_in_ready),
    .in_data          (p2_in_data),
    .in_sop           (p2_in_sop),
    .in_eop           (p2_in_eop),
    .in_bytes         (p2_in_bytes),
    .out_valid        (p2_out_valid),
    .out_ready        (p2_out_ready),
    .out_data         (p2_out_data),
    .out_sop          (p2_out_sop),
    .out_eop          (p2_out_eop),
    .out_bytes        (p2_out_bytes),
    .out_bypass       (p2_out_bypass),
    .out_sa           (p2_out_sa),
    .out_pn           (p2_out_pn),
    .out_offset       (p2_out_offset),
    .pn_req_valid     (pn_req_valid[2]),
    .pn_req_ready     (pn_req_ready[2]),
    .pn_req_sa        (pn_req_sa[2]),
    .pn_rsp_valid     (pn_rsp_valid[2]),
    .pn_rsp_pn        (pn_rsp_pn[2]),
    .pn_rsp_exhausted (pn_rsp_exhausted[2]),
    .cfg_valid        (cfg_valid[2]),
    .cfg_ready        (cfg_ready[2]),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rvalid       (cfg_rvalid[2]),
    .cfg_rdata        (cfg_rdata[2]),
    .bist_hold        (bist_hold),
    .bist_idle        (bist_idle[2]),
    .bist_start       (bist_start),
    .bist_done        (bist_done[2]),
    .bist_fail        (bist_fail[2]),
    .scan_in          (scan_in[47:32]),
    .scan_out         (port_scan_out[2]),
    .scan_en          (scan_en),
    .test_mode        (test_mode)
  );

  secy_port u_port3 (
    .clk              (clk),
    .rst_n            (rst_n),
    .in_valid         (p3_in_valid),
    .in_ready         (p3_in_ready),
    .in_data          (p3_in_data),
    .in_sop           (p3_in_sop),
    .in_eop           (p3_in_eop),
    .in_bytes         (p3_in_bytes),
    .out_valid        (p3_out_valid),
    .out_ready        (p3_out_ready),
    .out_data         (p3_out_data),
    .out_sop          (p3_out_sop),
    .out_eop          (p3_out_eop),
    .out_bytes        (p3_out_bytes),
    .out_bypass       (p3_out_bypass),
    .out_sa           (p3_out_sa),
    .out_pn           (p3_out_pn),
    .out_offset       (p3_out_offset),
    .pn_req_valid     (pn_req_valid[3]),
    .pn_req_ready     (pn_req_ready[3]),
    .pn_req_sa        (pn_req_sa[3]),
    .pn_rsp_valid     (pn_rsp_valid[3]),
    .pn_rsp_pn        (pn_rsp_pn[3]),
    .pn_rsp_exhausted (pn_rsp_exhausted[3]),
    .cfg_valid        (cfg_valid[3]),
    .cfg_ready        (cfg_ready[3]),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rvalid       (cfg_rvalid[3]),
    .cfg_rdata        (cfg_rdata[3]),
    .bist_hold        (bist_hold),
    .bist_idle        (bist_idle[3]),
    .bist_start       (bist_start),
    .bist_done        (bist_done[3]),
    .bist_fail        (bist_fail[3]),
    .scan_in          (scan_in[63:48]),
    .scan_out         (port_scan_out[3]),
    .scan_en          (scan_en),
    .test_mode        (test_mode)
  );

  // Every chain passes through a partition. Scan insertion joins each
  // partition's short segment to a chain of top flip-flops.
  assign scan_out = port_scan_out;

  // --------------------------------------------------------------------------
  // PN store
  // --------------------------------------------------------------------------

  logic              grant_enable;
  logic              queues_empty;
  logic              register_request_valid;
  logic              register_request_write;
  logic [9:0]        register_request_sa;
  logic [63:0]       register_request_word;
  logic              register_request_grant;
  logic              register_response_valid;
  logic [63:0]       register_response_word;

  logic [7:0]        bank_request_valid;
  logic [7:0][6:0]   bank_request_row;
  logic [7:0][4:0]   bank_request_source;
  logic [7:0]        bank_request_fetch;
  logic [7:0]        bank_request_write;
  logic [7:0]        bank_response_valid;
  logic [7:0][4:0]   bank_response_source;
  logic [7:0]        bank_response_fetch;
  logic [7:0][6:0]   bank_response_row;
  logic [7:0][63:0]  bank_response_word;
  logic [7:0]        bank_response_exhausted;
  logic [7:0]        bank_busy;

  logic              bank_bist_select;
  logic              bank_bist_read;
  logic              bank_bist_write;
  logic [6:0]        bank_bist_address;
  logic              bank_bist_pattern;
  logic [7:0][63:0]  bank_bist_read_data;

  secy_pn_xbar u_xbar (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .grant_enable            (grant_enable),
    .port_request_valid      (pn_req_valid),
    .port_request_ready      (pn_req_ready),
    .port_request_sa         (pn_req_sa),
    .port_response_valid     (pn_rsp_valid),
    .port_response_pn        (pn_rsp_pn),
    .port_response_exhausted (pn_rsp_exhausted),
    .register_request_valid  (register_request_valid),
    .register_request_write  (register_request_write),
    .register_request_sa     (register_request_sa),
    .register_request_grant  (register_request_grant),
    .register_response_valid (register_response_valid),
    .register_response_word  (register_response_word),
    .bank_request_valid      (bank_request_valid),
    .bank_request_row        (bank_request_row),
    .bank_request_source     (bank_request_source),
    .bank_request_fetch      (bank_request_fetch),
    .bank_request_write      (bank_request_write),
    .bank_response_valid     (bank_response_valid),
    .bank_response_source    (bank_response_source),
    .bank_response_word      (bank_response_word),
    .bank_response_exhausted (bank_response_exhausted),
    .queues_empty            (queues_empty)
  );

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    secy_pn_bank u_bank (
      .clk                (clk),
      .rst_n              (core_rst_n),
      .request_valid      (bank_request_valid[bank]),
      .request_row        (bank_request_row[bank]),
      .request_source     (bank_request_source[bank]),
      .request_fetch      (bank_request_fetch[bank]),
      .request_write      (bank_request_write[bank]),
      .write_data         (register_request_word),
      .response_valid     (bank_response_valid[bank]),
      .response_source    (bank_response_source[bank]),
      .response_fetch     (bank_response_fetch[bank]),
      .response_row       (bank_response_row[bank]),
      .response_word      (bank_response_word[bank]),
      .response_exhausted (bank_response_exhausted[bank]),
      .busy               (bank_busy[bank]),
      .bist_select        (bank_bist_select),
      .bist_read          (bank_bist_read),
      .bist_write         (bank_bist_write),
      .bist_address       (bank_bist_address),
      .bist_pattern       (bank_bist_pattern),
      .bist_read_data     (bank_bist_read_data[bank])
    );
  end

  logic              event_access_valid;
  logic              event_access_write;
  logic [7:0]        event_access_offset;
  logic [31:0]       event_access_write_data;
  logic [31:0]       event_read_data;
  logic [7:0]        event_pending;

  secy_pn_event u_event (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .bank_response_valid     (bank_response_valid),
    .bank_response_fetch     (bank_response_fetch),
    .bank_response_row       (bank_response_row),
    .bank_response_word      (bank_response_word),
    .bank_response_exhausted (bank_response_exhausted),
    .access_valid            (event_access_valid),
    .access_write            (event_access_write),
    .access_offset           (event_access_offset),
    .access_write_data       (event_access_write_data),
    .access_read_data        (event_read_data),
    .pending                 (event_pending)
  );

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  logic              core_alive;
  logic              bridge_ready;
  logic              bridge_start;
  logic              bridge_done;
  logic              bridge_error;
  logic [31:0]       bridge_read_data;
  logic              bist_active;
  logic              config_idle;

  secy_apb_regs u_apb (
    .pclk             (pclk),
    .rst_n            (apb_rst_n),
    .psel             (psel),
    .penable          (penable),
    .pwrite           (pwrite),
    .paddr            (paddr),
    .pwdata           (pwdata),
    .prdata           (prdata),
    .pready           (pready),
    .pslverr          (pslverr),
    .irq              (irq),
    .core_pending     (event_pending),
    .core_alive       (core_alive),
    .bridge_ready     (bridge_ready),
    .bridge_start     (bridge_start),
    .bridge_done      (bridge_done),
    .bridge_error     (bridge_error),
    .bridge_read_data (bridge_read_data)
  );

  secy_cfg_bridge u_bridge (
    .pclk                    (pclk),
    .apb_rst_n               (apb_rst_n),
    .start                   (bridge_start),
    .write                   (pwrite),
    .address                 (paddr),
    .write_data              (pwdata),
    .ready                   (bridge_ready),
    .done                    (bridge_done),
    .error                   (bridge_error),
    .read_data               (bridge_read_data),
    .core_alive              (core_alive),
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .bist_active             (bist_active),
    .idle                    (config_idle),
    .event_access_valid      (event_access_valid),
    .event_access_write      (event_access_write),
    .event_access_offset     (event_access_offset),
    .event_access_write_data (event_access_write_data),
    .event_read_data         (event_read_data),
    .pn_request_valid        (register_request_valid),
    .pn_request_write        (register_request_write),
    .pn_request_sa           (register_request_sa),
    .pn_request_word         (register_request_word),
    .pn_request_grant        (register_request_grant),
    .pn_response_valid       (register_response_valid),
    .pn_response_word        (register_response_word),
    .cfg_valid               (cfg_valid),
    .cfg_write               (cfg_write),
    .cfg_addr                (cfg_addr),
    .cfg_wdata               (cfg_wdata),
    .cfg_ready               (cfg_ready),
    .cfg_rvalid              (cfg_rvalid),
    .cfg_rdata               (cfg_rdata)
  );

  // --------------------------------------------------------------------------
  // TAP and memory test
  // --------------------------------------------------------------------------

  logic              mbist_command;
  logic              mbist_done;
  logic              mbist_busy;
  logic [15:0]       mbist_fail;

  secy_tap u_tap (
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .mbist_command (mbist_command),
    .status_done   (mbist_done),
    .status_busy   (mbist_busy),
    .status_fail   (mbist_fail)
  );

  secy_mbist_ctrl u_mbist (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .command        (mbist_command),
    .bist_hold      (bist_hold),
    .bist_active    (bist_active),
    .grant_enable   (grant_enable),
    .port_idle      (bist_idle),
    .queues_empty   (queues_empty),
    .bank_busy      (bank_busy),
    .config_idle    (config_idle),
    .port_start     (bist_start),
    .port_done      (bist_done),
    .port_fail      (bist_fail),
    .bank_select    (bank_bist_select),
    .bank_read      (bank_bist_read),
    .bank_write     (bank_bist_write),
    .bank_address   (bank_bist_address),
    .bank_pattern   (bank_bist_pattern),
    .bank_read_data (bank_bist_read_data),
    .status_done    (mbist_done),
    .status_busy    (mbist_busy),
    .status_fail    (mbist_fail)
  );

endmodule
