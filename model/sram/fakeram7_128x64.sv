// ----------------------------------------------------------------------------
// fakeram7_128x64.sv : behavioural model of the single-port macro
// ----------------------------------------------------------------------------

// Read and write cycles of every instance, by its dotted path
package fakeram7_128x64_access;
  localparam int SLOTS = 32;

  string       slot_name    [SLOTS];
  int unsigned read_cycles  [SLOTS];
  int unsigned write_cycles [SLOTS];
  int          slots_used   = 0;
endpackage

module fakeram7_128x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [6:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  import fakeram7_128x64_access::*;

  logic [63:0] memory [128];

  // ---------------------------------------------------------------------------
  // Stuck-at fault for memory test runs
  // ---------------------------------------------------------------------------
  // +sram_fault=PATH selects every instance whose path contains PATH, and
  // +sram_fault_bit and +sram_fault_value name the read data bit and its level.
  // A '/' in the path is read as '.', so that one PATH matches the RTL and the
  // flattened netlists alike.
  logic [63:0] fault_mask;
  logic [63:0] fault_word;

  function automatic string dotted(string path);
    string name;
    name = path;
    for (int i = 0; i < name.len(); i++)
      if (name[i] == "/")
        name[i] = ".";
    return name;
  endfunction

  // Icarus fails on a return from inside a loop, so the search runs to the end
  function automatic bit path_contains(string path, string part);
    string name;
    bit    found;
    name  = dotted(path);
    found = 1'b0;
    for (int i = 0; i + part.len() <= name.len(); i++)
      if (name.substr(i, i + part.len() - 1) == part)
        found = 1'b1;
    return found;
  endfunction

  initial begin
    string      path;
    logic [5:0] bit_index;
    logic       value;
    fault_mask = '0;
    fault_word = '0;
    bit_index  = '0;
    value      = 1'b0;
    if ($value$plusargs("sram_fault=%s", path)) begin
      void'($value$plusargs("sram_fault_bit=%d", bit_index));
      void'($value$plusargs("sram_fault_value=%d", value));
      if (path_contains($sformatf("%m"), path)) begin
        fault_mask[bit_index] = 1'b1;
        fault_word[bit_index] = value;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Access count
  // ---------------------------------------------------------------------------
  // The benches compare the chip-enable cycles of each SRAM with the accesses
  // that the lookups and the configuration bus ask for.
  int slot = -1;

  initial begin
    if (slots_used < SLOTS) begin
      slot               = slots_used;
      slot_name[slot]    = dotted($sformatf("%m"));
      read_cycles[slot]  = 0;
      write_cycles[slot] = 0;
    end
    slots_used++;
  end

  always @(posedge clk) begin
    if (ce_in && (slot >= 0)) begin
      if (we_in)
        write_cycles[slot]++;
      else
        read_cycles[slot]++;
    end
  end

  // ---------------------------------------------------------------------------
  // Access
  // ---------------------------------------------------------------------------
  // Plain write; read data holds through a write cycle
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= (memory[addr_in] & ~fault_mask) | (fault_word & fault_mask);
      end
    end
  end

endmodule
