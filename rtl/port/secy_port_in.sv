// ----------------------------------------------------------------------------
// secy_port_in.sv : west-edge input register and header fields
// ----------------------------------------------------------------------------

module secy_port_in #(
  parameter int SLOT_BITS = 4
) (
  input  logic                 clk,
  input  logic                 rst_sync_n,
  input  logic                 rst_stage_n,

  // packet input
  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [511:0]         in_data,
  input  logic                 in_sop,
  input  logic                 in_eop,
  input  logic [6:0]           in_bytes,

  // admission from the beat buffer
  input  logic                 room_idle,
  input  logic                 room_take,
  input  logic                 admit_idle,
  input  logic                 admit_after_end,
  input  logic                 admit_after_single,
  input  logic                 frame_hold,

  // accepted beat, seen by admission in the same cycle
  output logic                 take,
  output logic                 take_sop,

  // input register
  output logic                 beat_valid,
  output logic [511:0]         beat_data,
  output logic                 beat_sop,
  output logic                 beat_eop,
  output logic [6:0]           beat_bytes,
  output logic [SLOT_BITS-1:0] beat_slot,
  output logic [SLOT_BITS:0]   alloc_pointer,

  // header of a first beat
  output logic                 header_valid,
  output logic [47:0]          header_da,
  output logic                 header_tagged,
  output logic [11:0]          header_vid,
  output logic [2:0]           header_pcp,
  output logic [15:0]          header_type_tagged,
  output logic [15:0]          header_type_plain,
  output logic [5:0]           secure_length_at12,
  output logic [5:0]           secure_length_at16
);

  logic ready_reg;
  logic in_frame;
  logic ready_next;

  // ---------------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------------

  // No beat is taken while the core reset is applied, even if the flop is set.
  // The gate uses the synchronizer's last stage, not the bypassed reset, to
  // keep rst_n and test_mode off a combinational path to the output.
  assign in_ready = ready_reg & rst_stage_n;

  // Outside a frame only a beat with in_sop is kept; others are dropped
  assign take     = in_valid & in_ready & (in_frame | in_sop);
  assign take_sop = in_sop;

  // Ready for the next edge, with the late inputs selecting precomputed cases
  always_comb begin
    if (take) begin
      if (in_eop) begin
        if (in_sop) begin
          ready_next = room_take & ~frame_hold & admit_after_single;
        end else begin
          ready_next = room_take & ~frame_hold & admit_after_end;
        end
      end else begin
        ready_next = room_take;
      end
    end else begin
      if (in_frame) begin
        ready_next = room_idle;
      end else begin
        ready_next = room_idle & ~frame_hold & admit_idle;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      ready_reg     <= 1'b0;
      in_frame      <= 1'b0;
      beat_valid    <= 1'b0;
      alloc_pointer <= '0;
    end else begin
      ready_reg  <= ready_next;
      beat_valid <= take;
      if (take) begin
        in_frame <= ~in_eop;
      end
      if (take & in_sop) begin
        alloc_pointer <= alloc_pointer + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    beat_data  <= in_data;
    beat_sop   <= in_sop;
    beat_eop   <= in_eop;
    beat_bytes <= in_bytes;
    if (take & in_sop) begin
      beat_slot <= alloc_pointer[SLOT_BITS-1:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Header fields
  // ---------------------------------------------------------------------------

  assign header_valid       = beat_valid & beat_sop;
  assign header_da          = {beat_data[7:0], beat_data[15:8], beat_data[23:16],
                               beat_data[31:24], beat_data[39:32], beat_data[47:40]};
  assign header_type_plain  = {beat_data[103:96], beat_data[111:104]};
  assign header_tagged      = (header_type_plain == 16'h8100);
  assign header_pcp         = beat_data[119:117];
  assign header_vid         = {beat_data[115:112], beat_data[127:120]};
  assign header_type_tagged = {beat_data[135:128], beat_data[143:136]};

  // Secure data length of a one-beat frame for both insertion points
  always_comb begin
    secure_length_at12 = '0;
    secure_length_at16 = '0;
    if (beat_eop && beat_bytes > 7'd12 && beat_bytes < 7'd60) begin
      secure_length_at12 = 6'(beat_bytes - 7'd12);
    end
    if (beat_eop && beat_bytes > 7'd16 && beat_bytes < 7'd64) begin
      secure_length_at16 = 6'(beat_bytes - 7'd16);
    end
  end

endmodule
