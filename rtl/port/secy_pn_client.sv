// ----------------------------------------------------------------------------
// secy_pn_client.sv : PN requests and in-order descriptor queue
// ----------------------------------------------------------------------------

module secy_pn_client #(
  parameter int SLOT_BITS = 4
) (
  input  logic                 clk,
  input  logic                 rst_sync_n,
  input  logic                 scan_en,

  // slot allocation by a first beat in the input register
  input  logic                 allocate,
  input  logic [SLOT_BITS-1:0] allocate_slot,

  // lookup result (edge 4)
  input  logic                 result_valid,
  input  logic                 result_bypass,
  input  logic [SLOT_BITS-1:0] result_slot,
  input  logic                 result_tagged,
  input  logic [5:0]           result_length_at12,
  input  logic [5:0]           result_length_at16,
  input  logic [63:0]          sci_word,
  input  logic [54:0]          sa_fields,

  // PN store
  output logic                 pn_req_valid,
  input  logic                 pn_req_ready,
  output logic [9:0]           pn_req_sa,
  input  logic                 pn_rsp_valid,
  input  logic [63:0]          pn_rsp_pn,
  input  logic                 pn_rsp_exhausted,

  // descriptor at the output pointer
  input  logic [SLOT_BITS-1:0] head_slot,
  input  logic [(1 << SLOT_BITS)-1:0] head_select_lookup,
  input  logic [(1 << SLOT_BITS)-1:0] head_select_response,
  output logic                 head_ready,
  output logic                 head_bypass,
  output logic                 head_exhausted,
  output logic [9:0]           head_sa,
  output logic [63:0]          head_pn,
  output logic [6:0]           head_offset,
  output logic [6:0]           head_tci,
  output logic [5:0]           head_length,
  output logic                 head_insert16,
  output logic                 head_sci_enable,
  output logic [63:0]          head_sci,

  output logic                 exhausted_event,
  output logic                 busy
);

  localparam int SLOTS = 1 << SLOT_BITS;

  // ---------------------------------------------------------------------------
  // Lookup result decode
  // ---------------------------------------------------------------------------

  logic [1:0] result_an;
  logic [9:0] result_sa;
  logic       result_sci_enable;
  logic       result_insert16;
  logic [6:0] result_tci;
  logic [5:0] result_length;

  assign result_an         = sa_fields[41:40];
  assign result_sci_enable = sa_fields[45];
  assign result_insert16   = sa_fields[54] & result_tagged;
  assign result_tci        = {sa_fields[46], sa_fields[45], sa_fields[44], sa_fields[43], sa_fields[42], result_an};
  assign result_length     = result_insert16 ? result_length_at16 : result_length_at12;

  always_comb begin
    case (result_an)
      2'd0:    result_sa = sa_fields[9:0];
      2'd1:    result_sa = sa_fields[19:10];
      2'd2:    result_sa = sa_fields[29:20];
      default: result_sa = sa_fields[39:30];
    endcase
  end

  // ---------------------------------------------------------------------------
  // Descriptor queue
  // ---------------------------------------------------------------------------

  localparam int LOOKUP_WORD   = 1 + 10 + 7 + 7 + 6 + 1 + 1 + 64;
  localparam int RESPONSE_WORD = 1 + 64;

  logic [LOOKUP_WORD-1:0]   lookup_word;
  logic [LOOKUP_WORD-1:0]   slot_lookup   [SLOTS];
  logic [RESPONSE_WORD-1:0] slot_response [SLOTS];
  logic [SLOTS-1:0]         slot_done;
  logic [SLOTS-1:0]         slot_pn_done;
  logic [SLOTS-1:0]         slot_bypass;
  logic [9:0]               slot_sa       [SLOTS];

  logic                 response_valid;
  logic [63:0]          response_pn;
  logic                 response_exhausted;
  logic [SLOT_BITS-1:0] response_slot;

  assign lookup_word = {result_bypass, result_sa, sa_fields[53:47], result_tci, result_length,
                        result_insert16, result_sci_enable, sci_word};

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic                     lookup_write;
    logic                     response_write;
    logic                     lookup_clk;
    logic                     response_clk;
    logic [LOOKUP_WORD-1:0]   lookup_stored;
    logic [RESPONSE_WORD-1:0] response_stored;

    assign lookup_write   = result_valid & (result_slot == SLOT_BITS'(s));
    assign response_write = response_valid & (response_slot == SLOT_BITS'(s));

    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        slot_done[s]    <= 1'b0;
        slot_pn_done[s] <= 1'b0;
      end else begin
        if (allocate && allocate_slot == SLOT_BITS'(s)) begin
          slot_done[s]    <= 1'b0;
          slot_pn_done[s] <= 1'b0;
        end
        if (lookup_write) begin
          slot_done[s] <= 1'b1;
        end
        if (response_write) begin
          slot_pn_done[s] <= 1'b1;
        end
      end
    end

    // Descriptor fields are clocked only when their slot is written
    secy_clock_gate u_lookup_gate (
      .clk         (clk),
      .enable      (lookup_write),
      .test_enable (scan_en),
      .gated_clk   (lookup_clk)
    );

    secy_clock_gate u_response_gate (
      .clk         (clk),
      .enable      (response_write),
      .test_enable (scan_en),
      .gated_clk   (response_clk)
    );

    always_ff @(posedge lookup_clk) begin
      lookup_stored <= lookup_word;
    end

    always_ff @(posedge response_clk) begin
      response_stored <= {response_exhausted, response_pn};
    end

    assign slot_lookup[s]   = lookup_stored;
    assign slot_response[s] = response_stored;
    assign slot_bypass[s]   = lookup_stored[LOOKUP_WORD-1];
    assign slot_sa[s]       = lookup_stored[LOOKUP_WORD-2 -: 10];
  end

  // ---------------------------------------------------------------------------
  // Request walker
  // ---------------------------------------------------------------------------

  // Requests leave in slot order. The walker skips bypass slots and takes a
  // result straight from the lookup when it is already waiting for that slot.

  logic [SLOT_BITS:0]   done_pointer;
  logic [SLOT_BITS:0]   walk_pointer;
  logic                 walk_caught_up;
  logic                 candidate_valid;
  logic                 candidate_protected;
  logic [9:0]           candidate_sa;
  logic                 request_free;
  logic                 request_load;
  logic                 walk_advance;
  logic [SLOT_BITS-1:0] request_slot;

  assign walk_caught_up = (walk_pointer == done_pointer);

  always_comb begin
    if (walk_caught_up) begin
      candidate_valid     = result_valid;
      candidate_protected = ~result_bypass;
      candidate_sa        = result_sa;
    end else begin
      candidate_valid     = 1'b1;
      candidate_protected = ~slot_bypass[walk_pointer[SLOT_BITS-1:0]];
      candidate_sa        = slot_sa[walk_pointer[SLOT_BITS-1:0]];
    end
  end

  assign request_free = ~pn_req_valid | pn_req_ready;
  assign request_load = candidate_valid & candidate_protected & request_free;
  assign walk_advance = candidate_valid & (~candidate_protected | request_free);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      done_pointer <= '0;
      walk_pointer <= '0;
      pn_req_valid <= 1'b0;
    end else begin
      if (result_valid) begin
        done_pointer <= done_pointer + 1'b1;
      end
      if (walk_advance) begin
        walk_pointer <= walk_pointer + 1'b1;
      end
      if (request_free) begin
        pn_req_valid <= request_load;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_load) begin
      pn_req_sa    <= candidate_sa;
      request_slot <= walk_pointer[SLOT_BITS-1:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Outstanding requests
  // ---------------------------------------------------------------------------

  logic [SLOT_BITS-1:0] pending_slot [SLOTS];
  logic [SLOT_BITS:0]   pending_write;
  logic [SLOT_BITS:0]   pending_read;
  logic                 pending_empty;
  logic                 request_accepted;
  logic                 response_taken;

  assign request_accepted = pn_req_valid & pn_req_ready;
  assign pending_empty    = (pending_write == pending_read);

  // A response with nothing outstanding can only follow a reset, so it is ignored
  assign response_taken = pn_rsp_valid & ~pending_empty;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      pending_write <= '0;
      pending_read  <= '0;
    end else begin
      if (request_accepted) begin
        pending_write <= pending_write + 1'b1;
      end
      if (response_taken) begin
        pending_read <= pending_read + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_accepted) begin
      pending_slot[pending_write[SLOT_BITS-1:0]] <= request_slot;
    end
  end

  // ---------------------------------------------------------------------------
  // Response register (edge 10)
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= response_taken;
    end
  end

  always_ff @(posedge clk) begin
    response_pn        <= pn_rsp_pn;
    response_exhausted <= pn_rsp_exhausted;
    response_slot      <= pending_slot[pending_read[SLOT_BITS-1:0]];
  end

  assign exhausted_event = response_valid & response_exhausted;

  // ---------------------------------------------------------------------------
  // Head descriptor
  // ---------------------------------------------------------------------------

  // A response registered in this cycle is forwarded to the head, so the first
  // beat leaves one cycle after its PN arrives
  logic                     response_hit;
  logic [LOOKUP_WORD-1:0]   head_lookup;
  logic [RESPONSE_WORD-1:0] head_response;
  logic                     head_done;
  logic                     head_pn_done;

  assign response_hit = response_valid & (response_slot == head_slot);

  always_comb begin
    head_lookup   = '0;
    head_response = '0;
    for (int i = 0; i < SLOTS; i++) begin
      head_lookup   = head_lookup | ({LOOKUP_WORD{head_select_lookup[i]}} & slot_lookup[i]);
      head_response = head_response | ({RESPONSE_WORD{head_select_response[i]}} & slot_response[i]);
    end
  end

  assign head_done    = |(head_select_lookup & slot_done);
  assign head_pn_done = |(head_select_response & slot_pn_done);

  assign {head_bypass, head_sa, head_offset, head_tci, head_length,
          head_insert16, head_sci_enable, head_sci} = head_lookup;

  assign head_ready     = head_done & (head_bypass | head_pn_done | response_hit);
  assign head_exhausted = response_hit ? response_exhausted : head_response[64];
  assign head_pn        = response_hit ? response_pn : head_response[63:0];

  assign busy = ~walk_caught_up | pn_req_valid | ~pending_empty | response_valid;

endmodule
