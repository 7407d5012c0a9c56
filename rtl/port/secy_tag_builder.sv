// ----------------------------------------------------------------------------
// secy_tag_builder.sv : SecTAG insertion and byte-shift network
// ----------------------------------------------------------------------------

module secy_tag_builder #(
  parameter int SLOT_BITS   = 4,
  parameter int READ_COPIES = 10
) (
  input  logic                 clk,
  input  logic                 rst_sync_n,

  // cipher-side ready, late in the cycle
  input  logic                 out_ready,

  // beat buffer head
  input  logic                 head_valid,
  input  logic [511:0]         head_data,
  input  logic                 head_sop,
  input  logic                 head_eop,
  input  logic [6:0]           head_bytes,
  output logic [READ_COPIES-1:0] read_when_ready,
  output logic [READ_COPIES-1:0] read_when_stalled,
  output logic [READ_COPIES-1:0] hold_when_ready,
  output logic [READ_COPIES-1:0] hold_when_stalled,

  // descriptor at the head slot
  output logic [SLOT_BITS-1:0] head_slot,
  output logic [SLOT_BITS:0]   release_pointer,
  output logic [(1 << SLOT_BITS)-1:0] head_select_lookup,
  output logic [(1 << SLOT_BITS)-1:0] head_select_response,
  input  logic                 head_ready,
  input  logic                 head_bypass,
  input  logic                 head_exhausted,
  input  logic [31:0]          head_pn_low,
  input  logic [6:0]           head_tci,
  input  logic [5:0]           head_length,
  input  logic                 head_insert16,
  input  logic                 head_sci_enable,
  input  logic [63:0]          head_sci,

  // next output beat
  output logic                 emit,
  output logic [511:0]         emit_data,
  output logic                 emit_sop,
  output logic                 emit_eop,
  output logic [6:0]           emit_bytes,
  output logic                 emit_first
);

  // ---------------------------------------------------------------------------
  // Carry register and frame state
  // ---------------------------------------------------------------------------

  logic [127:0] carry;
  logic         extra_pending;
  logic [4:0]   extra_bytes;
  logic [1:0]   frame_shift;
  logic         dropping;

  logic         first;
  logic         consume;
  logic         drop_beat;
  logic [1:0]   head_shift;
  logic [1:0]   beat_shift;
  logic [6:0]   beat_sum;
  logic         overflow;

  assign head_slot = release_pointer[SLOT_BITS-1:0];

  assign first      = ~extra_pending & head_sop;
  assign consume    = ~extra_pending & head_valid & (~head_sop | head_ready);
  assign head_shift = head_bypass ? 2'b00 : (head_sci_enable ? 2'b10 : 2'b01);
  assign beat_shift = first ? head_shift : frame_shift;
  assign drop_beat  = head_sop ? (~head_bypass & head_exhausted) : dropping;

  assign beat_sum = head_bytes + {2'b00, beat_shift, 3'b000};
  assign overflow = head_eop & beat_sum[6] & (|beat_sum[5:0]);

  // ---------------------------------------------------------------------------
  // Load groups
  // ---------------------------------------------------------------------------

  // Each group keeps its own copy of the output register's empty flag, so
  // out_ready enters only the last gate of each load enable and the other
  // terms, all from registered state, arrive well before it. Groups with a
  // reset take it inside the enable.
  localparam int CARRY_LANES = 16;
  localparam int SHIFT_GROUP = CARRY_LANES;
  localparam int FRAME_GROUP = CARRY_LANES + 1;
  localparam int READ_GROUP  = CARRY_LANES + 2;
  localparam int HOLD_GROUP  = READ_GROUP + READ_COPIES;
  localparam int GROUPS      = HOLD_GROUP + READ_COPIES;

  logic [GROUPS-1:0]                 output_empty;
  logic [CARRY_LANES-1:0]            hold_empty;
  logic [GROUPS-1:0]                 empty_load;
  (* keep *) logic [FRAME_GROUP:0]   group_load;
  (* keep *) logic [CARRY_LANES-1:0] group_hold;

  assign empty_load = {GROUPS{out_ready}} | output_empty | {GROUPS{~rst_sync_n}};

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (empty_load[g]) begin
        output_empty[g] <= ~emit | ~rst_sync_n;
      end
    end
  end

  // The carry lanes' hold enables have empty flag copies of their own, so
  // that each enable is one gate from out_ready and registered state and
  // neither is the inverse of the other (out_ready passed three gates to
  // the output register when the hold enable was derived, run
  // port-route-11)
  always_ff @(posedge clk) begin
    hold_empty <= {CARRY_LANES{~rst_sync_n}} |
                  ({CARRY_LANES{~emit}} & ({CARRY_LANES{out_ready}} | hold_empty));
  end

  for (genvar g = 0; g <= SHIFT_GROUP; g++) begin : g_consume_load
    assign group_load[g] = (out_ready | output_empty[g]) & consume;
  end

  for (genvar g = 0; g < CARRY_LANES; g++) begin : g_carry_hold
    assign group_hold[g] = ~((out_ready | hold_empty[g]) & consume);
  end

  assign group_load[FRAME_GROUP] = empty_load[FRAME_GROUP];

  // Beat buffer read enables and their inverses, less out_ready, which the
  // buffer adds in one gate each. Every such gate gets terms of its own, and
  // the inverses have their own empty flag copies, so synthesis can neither
  // share an AND with out_ready among the gates nor derive one from another.
  for (genvar k = 0; k < READ_COPIES; k++) begin : g_read_load
    assign read_when_ready[k]   = consume | ~rst_sync_n;
    assign read_when_stalled[k] = ~rst_sync_n | (consume & output_empty[READ_GROUP + k]);
    assign hold_when_ready[k]   = consume | ~rst_sync_n;
    assign hold_when_stalled[k] = ~rst_sync_n | (consume & output_empty[HOLD_GROUP + k]);
  end

  // Frame state loads through its group's enable, which takes the reset in.
  // It was clock gated before, and the gate's clock, ahead of the registers'
  // by the gate and its subtree, left out_ready 16 ps short at its enable.
  // The head slot is also kept one-hot, in one copy for the descriptor
  // multiplexer and one for the PN multiplexer, so that no decoder stands
  // between the pointer and the SecTAG bytes. Both copies step with the
  // pointer's low bits.
  localparam int SLOTS = 1 << SLOT_BITS;

  always_ff @(posedge clk) begin
    if (group_load[FRAME_GROUP]) begin
      if (!rst_sync_n) begin
        extra_pending <= 1'b0;
        dropping      <= 1'b0;
      end else if (extra_pending) begin
        extra_pending <= 1'b0;
      end else if (consume) begin
        extra_pending <= overflow & ~drop_beat;
        dropping      <= drop_beat & ~head_eop;
      end
    end
  end

  // Release pointer and head slot copies
  // Each steps from its own value alone, and out_ready reaches it through
  // its load and hold selects only, each select with an empty flag copy of
  // its own. Synthesis had folded out_ready into the pointer's increment,
  // six gates from the pin (-14.3 ps at global route, run port-route-13),
  // and into the slot copies' rotate enable, six gates as well (-7.9 ps at
  // sign-off, run port-route-14).
  localparam int STEP_POINTER  = 0;
  localparam int STEP_LOOKUP   = 1;
  localparam int STEP_RESPONSE = 2;
  localparam int STEPS         = 3;

  logic [STEPS-1:0]               step_load_empty;
  logic [STEPS-1:0]               step_hold_empty;
  (* keep *) logic [STEPS-1:0]    step_load;
  (* keep *) logic [STEPS-1:0]    step_hold;
  logic [SLOT_BITS:0]             pointer_next;
  logic [SLOTS-1:0]               lookup_next;
  logic [SLOTS-1:0]               response_next;

  always_ff @(posedge clk) begin
    step_load_empty <= {STEPS{~rst_sync_n}} |
                       ({STEPS{~emit}} & ({STEPS{out_ready}} | step_load_empty));
    step_hold_empty <= {STEPS{~rst_sync_n}} |
                       ({STEPS{~emit}} & ({STEPS{out_ready}} | step_hold_empty));
  end

  for (genvar k = 0; k < STEPS; k++) begin : g_step
    assign step_load[k] = ((out_ready | step_load_empty[k]) & consume & head_sop) | ~rst_sync_n;
    assign step_hold[k] = ~(((out_ready | step_hold_empty[k]) & consume & head_sop) | ~rst_sync_n);
  end

  assign pointer_next  = {(SLOT_BITS + 1){rst_sync_n}} & (release_pointer + 1'b1);
  assign lookup_next   = rst_sync_n ? {head_select_lookup[SLOTS-2:0], head_select_lookup[SLOTS-1]}
                                    : SLOTS'(1);
  assign response_next = rst_sync_n ? {head_select_response[SLOTS-2:0], head_select_response[SLOTS-1]}
                                    : SLOTS'(1);

  secy_load_register #(
    .WIDTH (SLOT_BITS + 1)
  ) u_release_pointer (
    .clk   (clk),
    .load  (step_load[STEP_POINTER]),
    .hold  (step_hold[STEP_POINTER]),
    .next  (pointer_next),
    .value (release_pointer)
  );

  secy_load_register #(
    .WIDTH (SLOTS)
  ) u_select_lookup (
    .clk   (clk),
    .load  (step_load[STEP_LOOKUP]),
    .hold  (step_hold[STEP_LOOKUP]),
    .next  (lookup_next),
    .value (head_select_lookup)
  );

  secy_load_register #(
    .WIDTH (SLOTS)
  ) u_select_response (
    .clk   (clk),
    .load  (step_load[STEP_RESPONSE]),
    .hold  (step_hold[STEP_RESPONSE]),
    .next  (response_next),
    .value (head_select_response)
  );

  // Each carry bit is one AND-OR gate in secy_load_register, which
  // synthesis keeps apart
  for (genvar lane = 0; lane < CARRY_LANES; lane++) begin : g_carry
    secy_load_register #(
      .WIDTH (8)
    ) u_lane (
      .clk   (clk),
      .load  (group_load[lane]),
      .hold  (group_hold[lane]),
      .next  (head_data[384 + 8*lane +: 8]),
      .value (carry[8*lane +: 8])
    );
  end

  always_ff @(posedge clk) begin
    if (group_load[SHIFT_GROUP]) begin
      frame_shift <= beat_shift;
      extra_bytes <= beat_sum[4:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Beat control
  // ---------------------------------------------------------------------------

  assign emit       = extra_pending | (consume & ~drop_beat);
  assign emit_sop   = first;
  assign emit_eop   = extra_pending | (head_eop & ~overflow);
  assign emit_first = ~extra_pending & consume & head_sop & ~drop_beat;

  always_comb begin
    if (extra_pending) begin
      emit_bytes = {2'b00, extra_bytes};
    end else if (head_eop & ~overflow) begin
      emit_bytes = beat_sum;
    end else begin
      emit_bytes = 7'd64;
    end
  end

  // ---------------------------------------------------------------------------
  // SecTAG and SCI bytes
  // ---------------------------------------------------------------------------

  logic [7:0] tag_byte [16];

  assign tag_byte[0]  = 8'h88;
  assign tag_byte[1]  = 8'hE5;
  assign tag_byte[2]  = {1'b0, head_tci};
  assign tag_byte[3]  = {2'b00, head_length};
  assign tag_byte[4]  = head_pn_low[31:24];
  assign tag_byte[5]  = head_pn_low[23:16];
  assign tag_byte[6]  = head_pn_low[15:8];
  assign tag_byte[7]  = head_pn_low[7:0];
  for (genvar k = 0; k < 8; k++) begin : g_sci
    assign tag_byte[8+k] = head_sci[63-8*k -: 8];
  end

  // ---------------------------------------------------------------------------
  // Byte-shift network
  // ---------------------------------------------------------------------------

  // Every output byte is an AND-OR of at most six sources: the same input
  // byte, the input byte 8 or 16 below, a carried byte, or a tag byte at
  // insertion point 12 or 16
  logic no_shift;
  logic shift8;
  logic shift16;
  logic at16;

  assign shift8   = beat_shift[0];
  assign shift16  = beat_shift[1];
  assign no_shift = ~shift8 & ~shift16;
  assign at16     = head_insert16;

  always_comb begin
    for (int j = 0; j < 64; j++) begin
      logic [7:0] value;
      logic       use_same;
      logic       use_below8;
      logic       use_below16;
      logic       use_carry8;
      logic       use_carry16;
      logic       use_tag12;
      logic       use_tag16;

      use_same    = no_shift;
      use_below8  = 1'b0;
      use_below16 = 1'b0;
      use_carry8  = 1'b0;
      use_carry16 = 1'b0;
      use_tag12   = 1'b0;
      use_tag16   = 1'b0;
      value       = '0;

      if (j < 12) begin
        use_same = no_shift | first;
      end else if (j < 16) begin
        use_same = no_shift | (first & at16);
      end

      if (j >= 24) begin
        use_below8 = shift8;
      end else if (j >= 20) begin
        use_below8 = shift8 & (~first | ~at16);
      end else if (j >= 8) begin
        use_below8 = shift8 & ~first;
      end

      if (j >= 32) begin
        use_below16 = shift16;
      end else if (j >= 28) begin
        use_below16 = shift16 & (~first | ~at16);
      end else if (j >= 16) begin
        use_below16 = shift16 & ~first;
      end

      if (j < 8) begin
        use_carry8 = shift8 & ~first;
      end
      if (j < 16) begin
        use_carry16 = shift16 & ~first;
      end

      if (j >= 12 && j < 20) begin
        use_tag12 = first & ~at16 & ~no_shift;
      end else if (j >= 20 && j < 28) begin
        use_tag12 = first & ~at16 & shift16;
      end

      if (j >= 16 && j < 24) begin
        use_tag16 = first & at16 & ~no_shift;
      end else if (j >= 24 && j < 32) begin
        use_tag16 = first & at16 & shift16;
      end

      value = value | ({8{use_same}} & head_data[8*j +: 8]);
      if (j >= 8) begin
        value = value | ({8{use_below8}} & head_data[8*(j-8) +: 8]);
      end
      if (j >= 16) begin
        value = value | ({8{use_below16}} & head_data[8*(j-16) +: 8]);
      end
      if (j < 8) begin
        value = value | ({8{use_carry8}} & carry[8*(j+8) +: 8]);
      end
      if (j < 16) begin
        value = value | ({8{use_carry16}} & carry[8*j +: 8]);
      end
      if (j >= 12 && j < 28) begin
        value = value | ({8{use_tag12}} & tag_byte[j-12]);
      end
      if (j >= 16 && j < 32) begin
        value = value | ({8{use_tag16}} & tag_byte[j-16]);
      end

      emit_data[8*j +: 8] = value;
    end
  end

endmodule
