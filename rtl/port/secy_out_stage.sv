// ----------------------------------------------------------------------------
// secy_out_stage.sv : east-edge output register
// ----------------------------------------------------------------------------

module secy_out_stage (
  input  logic         clk,
  input  logic         rst_sync_n,

  // next beat from the SecTAG builder
  input  logic         emit,
  input  logic [511:0] emit_data,
  input  logic         emit_sop,
  input  logic         emit_eop,
  input  logic [6:0]   emit_bytes,
  input  logic         emit_first,
  input  logic         head_bypass,
  input  logic [9:0]   head_sa,
  input  logic [63:0]  head_pn,
  input  logic [6:0]   head_offset,

  // cipher output
  output logic         out_valid,
  input  logic         out_ready,
  output logic [511:0] out_data,
  output logic         out_sop,
  output logic         out_eop,
  output logic [6:0]   out_bytes,
  output logic         out_bypass,
  output logic [9:0]   out_sa,
  output logic [63:0]  out_pn,
  output logic [6:0]   out_offset,

  // registered copies for all other stall logic
  output logic         out_ready_copy,
  output logic         out_valid_copy,
  output logic         sent_protected,
  output logic         sent_bypass
);

  localparam int DATA_LANES       = 64;
  localparam int DESCRIPTOR_BITS  = 1 + 10 + 7 + 64;
  localparam int DESCRIPTOR_LANES = (DESCRIPTOR_BITS + 7) / 8;
  localparam int SIDEBAND_GROUP   = DATA_LANES;
  localparam int DESCRIPTOR_GROUP = DATA_LANES + 1;
  localparam int GROUPS           = DATA_LANES + 1 + DESCRIPTOR_LANES;

  logic advance;

  assign advance = out_ready | ~out_valid;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= emit;
    end
  end

  // ---------------------------------------------------------------------------
  // Load groups
  // ---------------------------------------------------------------------------

  // out_ready arrives with about a third of the cycle left. Each byte lane
  // and descriptor byte keeps its own copy of the empty flag (the inverse of
  // out_valid), so out_ready meets the registered state in the last gate of
  // every load enable and drives a shallow tree of about a hundred gates.
  logic [GROUPS-1:0]            empty_copy;
  logic [GROUPS-1:0]            copy_load;
  (* keep *) logic [GROUPS-1:0] group_load;
  (* keep *) logic [GROUPS-1:0] group_hold;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    if (g < DESCRIPTOR_GROUP) begin : g_every
      assign group_load[g] = out_ready | empty_copy[g];
    end else begin : g_first
      assign group_load[g] = (out_ready | empty_copy[g]) & emit_first;
    end
  end

  // Both polarities are kept nets, so each register bit is one AND-OR gate
  // and out_ready does not reach the hold term of every bit
  assign group_hold = ~group_load;

  // The reset enters behind the enable
  assign copy_load = {GROUPS{out_ready}} | empty_copy | {GROUPS{~rst_sync_n}};

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (copy_load[g]) begin
        empty_copy[g] <= ~emit | ~rst_sync_n;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Data and sideband
  // ---------------------------------------------------------------------------

  for (genvar lane = 0; lane < DATA_LANES; lane++) begin : g_data
    always_ff @(posedge clk) begin
      out_data[8*lane +: 8] <= ({8{group_load[lane]}} & emit_data[8*lane +: 8]) |
                               ({8{group_hold[lane]}} & out_data[8*lane +: 8]);
    end
  end

  // out_sop and out_eop are cleared by the reset and load only with a beat,
  // so that they are known while out_valid is low: a cipher may sample them
  // then. The idle register would otherwise load the unwritten FIFO head.
  always_ff @(posedge clk) begin
    out_sop   <= rst_sync_n & ((group_load[SIDEBAND_GROUP] & emit & emit_sop) | (group_hold[SIDEBAND_GROUP] & out_sop));
    out_eop   <= rst_sync_n & ((group_load[SIDEBAND_GROUP] & emit & emit_eop) | (group_hold[SIDEBAND_GROUP] & out_eop));
    out_bytes <= ({7{group_load[SIDEBAND_GROUP]}} & emit_bytes) | ({7{group_hold[SIDEBAND_GROUP]}} & out_bytes);
  end

  // ---------------------------------------------------------------------------
  // Descriptor
  // ---------------------------------------------------------------------------

  logic [DESCRIPTOR_BITS-1:0] descriptor;
  logic [DESCRIPTOR_BITS-1:0] descriptor_next;

  // Bypass frames leave with a zero descriptor
  assign descriptor_next = head_bypass ? {1'b1, 81'd0} : {1'b0, head_sa, head_offset, head_pn};

  for (genvar i = 0; i < DESCRIPTOR_BITS; i++) begin : g_descriptor
    always_ff @(posedge clk) begin
      descriptor[i] <= (group_load[DESCRIPTOR_GROUP + i / 8] & descriptor_next[i]) |
                       (group_hold[DESCRIPTOR_GROUP + i / 8] & descriptor[i]);
    end
  end

  assign {out_bypass, out_sa, out_offset, out_pn} = descriptor;

  // ---------------------------------------------------------------------------
  // Registered copies
  // ---------------------------------------------------------------------------

  logic first_copy;
  logic bypass_copy;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      out_ready_copy <= 1'b0;
      out_valid_copy <= 1'b0;
      first_copy     <= 1'b0;
    end else begin
      out_ready_copy <= out_ready;
      out_valid_copy <= out_valid;
      first_copy     <= out_valid & out_sop;
    end
  end

  always_ff @(posedge clk) begin
    bypass_copy <= out_bypass;
  end

  assign sent_protected = out_ready_copy & first_copy & ~bypass_copy;
  assign sent_bypass    = out_ready_copy & first_copy & bypass_copy;

endmodule
