// ----------------------------------------------------------------------------
// secy_pn_event.sv : PN threshold events and their registers
// ----------------------------------------------------------------------------

module secy_pn_event (
  input  logic              clk,
  input  logic              rst_n,

  // Bank responses
  input  logic [7:0]        bank_response_valid,
  input  logic [7:0]        bank_response_fetch,
  input  logic [7:0][6:0]   bank_response_row,
  input  logic [7:0][63:0]  bank_response_word,
  input  logic [7:0]        bank_response_exhausted,

  // Register access, read data one cycle later
  input  logic              access_valid,
  input  logic              access_write,
  input  logic [7:0]        access_offset,
  input  logic [31:0]       access_write_data,
  output logic [31:0]       access_read_data,

  output logic [7:0]        pending
);

  // Word offsets, since the byte offset bits 1:0 are ignored
  localparam logic [5:0] THRESH_LO       = 6'h00;
  localparam logic [5:0] THRESH_HI       = 6'h01;
  localparam logic [5:0] EVENT_CLEAR     = 6'h02;
  localparam logic [5:0] EVENT_OVERFLOW  = 6'h03;
  localparam logic [2:0] EVENT_SA_BLOCK  = 3'b010;

  logic [63:0]     threshold;
  logic [31:0]     threshold_staged;
  logic [31:0]     threshold_read_high;
  logic [7:0]      overflow;
  logic [7:0][9:0] event_sa;

  // --------------------------------------------------------------------------
  // Threshold compare
  // --------------------------------------------------------------------------

  logic [7:0]      hit;
  logic [7:0][9:0] hit_sa;

  // A threshold of zero never fires, because a zero word is exhausted
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit <= '0;
    end else begin
      for (int bank = 0; bank < 8; bank++) begin
        hit[bank] <= bank_response_valid[bank]
                  && bank_response_fetch[bank]
                  && !bank_response_exhausted[bank]
                  && (bank_response_word[bank] == threshold);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      hit_sa[bank] <= {bank_response_row[bank], 3'(bank)};
    end
  end

  // --------------------------------------------------------------------------
  // Register decode
  // --------------------------------------------------------------------------

  logic [5:0] word;
  logic       write_threshold_low;
  logic       write_threshold_high;
  logic       write_clear;
  logic [7:0] clear;

  assign word                 = access_offset[7:2];
  assign write_threshold_low  = access_valid && access_write && (word == THRESH_LO);
  assign write_threshold_high = access_valid && access_write && (word == THRESH_HI);
  assign write_clear          = access_valid && access_write && (word == EVENT_CLEAR);
  assign clear                = write_clear ? access_write_data[7:0] : 8'd0;

  // --------------------------------------------------------------------------
  // Pending, overflow and first SA per bank
  // --------------------------------------------------------------------------

  // A clear and an event in the same cycle leave the event pending
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending  <= '0;
      overflow <= '0;
      event_sa <= '0;
    end else begin
      for (int bank = 0; bank < 8; bank++) begin
        if (hit[bank] && (!pending[bank] || clear[bank])) begin
          event_sa[bank] <= hit_sa[bank];
        end
        pending[bank]  <= (pending[bank] && !clear[bank]) || hit[bank];
        overflow[bank] <= (overflow[bank] && !clear[bank])
                       || (hit[bank] && pending[bank] && !clear[bank]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Threshold register, staged low word
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (write_threshold_low) begin
      threshold_staged <= access_write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      threshold <= '0;
    end else if (write_threshold_high) begin
      threshold <= {access_write_data, threshold_staged};
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic read;

  assign read = access_valid && !access_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      threshold_read_high <= '0;
    end else if (read && (word == THRESH_LO)) begin
      threshold_read_high <= threshold[63:32];
    end
  end

  always_ff @(posedge clk) begin
    access_read_data <= 32'd0;
    if (read) begin
      if (word == THRESH_LO) begin
        access_read_data <= threshold[31:0];
      end else if (word == THRESH_HI) begin
        access_read_data <= threshold_read_high;
      end else if (word == EVENT_OVERFLOW) begin
        access_read_data <= {24'd0, overflow};
      end else if (word[5:3] == EVENT_SA_BLOCK) begin
        access_read_data <= {pending[word[2:0]], 21'd0, event_sa[word[2:0]]};
      end
    end
  end

endmodule
