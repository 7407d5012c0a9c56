// ----------------------------------------------------------------------------
// fakeregfile_128x64.sv : behavioural model of the 1R1W register file
// ----------------------------------------------------------------------------

// Reads of a row written at the same edge, for every instance by its dotted
// path, and those that missed the old word
package fakeregfile_128x64_access;
  localparam int SLOTS = 32;

  string       slot_name        [SLOTS];
  int unsigned same_edge_reads  [SLOTS];
  int unsigned same_edge_misses [SLOTS];
  logic [6:0]  miss_row         [SLOTS];
  logic [63:0] miss_read        [SLOTS];
  logic [63:0] miss_old_word    [SLOTS];
  int          slots_used       = 0;
endpackage

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  import fakeregfile_128x64_access::*;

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
  // Same-edge read and write monitor
  // ---------------------------------------------------------------------------
  // A copy of the array is written at the read clock's edges from the write
  // pins. Where a read meets a write of its row, the copy gives the old word,
  // and the read data is compared with it half a cycle later. Rows are
  // compared only once written, because the array starts random.
  int           slot         = -1;
  logic [63:0]  copy         [128];
  logic [127:0] copy_valid   = '0;
  bit           compare_due  = 1'b0;
  logic [6:0]   compare_row;
  logic [63:0]  compare_word;

  initial begin
    if (slots_used < SLOTS) begin
      slot                   = slots_used;
      slot_name[slot]        = dotted($sformatf("%m"));
      same_edge_reads[slot]  = 0;
      same_edge_misses[slot] = 0;
    end
    slots_used++;
  end

  always @(posedge rclk) begin
    if (ren_in && wen_in && (raddr_in == waddr_in) && copy_valid[raddr_in] && (slot >= 0)) begin
      same_edge_reads[slot]++;
      compare_due  = 1'b1;
      compare_row  = raddr_in;
      compare_word = (copy[raddr_in] & ~fault_mask) | (fault_word & fault_mask);
    end
    if (wen_in) begin
      copy[waddr_in]       = (copy[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      copy_valid[waddr_in] = 1'b1;
    end
  end

  always @(negedge rclk) begin
    if (compare_due && (rdata_out !== compare_word)) begin
      if (same_edge_misses[slot] == 0) begin
        miss_row[slot]      = compare_row;
        miss_read[slot]     = rdata_out;
        miss_old_word[slot] = compare_word;
      end
      same_edge_misses[slot]++;
    end
    compare_due = 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  // Read port
  // A read and a write of one row at the same edge return the old word,
  // because the write below is a nonblocking update of the array.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= (memory[raddr_in] & ~fault_mask) | (fault_word & fault_mask);
    end
  end

  // Write port, mask bit 1 writes the bit
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
