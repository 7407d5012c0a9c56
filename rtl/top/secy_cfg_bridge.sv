// ----------------------------------------------------------------------------
// secy_cfg_bridge.sv : APB to core register access handshake
// ----------------------------------------------------------------------------

module secy_cfg_bridge (
  // APB side
  input  logic              pclk,
  input  logic              apb_rst_n,
  input  logic              start,
  input  logic              write,
  input  logic [15:0]       address,
  input  logic [31:0]       write_data,
  output logic              ready,
  output logic              done,
  output logic              error,
  output logic [31:0]       read_data,
  output logic              core_alive,

  // Core side
  input  logic              clk,
  input  logic              rst_n,
  input  logic              bist_active,
  output logic              idle,

  // Threshold and event registers
  output logic              event_access_valid,
  output logic              event_access_write,
  output logic [7:0]        event_access_offset,
  output logic [31:0]       event_access_write_data,
  input  logic [31:0]       event_read_data,

  // PN store register path
  output logic              pn_request_valid,
  output logic              pn_request_write,
  output logic [9:0]        pn_request_sa,
  output logic [63:0]       pn_request_word,
  input  logic              pn_request_grant,
  input  logic              pn_response_valid,
  input  logic [63:0]       pn_response_word,

  // Partition configuration buses
  output logic [3:0]        cfg_valid,
  output logic              cfg_write,
  output logic [9:0]        cfg_addr,
  output logic [31:0]       cfg_wdata,
  input  logic [3:0]        cfg_ready,
  input  logic [3:0]        cfg_rvalid,
  input  logic [3:0][31:0]  cfg_rdata
);

  // --------------------------------------------------------------------------
  // APB side
  // --------------------------------------------------------------------------

  logic        request;
  logic        waiting;
  logic [2:0]  settle;
  logic        hold_write;
  logic [15:0] hold_address;
  logic [31:0] hold_data;
  logic        core_busy;
  logic        core_acknowledge;
  logic        core_reset;
  logic [31:0] core_read_data;
  logic        busy_sync;
  logic        acknowledge_sync;
  logic        core_reset_sync;
  logic        reset_seen;

  secy_sync #(.WIDTH(3)) u_core_sync (
    .clk      (pclk),
    .async_in ({core_busy, core_acknowledge, core_reset}),
    .sync_out ({busy_sync, acknowledge_sync, core_reset_sync})
  );

  // Core reset seen, also the echo that clears the core's reset flag
  always_ff @(posedge pclk) begin
    reset_seen <= core_reset_sync;
  end

  // After the request falls the core may still take it for a few clk
  // cycles, and its busy flag needs two pclk edges to arrive. A new request
  // waits out this settle time, so that a late busy is never missed after a
  // completion, an error or an APB reset. It is also held while a core
  // reset is seen, so that the echo has left the core's synchronizer before
  // the next request arrives there.
  assign ready      = !waiting && !busy_sync && (settle == 3'd0);
  assign done       = waiting && (acknowledge_sync || reset_seen);
  assign error      = reset_seen;
  assign read_data  = reset_seen ? 32'd0 : core_read_data;
  assign core_alive = !reset_seen;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      request <= 1'b0;
      waiting <= 1'b0;
      settle  <= 3'd4;
    end else if (start) begin
      request <= 1'b1;
      waiting <= 1'b1;
    end else if (done || reset_seen) begin
      request <= 1'b0;
      waiting <= 1'b0;
      settle  <= 3'd4;
    end else if (settle != 3'd0) begin
      settle <= settle - 3'd1;
    end
  end

  // Held until the next start
  always_ff @(posedge pclk) begin
    if (start) begin
      hold_write   <= write;
      hold_address <= address;
      hold_data    <= write_data;
    end
  end

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    EVENT,
    PN_REQUEST,
    PN_RESPONSE,
    PORT_REQUEST,
    PORT_RESPONSE,
    ACKNOWLEDGE
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        request_sync;
  logic        reset_seen_sync;
  logic        request_low_seen;
  logic        take;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_data;
  logic [31:0] pn_staged_low;
  logic [31:0] pn_read_high;
  logic [1:0]  port;

  secy_sync #(.WIDTH(2)) u_request_sync (
    .clk      (clk),
    .async_in ({request, reset_seen}),
    .sync_out ({request_sync, reset_seen_sync})
  );

  // A core reset is held until pclk has seen it, so that even a short one
  // ends the access in flight with an error
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_reset <= 1'b1;
    end else if (reset_seen_sync) begin
      core_reset <= 1'b0;
    end
  end

  // A request still high from before a reset may already have been served,
  // so after a reset a request is taken only once it has been seen low
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_low_seen <= 1'b0;
    end else if (!request_sync) begin
      request_low_seen <= 1'b1;
    end
  end

  assign take = (state == IDLE) && request_sync && request_low_seen && !bist_active;

  // Access fields, captured from the held APB side registers
  always_ff @(posedge clk) begin
    if (take) begin
      access_write   <= hold_write;
      access_address <= hold_address;
      access_data    <= hold_data;
    end
  end

  logic is_event;
  logic is_pn;
  logic is_pn_high;

  assign is_event   = (access_address[15:8] == 8'h01);
  assign is_pn      = (access_address[15:13] == 3'b001);
  assign is_pn_high = access_address[2];
  assign port       = access_address[13:12];

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (take) begin
          state_next = DECODE;
        end
      end
      DECODE: begin
        if (is_event) begin
          state_next = EVENT;
        end else if (is_pn) begin
          if (is_pn_high == access_write) begin
            state_next = PN_REQUEST;
          end else begin
            state_next = ACKNOWLEDGE;
          end
        end else begin
          state_next = PORT_REQUEST;
        end
      end
      EVENT: begin
        state_next = ACKNOWLEDGE;
      end
      PN_REQUEST: begin
        if (pn_request_grant) begin
          state_next = PN_RESPONSE;
        end
      end
      PN_RESPONSE: begin
        if (pn_response_valid) begin
          state_next = ACKNOWLEDGE;
        end
      end
      PORT_REQUEST: begin
        if (cfg_ready[port]) begin
          state_next = PORT_RESPONSE;
        end
      end
      PORT_RESPONSE: begin
        if (cfg_rvalid[port]) begin
          state_next = ACKNOWLEDGE;
        end
      end
      ACKNOWLEDGE: begin
        if (!request_sync) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state            <= IDLE;
      core_busy        <= 1'b0;
      core_acknowledge <= 1'b0;
      cfg_valid        <= 4'd0;
    end else begin
      state            <= state_next;
      core_busy        <= (state_next != IDLE);
      core_acknowledge <= (state_next == ACKNOWLEDGE);
      if ((state == DECODE) && !is_event && !is_pn) begin
        cfg_valid[port] <= 1'b1;
      end else if (state == PORT_REQUEST) begin
        cfg_valid <= cfg_valid & ~cfg_ready;
      end
    end
  end

  // PN staging: the low word waits for the high word's write, and a low
  // word read keeps the high half for the next read
  always_ff @(posedge clk) begin
    if ((state == DECODE) && is_pn && !is_pn_high && access_write) begin
      pn_staged_low <= access_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pn_read_high <= 32'd0;
    end else if ((state == PN_RESPONSE) && pn_response_valid && !access_write) begin
      pn_read_high <= pn_response_word[63:32];
    end
  end

  // Read data, stable while acknowledged
  always_ff @(posedge clk) begin
    case (state)
      DECODE: begin
        if (is_pn && is_pn_high && !access_write) begin
          core_read_data <= pn_read_high;
        end else begin
          core_read_data <= 32'd0;
        end
      end
      EVENT: begin
        core_read_data <= event_read_data;
      end
      PN_RESPONSE: begin
        if (pn_response_valid && !access_write) begin
          core_read_data <= pn_response_word[31:0];
        end
      end
      PORT_RESPONSE: begin
        if (cfg_rvalid[port]) begin
          core_read_data <= cfg_rdata[port];
        end
      end
      default: begin
      end
    endcase
  end

  assign idle = (state == IDLE) || (state == ACKNOWLEDGE);

  // Register buses
  assign event_access_valid      = (state == DECODE) && is_event;
  assign event_access_write      = access_write;
  assign event_access_offset     = access_address[7:0];
  assign event_access_write_data = access_data;

  assign pn_request_valid = (state == PN_REQUEST);
  assign pn_request_write = access_write;
  assign pn_request_sa    = access_address[12:3];
  assign pn_request_word  = {access_data, pn_staged_low};

  assign cfg_write = access_write;
  assign cfg_addr  = access_address[11:2];
  assign cfg_wdata = access_data;

endmodule
