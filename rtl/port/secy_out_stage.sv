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
  // and descriptor byte keeps two copies of the empty flag (the inverse of
  // out_valid): one for its load enable and one for its hold enable. Each
  // enable is then one gate from out_ready and registered state, and neither
  // is derived from the other. In run port-route-11 the hold enable was one
  // AND of out_ready and the flag, and the load enable its inverse, so that
  // out_ready passed three gates to the flip-flops and missed setup by
  // 37 ps at the slow corner. Each register bit is one AND-OR gate in
  // secy_load_register, which synthesis keeps apart.
  logic [GROUPS-1:0]            empty_copy;
  logic [GROUPS-1:0]            empty_hold_copy;
  (* keep *) logic [GROUPS-1:0] group_load;
  (* keep *) logic [GROUPS-1:0] group_hold;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    if (g <= SIDEBAND_GROUP) begin : g_every
      assign group_load[g] = out_ready | empty_copy[g];
      assign group_hold[g] = ~(out_ready | empty_hold_copy[g]);
    end else begin : g_first
      assign group_load[g] = (out_ready | empty_copy[g]) & emit_first;
      assign group_hold[g] = ~((out_ready | empty_hold_copy[g]) & emit_first);
    end
  end

  // Both flag copies follow out_valid: set by the reset, loaded with the
  // next beat's absence when the register advances, held otherwise
  always_ff @(posedge clk) begin
    empty_copy      <= {GROUPS{~rst_sync_n}} | ({GROUPS{~emit}} & ({GROUPS{out_ready}} | empty_copy));
    empty_hold_copy <= {GROUPS{~rst_sync_n}} | ({GROUPS{~emit}} & ({GROUPS{out_ready}} | empty_hold_copy));
  end

  // ---------------------------------------------------------------------------
  // Data and sideband
  // ---------------------------------------------------------------------------

  for (genvar lane = 0; lane < DATA_LANES; lane++) begin : g_data
    secy_load_register #(
      .WIDTH (8)
    ) u_lane (
      .clk   (clk),
      .load  (group_load[lane]),
      .hold  (group_hold[lane]),
      .next  (emit_data[8*lane +: 8]),
      .value (out_data[8*lane +: 8])
    );
  end

  // out_sop and out_eop are cleared by the reset and load only with a beat,
  // so that they are known while out_valid is low: a cipher may sample them
  // then. The idle register would otherwise load the unwritten FIFO head.
  // The reset enters the enables of sop and eop, which clears them.
  (* keep *) logic frame_load;
  (* keep *) logic frame_hold;
  logic [1:0]      frame_next;

  assign frame_load = out_ready | empty_copy[SIDEBAND_GROUP] | ~rst_sync_n;
  assign frame_hold = ~(out_ready | empty_hold_copy[SIDEBAND_GROUP] | ~rst_sync_n);
  assign frame_next = {rst_sync_n & emit & emit_sop, rst_sync_n & emit & emit_eop};

  secy_load_register #(
    .WIDTH (2)
  ) u_frame (
    .clk   (clk),
    .load  (frame_load),
    .hold  (frame_hold),
    .next  (frame_next),
    .value ({out_sop, out_eop})
  );

  secy_load_register #(
    .WIDTH (7)
  ) u_bytes (
    .clk   (clk),
    .load  (group_load[SIDEBAND_GROUP]),
    .hold  (group_hold[SIDEBAND_GROUP]),
    .next  (emit_bytes),
    .value (out_bytes)
  );

  // ---------------------------------------------------------------------------
  // Descriptor
  // ---------------------------------------------------------------------------

  logic [DESCRIPTOR_BITS-1:0] descriptor;
  logic [DESCRIPTOR_BITS-1:0] descriptor_next;

  // Bypass frames leave with a zero descriptor
  assign descriptor_next = head_bypass ? {1'b1, 81'd0} : {1'b0, head_sa, head_offset, head_pn};

  for (genvar b = 0; b < DESCRIPTOR_LANES; b++) begin : g_descriptor
    localparam int LOW   = 8 * b;
    localparam int WIDTH = (LOW + 8 <= DESCRIPTOR_BITS) ? 8 : DESCRIPTOR_BITS - LOW;

    secy_load_register #(
      .WIDTH (WIDTH)
    ) u_byte (
      .clk   (clk),
      .load  (group_load[DESCRIPTOR_GROUP + b]),
      .hold  (group_hold[DESCRIPTOR_GROUP + b]),
      .next  (descriptor_next[LOW +: WIDTH]),
      .value (descriptor[LOW +: WIDTH])
    );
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
