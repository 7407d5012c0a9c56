// ----------------------------------------------------------------------------
// asap7_sequential_cells.v : ASAP7 flip-flops, latches and clock gates
// ----------------------------------------------------------------------------

// The kit's own models of these cells are built on UDP tables, which are
// not read by Verilator, so the scan shift simulation takes them from here.
// Names carry the RVT suffix, because the simulation driver maps every
// threshold flavour of a cell onto it.

`define SCAN_FLOP(NAME, EDGE) \
module NAME (QN, D, SE, SI, CLK); \
  output reg QN; \
  input D, SE, SI, CLK; \
  always @(EDGE CLK) QN <= ~(SE ? SI : D); \
endmodule

`define FLOP_QN(NAME, EDGE) \
module NAME (QN, D, CLK); \
  output reg QN; \
  input D, CLK; \
  always @(EDGE CLK) QN <= ~D; \
endmodule

`define FLOP_Q(NAME, EDGE) \
module NAME (Q, D, CLK); \
  output reg Q; \
  input D, CLK; \
  always @(EDGE CLK) Q <= D; \
endmodule

`define LATCH(NAME, OPEN) \
module NAME (Q, D, CLK); \
  output reg Q; \
  input D, CLK; \
  always @(*) if (CLK == OPEN) Q = D; \
endmodule

`define CLOCK_GATE(NAME) \
module NAME (GCLK, ENA, SE, CLK); \
  output GCLK; \
  input ENA, SE, CLK; \
  reg enable; \
  always @(*) if (!CLK) enable = ENA | SE; \
  assign GCLK = CLK & enable; \
endmodule

// ============================================================================
// Scan flip-flops
// ============================================================================

`SCAN_FLOP(SDFHx1_ASAP7_75t_R, posedge)
`SCAN_FLOP(SDFHx2_ASAP7_75t_R, posedge)
`SCAN_FLOP(SDFHx3_ASAP7_75t_R, posedge)
`SCAN_FLOP(SDFHx4_ASAP7_75t_R, posedge)
`SCAN_FLOP(SDFLx1_ASAP7_75t_R, negedge)
`SCAN_FLOP(SDFLx2_ASAP7_75t_R, negedge)
`SCAN_FLOP(SDFLx3_ASAP7_75t_R, negedge)
`SCAN_FLOP(SDFLx4_ASAP7_75t_R, negedge)

// ============================================================================
// Plain flip-flops
// ============================================================================

`FLOP_QN(DFFHQNx1_ASAP7_75t_R, posedge)
`FLOP_QN(DFFHQNx2_ASAP7_75t_R, posedge)
`FLOP_QN(DFFHQNx3_ASAP7_75t_R, posedge)
`FLOP_QN(DFFLQNx1_ASAP7_75t_R, negedge)
`FLOP_QN(DFFLQNx2_ASAP7_75t_R, negedge)
`FLOP_QN(DFFLQNx3_ASAP7_75t_R, negedge)
`FLOP_Q(DFFHQx4_ASAP7_75t_R, posedge)
`FLOP_Q(DFFLQx4_ASAP7_75t_R, negedge)

// Reset wins over set
module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input D, RESETN, SETN, CLK;

  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!RESETN) begin
      QN <= 1'b1;
    end else if (!SETN) begin
      QN <= 1'b0;
    end else begin
      QN <= ~D;
    end
  end
endmodule

// ============================================================================
// Latches
// ============================================================================

`LATCH(DHLx1_ASAP7_75t_R, 1'b1)
`LATCH(DHLx2_ASAP7_75t_R, 1'b1)
`LATCH(DHLx3_ASAP7_75t_R, 1'b1)
`LATCH(DLLx1_ASAP7_75t_R, 1'b0)
`LATCH(DLLx2_ASAP7_75t_R, 1'b0)
`LATCH(DLLx3_ASAP7_75t_R, 1'b0)

// ============================================================================
// Clock gates
// ============================================================================

`CLOCK_GATE(ICGx1_ASAP7_75t_R)
`CLOCK_GATE(ICGx2_ASAP7_75t_R)
`CLOCK_GATE(ICGx2p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx3_ASAP7_75t_R)
`CLOCK_GATE(ICGx4_ASAP7_75t_R)
`CLOCK_GATE(ICGx4DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx5_ASAP7_75t_R)
`CLOCK_GATE(ICGx5p33DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx6p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx8DC_ASAP7_75t_R)
