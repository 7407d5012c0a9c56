// ----------------------------------------------------------------------------
// secy_load_register.sv : load-enable register with separate hold select
// ----------------------------------------------------------------------------

module secy_load_register #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             load,
  input  logic             hold,
  input  logic [WIDTH-1:0] next,
  output logic [WIDTH-1:0] value
);

  // load and hold must be complements. Each bit is one AND-OR gate. The flow
  // keeps this module apart in synthesis, so the gate is not merged into the
  // logic that makes next, and a late load reaches the flip-flop through it
  // alone.
  always_ff @(posedge clk) begin
    value <= ({WIDTH{load}} & next) | ({WIDTH{hold}} & value);
  end

endmodule
