// ----------------------------------------------------------------------------
// secy_port.sv : one port's classifier and SecTAG pipeline
// ----------------------------------------------------------------------------

module secy_port #(
  parameter  int RULES       = 12,
  localparam int SCAN_CHAINS = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // packet input (west)
  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic [511:0]           in_data,
  input  logic                   in_sop,
  input  logic                   in_eop,
  input  logic [6:0]             in_bytes,

  // cipher output (east)
  output logic                   out_valid,
  input  logic                   out_ready,
  output logic [511:0]           out_data,
  output logic                   out_sop,
  output logic                   out_eop,
  output logic [6:0]             out_bytes,
  output logic                   out_bypass,
  output logic [9:0]             out_sa,
  output logic [63:0]            out_pn,
  output logic [6:0]             out_offset,

  // PN store (north)
  output logic                   pn_req_valid,
  input  logic                   pn_req_ready,
  output logic [9:0]             pn_req_sa,
  input  logic                   pn_rsp_valid,
  input  logic [63:0]            pn_rsp_pn,
  input  logic                   pn_rsp_exhausted,

  // configuration (north)
  input  logic                   cfg_valid,
  output logic                   cfg_ready,
  input  logic                   cfg_write,
  input  logic [9:0]             cfg_addr,
  input  logic [31:0]            cfg_wdata,
  output logic                   cfg_rvalid,
  output logic [31:0]            cfg_rdata,

  // MBIST (north)
  input  logic                   bist_hold,
  output logic                   bist_idle,
  input  logic                   bist_start,
  output logic                   bist_done,
  output logic [1:0]             bist_fail,

  // scan (north)
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,
  input  logic                   scan_en,
  input  logic                   test_mode
);

  localparam int SLOT_BITS     = 4;
  localparam int FIFO_DEPTH    = 14;
  localparam int LOOKUP_CYCLES = 11;
  localparam int LATENCY_LIMIT = 18;
  localparam int READ_COPIES   = 10;

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------

  logic rst_sync_n;
  logic rst_stage_n;

  secy_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (rst_sync_n),
    .rst_stage_n (rst_stage_n)
  );

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------

  logic                 room_idle;
  logic                 room_take;
  logic                 admit_idle;
  logic                 admit_after_end;
  logic                 admit_after_single;
  logic                 table_request;
  logic                 take;
  logic                 take_sop;
  logic                 beat_valid;
  logic [511:0]         beat_data;
  logic                 beat_sop;
  logic                 beat_eop;
  logic [6:0]           beat_bytes;
  logic [SLOT_BITS-1:0] beat_slot;
  logic [SLOT_BITS:0]   alloc_pointer;
  logic                 header_valid;
  logic [47:0]          header_da;
  logic                 header_tagged;
  logic [11:0]          header_vid;
  logic [2:0]           header_pcp;
  logic [15:0]          header_type_tagged;
  logic [15:0]          header_type_plain;
  logic [5:0]           secure_length_at12;
  logic [5:0]           secure_length_at16;

  secy_port_in #(
    .SLOT_BITS (SLOT_BITS)
  ) u_port_in (
    .clk                (clk),
    .rst_sync_n         (rst_sync_n),
    .rst_stage_n        (rst_stage_n),
    .in_valid           (in_valid),
    .in_ready           (in_ready),
    .in_data            (in_data),
    .in_sop             (in_sop),
    .in_eop             (in_eop),
    .in_bytes           (in_bytes),
    .room_idle          (room_idle),
    .room_take          (room_take),
    .admit_idle         (admit_idle),
    .admit_after_end    (admit_after_end),
    .admit_after_single (admit_after_single),
    .frame_hold         (bist_hold | table_request),
    .take               (take),
    .take_sop           (take_sop),
    .beat_valid         (beat_valid),
    .beat_data          (beat_data),
    .beat_sop           (beat_sop),
    .beat_eop           (beat_eop),
    .beat_bytes         (beat_bytes),
    .beat_slot          (beat_slot),
    .alloc_pointer      (alloc_pointer),
    .header_valid       (header_valid),
    .header_da          (header_da),
    .header_tagged      (header_tagged),
    .header_vid         (header_vid),
    .header_pcp         (header_pcp),
    .header_type_tagged (header_type_tagged),
    .header_type_plain  (header_type_plain),
    .secure_length_at12 (secure_length_at12),
    .secure_length_at16 (secure_length_at16)
  );

  // ---------------------------------------------------------------------------
  // Classifier
  // ---------------------------------------------------------------------------

  logic                 rule_write;
  logic [4:0]           rule_index;
  logic [2:0]           rule_field;
  logic [31:0]          rule_write_data;
  logic [4:0]           read_index;
  logic [2:0]           read_field;
  logic [31:0]          rule_read_data;
  logic                 match_valid;
  logic [SLOT_BITS-1:0] match_slot;
  logic                 match_tagged;
  logic [5:0]           match_length_at12;
  logic [5:0]           match_length_at16;
  logic                 select_bypass;
  logic [6:0]           select_channel;

  secy_rule_match #(
    .RULES     (RULES),
    .SLOT_BITS (SLOT_BITS)
  ) u_rule_match (
    .clk                (clk),
    .rst_sync_n         (rst_sync_n),
    .scan_en            (scan_en),
    .header_valid       (header_valid),
    .header_da          (header_da),
    .header_tagged      (header_tagged),
    .header_vid         (header_vid),
    .header_pcp         (header_pcp),
    .header_type_tagged (header_type_tagged),
    .header_type_plain  (header_type_plain),
    .header_slot        (beat_slot),
    .header_length_at12 (secure_length_at12),
    .header_length_at16 (secure_length_at16),
    .rule_write         (rule_write),
    .rule_index         (rule_index),
    .rule_field         (rule_field),
    .rule_write_data    (rule_write_data),
    .read_index         (read_index),
    .read_field         (read_field),
    .read_data          (rule_read_data),
    .match_valid        (match_valid),
    .match_slot         (match_slot),
    .match_tagged       (match_tagged),
    .match_length_at12  (match_length_at12),
    .match_length_at16  (match_length_at16),
    .select_bypass      (select_bypass),
    .select_channel     (select_channel)
  );

  // ---------------------------------------------------------------------------
  // SC tables
  // ---------------------------------------------------------------------------

  logic                 table_select;
  logic                 table_write;
  logic [6:0]           table_index;
  logic [63:0]          table_write_data;
  logic                 table_grant;
  logic                 table_done;
  logic [63:0]          table_read_data;
  logic                 sci_chip_enable;
  logic                 sci_write_enable;
  logic                 sa_chip_enable;
  logic                 sa_write_enable;
  logic [6:0]           sram_address;
  logic [63:0]          sram_write_data;
  logic                 mux_sci_chip_enable;
  logic                 mux_sci_write_enable;
  logic                 mux_sa_chip_enable;
  logic                 mux_sa_write_enable;
  logic [6:0]           mux_address;
  logic [63:0]          mux_write_data;
  logic [63:0]          sci_word;
  logic [63:0]          sa_word;
  logic                 result_valid;
  logic                 result_bypass;
  logic [SLOT_BITS-1:0] result_slot;
  logic                 result_tagged;
  logic [5:0]           result_length_at12;
  logic [5:0]           result_length_at16;
  logic                 lookup_busy;

  secy_sc_lookup #(
    .SLOT_BITS (SLOT_BITS)
  ) u_sc_lookup (
    .clk                  (clk),
    .rst_sync_n           (rst_sync_n),
    .match_valid          (match_valid),
    .match_slot           (match_slot),
    .match_tagged         (match_tagged),
    .match_length_at12    (match_length_at12),
    .match_length_at16    (match_length_at16),
    .select_bypass        (select_bypass),
    .select_channel       (select_channel),
    .table_request        (table_request),
    .table_select         (table_select),
    .table_write          (table_write),
    .table_index          (table_index),
    .table_write_data     (table_write_data),
    .table_grant          (table_grant),
    .table_done           (table_done),
    .table_read_data      (table_read_data),
    .sci_chip_enable      (sci_chip_enable),
    .sci_write_enable     (sci_write_enable),
    .sa_chip_enable       (sa_chip_enable),
    .sa_write_enable      (sa_write_enable),
    .sram_address         (sram_address),
    .sram_write_data      (sram_write_data),
    .mux_sci_chip_enable  (mux_sci_chip_enable),
    .mux_sci_write_enable (mux_sci_write_enable),
    .mux_sa_chip_enable   (mux_sa_chip_enable),
    .mux_sa_write_enable  (mux_sa_write_enable),
    .mux_address          (mux_address),
    .mux_write_data       (mux_write_data),
    .sci_word             (sci_word),
    .sa_word              (sa_word),
    .result_valid         (result_valid),
    .result_bypass        (result_bypass),
    .result_slot          (result_slot),
    .result_tagged        (result_tagged),
    .result_length_at12   (result_length_at12),
    .result_length_at16   (result_length_at16),
    .busy                 (lookup_busy)
  );

  secy_port_bist u_port_bist (
    .clk                  (clk),
    .rst_sync_n           (rst_sync_n),
    .bist_start           (bist_start),
    .bist_done            (bist_done),
    .bist_fail            (bist_fail),
    .sci_chip_enable      (sci_chip_enable),
    .sci_write_enable     (sci_write_enable),
    .sa_chip_enable       (sa_chip_enable),
    .sa_write_enable      (sa_write_enable),
    .sram_address         (sram_address),
    .sram_write_data      (sram_write_data),
    .mux_sci_chip_enable  (mux_sci_chip_enable),
    .mux_sci_write_enable (mux_sci_write_enable),
    .mux_sa_chip_enable   (mux_sa_chip_enable),
    .mux_sa_write_enable  (mux_sa_write_enable),
    .mux_address          (mux_address),
    .mux_write_data       (mux_write_data),
    .sci_word             (sci_word),
    .sa_word              (sa_word)
  );

  // ---------------------------------------------------------------------------
  // PN requests and descriptors
  // ---------------------------------------------------------------------------

  logic [SLOT_BITS-1:0] head_slot;
  logic [(1 << SLOT_BITS)-1:0] head_select_lookup;
  logic [(1 << SLOT_BITS)-1:0] head_select_response;
  logic [SLOT_BITS:0]   release_pointer;
  logic                 head_ready;
  logic                 head_bypass;
  logic                 head_exhausted;
  logic [9:0]           head_sa;
  logic [63:0]          head_pn;
  logic [6:0]           head_offset;
  logic [6:0]           head_tci;
  logic [5:0]           head_length;
  logic                 head_insert16;
  logic                 head_sci_enable;
  logic [63:0]          head_sci;
  logic                 exhausted_event;
  logic                 pn_busy;

  secy_pn_client #(
    .SLOT_BITS (SLOT_BITS)
  ) u_pn_client (
    .clk                (clk),
    .rst_sync_n         (rst_sync_n),
    .scan_en            (scan_en),
    .allocate           (header_valid),
    .allocate_slot      (beat_slot),
    .result_valid       (result_valid),
    .result_bypass      (result_bypass),
    .result_slot        (result_slot),
    .result_tagged      (result_tagged),
    .result_length_at12 (result_length_at12),
    .result_length_at16 (result_length_at16),
    .sci_word           (sci_word),
    .sa_fields          (sa_word[54:0]),
    .pn_req_valid       (pn_req_valid),
    .pn_req_ready       (pn_req_ready),
    .pn_req_sa          (pn_req_sa),
    .pn_rsp_valid       (pn_rsp_valid),
    .pn_rsp_pn          (pn_rsp_pn),
    .pn_rsp_exhausted   (pn_rsp_exhausted),
    .head_slot            (head_slot),
    .head_select_lookup   (head_select_lookup),
    .head_select_response (head_select_response),
    .head_ready         (head_ready),
    .head_bypass        (head_bypass),
    .head_exhausted     (head_exhausted),
    .head_sa            (head_sa),
    .head_pn            (head_pn),
    .head_offset        (head_offset),
    .head_tci           (head_tci),
    .head_length        (head_length),
    .head_insert16      (head_insert16),
    .head_sci_enable    (head_sci_enable),
    .head_sci           (head_sci),
    .exhausted_event    (exhausted_event),
    .busy               (pn_busy)
  );

  // ---------------------------------------------------------------------------
  // Beat buffer and admission
  // ---------------------------------------------------------------------------

  logic [READ_COPIES-1:0] read_when_ready;
  logic [READ_COPIES-1:0] read_when_stalled;
  logic [READ_COPIES-1:0] hold_when_ready;
  logic [READ_COPIES-1:0] hold_when_stalled;
  logic         fifo_head_valid;
  logic [511:0] fifo_head_data;
  logic         fifo_head_sop;
  logic         fifo_head_eop;
  logic [6:0]   fifo_head_bytes;
  logic         out_ready_copy;
  logic         out_valid_copy;

  secy_beat_fifo #(
    .DEPTH         (FIFO_DEPTH),
    .SLOT_BITS     (SLOT_BITS),
    .LOOKUP_CYCLES (LOOKUP_CYCLES),
    .LATENCY_LIMIT (LATENCY_LIMIT),
    .READ_COPIES   (READ_COPIES)
  ) u_beat_fifo (
    .clk                (clk),
    .rst_sync_n         (rst_sync_n),
    .scan_en            (scan_en),
    .beat_valid         (beat_valid),
    .beat_data          (beat_data),
    .beat_sop           (beat_sop),
    .beat_eop           (beat_eop),
    .beat_bytes         (beat_bytes),
    .beat_slot          (beat_slot),
    .out_ready          (out_ready),
    .read_when_ready    (read_when_ready),
    .read_when_stalled  (read_when_stalled),
    .hold_when_ready    (hold_when_ready),
    .hold_when_stalled  (hold_when_stalled),
    .head_valid         (fifo_head_valid),
    .head_data          (fifo_head_data),
    .head_sop           (fifo_head_sop),
    .head_eop           (fifo_head_eop),
    .head_bytes         (fifo_head_bytes),
    .take               (take),
    .take_sop           (take_sop),
    .alloc_pointer      (alloc_pointer),
    .release_pointer    (release_pointer),
    .result_valid       (result_valid),
    .result_bypass      (result_bypass),
    .result_sci_enable  (sa_word[45]),
    .result_slot        (result_slot),
    .out_ready_copy     (out_ready_copy),
    .out_valid_copy     (out_valid_copy),
    .room_idle          (room_idle),
    .room_take          (room_take),
    .admit_idle         (admit_idle),
    .admit_after_end    (admit_after_end),
    .admit_after_single (admit_after_single)
  );

  // ---------------------------------------------------------------------------
  // SecTAG builder and output register
  // ---------------------------------------------------------------------------

  logic         emit;
  logic [511:0] emit_data;
  logic         emit_sop;
  logic         emit_eop;
  logic [6:0]   emit_bytes;
  logic         emit_first;
  logic         sent_protected;
  logic         sent_bypass;

  secy_tag_builder #(
    .SLOT_BITS   (SLOT_BITS),
    .READ_COPIES (READ_COPIES)
  ) u_tag_builder (
    .clk               (clk),
    .rst_sync_n        (rst_sync_n),
    .out_ready         (out_ready),
    .head_valid        (fifo_head_valid),
    .head_data         (fifo_head_data),
    .head_sop          (fifo_head_sop),
    .head_eop          (fifo_head_eop),
    .head_bytes        (fifo_head_bytes),
    .read_when_ready   (read_when_ready),
    .read_when_stalled (read_when_stalled),
    .hold_when_ready   (hold_when_ready),
    .hold_when_stalled (hold_when_stalled),
    .head_slot            (head_slot),
    .release_pointer      (release_pointer),
    .head_select_lookup   (head_select_lookup),
    .head_select_response (head_select_response),
    .head_ready        (head_ready),
    .head_bypass       (head_bypass),
    .head_exhausted    (head_exhausted),
    .head_pn_low       (head_pn[31:0]),
    .head_tci          (head_tci),
    .head_length       (head_length),
    .head_insert16     (head_insert16),
    .head_sci_enable   (head_sci_enable),
    .head_sci          (head_sci),
    .emit              (emit),
    .emit_data         (emit_data),
    .emit_sop          (emit_sop),
    .emit_eop          (emit_eop),
    .emit_bytes        (emit_bytes),
    .emit_first        (emit_first)
  );

  secy_out_stage u_out_stage (
    .clk            (clk),
    .rst_sync_n     (rst_sync_n),
    .emit           (emit),
    .emit_data      (emit_data),
    .emit_sop       (emit_sop),
    .emit_eop       (emit_eop),
    .emit_bytes     (emit_bytes),
    .emit_first     (emit_first),
    .head_bypass    (head_bypass),
    .head_sa        (head_sa),
    .head_pn        (head_pn),
    .head_offset    (head_offset),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_data       (out_data),
    .out_sop        (out_sop),
    .out_eop        (out_eop),
    .out_bytes      (out_bytes),
    .out_bypass     (out_bypass),
    .out_sa         (out_sa),
    .out_pn         (out_pn),
    .out_offset     (out_offset),
    .out_ready_copy (out_ready_copy),
    .out_valid_copy (out_valid_copy),
    .sent_protected (sent_protected),
    .sent_bypass    (sent_bypass)
  );

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------

  secy_port_cfg #(
    .RULES (RULES)
  ) u_port_cfg (
    .clk              (clk),
    .rst_sync_n       (rst_sync_n),
    .cfg_valid        (cfg_valid),
    .cfg_ready        (cfg_ready),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rvalid       (cfg_rvalid),
    .cfg_rdata        (cfg_rdata),
    .rule_write       (rule_write),
    .rule_index       (rule_index),
    .rule_field       (rule_field),
    .rule_write_data  (rule_write_data),
    .read_index       (read_index),
    .read_field       (read_field),
    .rule_read_data   (rule_read_data),
    .table_request    (table_request),
    .table_select     (table_select),
    .table_write      (table_write),
    .table_index      (table_index),
    .table_write_data (table_write_data),
    .table_grant      (table_grant),
    .table_done       (table_done),
    .table_read_data  (table_read_data),
    .sent_protected   (sent_protected),
    .sent_bypass      (sent_bypass),
    .exhausted_event  (exhausted_event)
  );

  // ---------------------------------------------------------------------------
  // MBIST idle
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      bist_idle <= 1'b0;
    end else begin
      bist_idle <= ~(header_valid | match_valid | lookup_busy | pn_busy | table_request);
    end
  end

endmodule
