// ----------------------------------------------------------------------------
// secy_beat_fifo.sv : beat buffer and output-beat admission
// ----------------------------------------------------------------------------

module secy_beat_fifo #(
  parameter int DEPTH         = 14,
  parameter int SLOT_BITS     = 4,
  parameter int LOOKUP_CYCLES = 11,
  parameter int LATENCY_LIMIT = 18,
  parameter int READ_COPIES   = 10
) (
  input  logic                 clk,
  input  logic                 rst_sync_n,
  input  logic                 scan_en,

  // write side, from the input register
  input  logic                 beat_valid,
  input  logic [511:0]         beat_data,
  input  logic                 beat_sop,
  input  logic                 beat_eop,
  input  logic [6:0]           beat_bytes,
  input  logic [SLOT_BITS-1:0] beat_slot,

  // read side
  input  logic                 out_ready,
  input  logic [READ_COPIES-1:0] read_when_ready,
  input  logic [READ_COPIES-1:0] read_when_stalled,
  input  logic [READ_COPIES-1:0] hold_when_ready,
  input  logic [READ_COPIES-1:0] hold_when_stalled,
  output logic                 head_valid,
  output logic [511:0]         head_data,
  output logic                 head_sop,
  output logic                 head_eop,
  output logic [6:0]           head_bytes,

  // admission inputs
  input  logic                 take,
  input  logic                 take_sop,
  input  logic [SLOT_BITS:0]   alloc_pointer,
  input  logic [SLOT_BITS:0]   release_pointer,
  input  logic                 result_valid,
  input  logic                 result_bypass,
  input  logic                 result_sci_enable,
  input  logic [SLOT_BITS-1:0] result_slot,
  input  logic                 out_ready_copy,
  input  logic                 out_valid_copy,

  // admission outputs
  output logic                 room_idle,
  output logic                 room_take,
  output logic                 admit_idle,
  output logic                 admit_after_end,
  output logic                 admit_after_single
);

  localparam int PTR_BITS = $clog2(DEPTH);
  localparam int SLOTS    = 1 << SLOT_BITS;
  localparam int WORD     = 512 + 1 + 1 + 7;

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------

  logic [PTR_BITS:0] write_pointer;
  logic [PTR_BITS:0] read_pointer;
  logic [WORD-1:0]   entry [DEPTH];
  logic [WORD-1:0]   write_word;
  logic [WORD-1:0]   head_word;

  function automatic logic [PTR_BITS:0] next_pointer(input logic [PTR_BITS:0] pointer);
    if (pointer[PTR_BITS-1:0] == PTR_BITS'(DEPTH - 1)) begin
      return {~pointer[PTR_BITS], {PTR_BITS{1'b0}}};
    end else begin
      return pointer + 1'b1;
    end
  endfunction

  assign write_word = {beat_sop, beat_eop, beat_bytes, beat_data};

  // The word is kept in slices: eight data slices of eight byte lanes and one
  // sideband slice (sop, eop, byte count). Each entry of each slice has its
  // own clock gate beside its flip-flops, and each slice has its own copy of
  // the one-hot read select (below), so that no gate or select drives the
  // whole width of the partition.
  localparam int DATA_SLICES = 8;
  localparam int SLICE_BITS  = 512 / DATA_SLICES;
  localparam int SLICES      = DATA_SLICES + 1;

  logic [DEPTH-1:0] write_entry;

  for (genvar i = 0; i < DEPTH; i++) begin : g_write
    assign write_entry[i] = beat_valid & (write_pointer[PTR_BITS-1:0] == PTR_BITS'(i));
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_store
    localparam int LOW   = s * SLICE_BITS;
    localparam int WIDTH = (s < DATA_SLICES) ? SLICE_BITS : WORD - 512;

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      logic             entry_clk;
      logic [WIDTH-1:0] stored;

      secy_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_entry[i]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= write_word[LOW +: WIDTH];
      end

      assign entry[i][LOW +: WIDTH] = stored;
    end
  end

  // ---------------------------------------------------------------------------
  // Pointers
  // ---------------------------------------------------------------------------

  logic [PTR_BITS:0] read_pointer_copy;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      write_pointer <= '0;
    end else if (beat_valid) begin
      write_pointer <= next_pointer(write_pointer);
    end
  end

  // out_ready arrives late. It enters each read enable and its inverse in
  // one gate, and they select between the next value and the held value in
  // the registers' own AND-OR gate. The enable is high during reset, which
  // loads the reset values. The one-hot twin of the pointer selects the head
  // entry without a decoder.
  localparam int SELECT_LOW  = DEPTH / 2;
  localparam int SELECT_HIGH = DEPTH - SELECT_LOW;

  logic [READ_COPIES-1:0] read_enable;
  logic [READ_COPIES-1:0] read_hold;
  logic [PTR_BITS:0]      read_pointer_next;

  for (genvar k = 0; k < READ_COPIES; k++) begin : g_read_enable
    assign read_enable[k] = read_when_stalled[k] | (out_ready & read_when_ready[k]);
    assign read_hold[k]   = ~(hold_when_stalled[k] | (out_ready & hold_when_ready[k]));
  end

  assign read_pointer_next = rst_sync_n ? next_pointer(read_pointer) : '0;

  secy_load_register #(
    .WIDTH (PTR_BITS + 1)
  ) u_read_pointer (
    .clk   (clk),
    .load  (read_enable[0]),
    .hold  (read_hold[0]),
    .next  (read_pointer_next),
    .value (read_pointer)
  );

  // Each slice has its own copy of the select ring and of its enables, so
  // each copy drives only its slice's multiplexer and out_ready meets 14
  // flip-flops through each enable gate. All copies leave reset at the same
  // value and take the same steps, so they are equal in every cycle.
  logic [SELECT_LOW-1:0]  select_low_copy  [SLICES];
  logic [SELECT_HIGH-1:0] select_high_copy [SLICES];

  for (genvar s = 0; s < SLICES; s++) begin : g_select
    logic [SELECT_LOW-1:0]  low_next;
    logic [SELECT_HIGH-1:0] high_next;

    assign low_next  = rst_sync_n ? {select_low_copy[s][SELECT_LOW-2:0], select_high_copy[s][SELECT_HIGH-1]} : SELECT_LOW'(1);
    assign high_next = rst_sync_n ? {select_high_copy[s][SELECT_HIGH-2:0], select_low_copy[s][SELECT_LOW-1]} : '0;

    secy_load_register #(
      .WIDTH (SELECT_LOW)
    ) u_select_low (
      .clk   (clk),
      .load  (read_enable[1 + s]),
      .hold  (read_hold[1 + s]),
      .next  (low_next),
      .value (select_low_copy[s])
    );

    secy_load_register #(
      .WIDTH (SELECT_HIGH)
    ) u_select_high (
      .clk   (clk),
      .load  (read_enable[1 + s]),
      .hold  (read_hold[1 + s]),
      .next  (high_next),
      .value (select_high_copy[s])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      read_pointer_copy <= '0;
    end else begin
      read_pointer_copy <= read_pointer;
    end
  end

  assign head_valid = (read_pointer != write_pointer);

  for (genvar s = 0; s < SLICES; s++) begin : g_read
    localparam int LOW   = s * SLICE_BITS;
    localparam int WIDTH = (s < DATA_SLICES) ? SLICE_BITS : WORD - 512;

    logic [DEPTH-1:0] slice_select;

    assign slice_select = {select_high_copy[s], select_low_copy[s]};

    always_comb begin
      head_word[LOW +: WIDTH] = '0;
      for (int i = 0; i < DEPTH; i++) begin
        head_word[LOW +: WIDTH] = head_word[LOW +: WIDTH] |
                                  ({WIDTH{slice_select[i]}} & entry[i][LOW +: WIDTH]);
      end
    end
  end

  assign head_data  = head_word[511:0];
  assign head_bytes = head_word[518:512];
  assign head_eop   = head_word[519];
  assign head_sop   = head_word[520];

  // ---------------------------------------------------------------------------
  // Occupancy
  // ---------------------------------------------------------------------------

  // Counts the input register and written entries; a read is subtracted one
  // cycle late from the registered pointer copy, which errs on the safe side
  logic [PTR_BITS:0] occupancy;
  logic [PTR_BITS:0] occupancy_next;
  logic              read_seen;

  assign read_seen      = (read_pointer != read_pointer_copy);
  assign occupancy_next = occupancy + (PTR_BITS + 1)'(take) - (PTR_BITS + 1)'(read_seen);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      occupancy <= '0;
    end else begin
      occupancy <= occupancy_next;
    end
  end

  logic [PTR_BITS:0] occupancy_base;

  assign occupancy_base = occupancy - (PTR_BITS + 1)'(read_seen);
  assign room_idle      = (occupancy_base < (PTR_BITS + 1)'(DEPTH));
  assign room_take      = (occupancy_base < (PTR_BITS + 1)'(DEPTH - 1));

  // ---------------------------------------------------------------------------
  // Reserve correction
  // ---------------------------------------------------------------------------

  // Each first beat reserves one output beat for the SecTAG overflow. The
  // reserve is released once the tag length and the last byte count show
  // that no extra beat follows. Class 0: last beat <= 48 bytes, class 1:
  // 49 to 56, class 2: 57 to 64.
  logic             end_known  [SLOTS];
  logic [1:0]       end_class  [SLOTS];
  logic             tag_known  [SLOTS];
  logic [1:0]       tag_code   [SLOTS];

  logic [1:0] beat_class;
  logic [1:0] result_code;
  logic       end_event;
  logic       end_release;
  logic       end_same_slot;
  logic [1:0] result_class;
  logic       result_end_known;
  logic       result_release;
  logic [1:0] release_count;

  function automatic logic extra_beat(input logic [1:0] last_class, input logic [1:0] code);
    return (code[1] & (last_class != 2'd0)) | (code[0] & (last_class == 2'd2));
  endfunction

  always_comb begin
    if (beat_bytes <= 7'd48) begin
      beat_class = 2'd0;
    end else if (beat_bytes <= 7'd56) begin
      beat_class = 2'd1;
    end else begin
      beat_class = 2'd2;
    end
  end

  assign result_code = result_bypass ? 2'b00 : (result_sci_enable ? 2'b10 : 2'b01);

  assign end_event     = beat_valid & beat_eop;
  assign end_release   = end_event & ((beat_class == 2'd0) |
                                      (~beat_sop & tag_known[beat_slot] &
                                       ~extra_beat(beat_class, tag_code[beat_slot])));
  assign end_same_slot = end_event & (beat_slot == result_slot);

  assign result_end_known = end_known[result_slot] | end_same_slot;
  assign result_class     = end_same_slot ? beat_class : end_class[result_slot];
  assign result_release   = result_valid & result_end_known & (result_class != 2'd0) &
                            ~extra_beat(result_class, result_code);

  // A floor of the schedule (below) that binds absorbs the reserve of every
  // frame already in flight: those beats load before the floor in any case.
  // Their releases are dropped, or the schedule would lose the beat twice.
  logic [SLOTS-1:0] absorbed;
  logic             floor_bound;
  logic             end_release_kept;
  logic             result_release_kept;

  assign end_release_kept    = end_release & ~absorbed[beat_slot] & ~floor_bound;
  assign result_release_kept = result_release & ~absorbed[result_slot] & ~floor_bound;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        end_known[s] <= 1'b0;
        tag_known[s] <= 1'b0;
      end else begin
        if (beat_valid && beat_sop && beat_slot == SLOT_BITS'(s)) begin
          end_known[s] <= 1'b0;
          tag_known[s] <= 1'b0;
        end
        if (end_event && beat_slot == SLOT_BITS'(s)) begin
          end_known[s] <= 1'b1;
        end
        if (result_valid && result_slot == SLOT_BITS'(s)) begin
          tag_known[s] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        absorbed[s] <= 1'b0;
      end else if (take && take_sop && alloc_pointer[SLOT_BITS-1:0] == SLOT_BITS'(s)) begin
        absorbed[s] <= 1'b0;
      end else if (floor_bound) begin
        absorbed[s] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (end_event && beat_slot == SLOT_BITS'(s)) begin
        end_class[s] <= beat_class;
      end
      if (result_valid && result_slot == SLOT_BITS'(s)) begin
        tag_code[s] <= result_code;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      release_count <= '0;
    end else begin
      release_count <= {1'b0, end_release_kept} + {1'b0, result_release_kept};
    end
  end

  // ---------------------------------------------------------------------------
  // Predicted output schedule
  // ---------------------------------------------------------------------------

  // schedule: cycles until the output has loaded every owed beat, counted from
  // the previous edge. It falls one per cycle in which the output register was
  // not stalled, taken from registered copies of out_ready and out_valid.
  logic [5:0] schedule;
  logic [5:0] schedule_base;
  logic [5:0] schedule_end;
  logic [5:0] schedule_start;
  logic [5:0] schedule_next;
  logic [2:0] schedule_step;

  assign schedule_step = {2'b00, out_ready_copy | ~out_valid_copy} + {1'b0, release_count};
  assign schedule_base = (schedule > 6'(schedule_step)) ? schedule - 6'(schedule_step) : 6'd0;

  // A later beat loads no earlier than two edges after it is taken, a first
  // beat no earlier than LOOKUP_CYCLES edges, with one beat of reserve
  assign schedule_end   = ((schedule_base < 6'd2) ? 6'd2 : schedule_base) + 6'd1;
  assign schedule_start = ((schedule_base < 6'(LOOKUP_CYCLES)) ? 6'(LOOKUP_CYCLES) : schedule_base) + 6'd2;

  // A floor binds when it is at or above the base, so that a beat released
  // from the frames before it would not move the schedule
  assign floor_bound = take & (take_sop ? (schedule_base <= 6'(LOOKUP_CYCLES)) : (schedule_base <= 6'd2));

  always_comb begin
    if (take) begin
      schedule_next = take_sop ? schedule_start : schedule_end;
    end else begin
      schedule_next = schedule_base;
    end
  end

  // Stays below 64: a first beat is taken only at 18 or less, and later
  // beats during a stall are limited by the FIFO room
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      schedule <= '0;
    end else begin
      schedule <= schedule_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Admission
  // ---------------------------------------------------------------------------

  // A new frame whose first beat is taken at the next edge leaves after
  // max(LOOKUP_CYCLES + 1, schedule + 1) cycles, checked against the limit
  logic [SLOT_BITS:0] slots_used;
  logic               slot_room_idle;
  logic               slot_room_take;

  assign slots_used     = alloc_pointer - release_pointer;
  assign slot_room_idle = (slots_used < (SLOT_BITS + 1)'(SLOTS));
  assign slot_room_take = (slots_used < (SLOT_BITS + 1)'(SLOTS - 1));

  assign admit_idle         = slot_room_idle & (schedule_base <= 6'(LATENCY_LIMIT));
  assign admit_after_end    = slot_room_idle & (schedule_base <= 6'(LATENCY_LIMIT - 1));
  assign admit_after_single = slot_room_take & (schedule_base <= 6'(LATENCY_LIMIT - 2));

endmodule
