// ----------------------------------------------------------------------------
// secy_mbist_ctrl.sv : memory test sequencer and PN bank March C- engine
// ----------------------------------------------------------------------------

module secy_mbist_ctrl (
  input  logic              clk,
  input  logic              rst_n,

  // TAP command, tck domain
  input  logic              command,

  // Drain
  output logic              bist_hold,
  output logic              bist_active,
  output logic              grant_enable,
  input  logic [3:0]        port_idle,
  input  logic              queues_empty,
  input  logic [7:0]        bank_busy,
  input  logic              config_idle,

  // Partition engines
  output logic              port_start,
  input  logic [3:0]        port_done,
  input  logic [3:0][1:0]   port_fail,

  // PN bank test inputs and registered read data
  output logic              bank_select,
  output logic              bank_read,
  output logic              bank_write,
  output logic [6:0]        bank_address,
  output logic              bank_pattern,
  input  logic [7:0][63:0]  bank_read_data,

  // Status
  output logic              status_done,
  output logic              status_busy,
  output logic [15:0]       status_fail
);

  // --------------------------------------------------------------------------
  // Start command
  // --------------------------------------------------------------------------

  logic command_sync;
  logic command_previous;
  logic command_rise;

  secy_sync #(.WIDTH(1)) u_command_sync (
    .clk      (clk),
    .async_in (command),
    .sync_out (command_sync)
  );

  // The previous value resets high, so a command still set across a core
  // reset does not start a second run
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_previous <= 1'b1;
    end else begin
      command_previous <= command_sync;
    end
  end

  assign command_rise = command_sync && !command_previous;

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    MARCH,
    COLLECT
  } state_t;

  state_t     state;
  logic [6:0] drain_count;
  logic       drained;
  logic       march_done;

  assign drained = (drain_count == 7'd0)
                && (port_idle == 4'hF)
                && queues_empty
                && (bank_busy == 8'd0)
                && config_idle;

  // The drain lasts at least 128 cycles, which covers the partitions'
  // admission lag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= IDLE;
      drain_count  <= 7'd0;
      bist_hold    <= 1'b0;
      bist_active  <= 1'b0;
      grant_enable <= 1'b1;
      bank_select  <= 1'b0;
      port_start   <= 1'b0;
      status_done  <= 1'b0;
      status_busy  <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (command_rise) begin
            state       <= DRAIN;
            drain_count <= 7'd127;
            bist_hold   <= 1'b1;
            bist_active <= 1'b1;
            status_done <= 1'b0;
            status_busy <= 1'b1;
          end
        end
        DRAIN: begin
          if (drain_count != 7'd0) begin
            drain_count <= drain_count - 7'd1;
          end
          if (drained) begin
            state        <= MARCH;
            grant_enable <= 1'b0;
            bank_select  <= 1'b1;
            port_start   <= 1'b1;
          end
        end
        MARCH: begin
          if (march_done && (port_done == 4'hF)) begin
            state <= COLLECT;
          end
        end
        COLLECT: begin
          state        <= IDLE;
          bist_hold    <= 1'b0;
          bist_active  <= 1'b0;
          grant_enable <= 1'b1;
          bank_select  <= 1'b0;
          port_start   <= 1'b0;
          status_done  <= 1'b1;
          status_busy  <= 1'b0;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // March C- engine
  // --------------------------------------------------------------------------

  // Elements: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) down(r0)
  logic [2:0] element;
  logic [6:0] address;
  logic       second_operation;
  logic       engine_running;
  logic       operation_read;
  logic       element_down;
  logic       element_last_operation;
  logic       element_end;

  assign operation_read         = (element != 3'd0) && !second_operation;
  assign element_down           = (element >= 3'd3);
  assign element_last_operation = (element == 3'd0) || (element == 3'd5) || second_operation;
  assign element_end            = element_last_operation
                               && (element_down ? (address == 7'd0) : (address == 7'd127));

  logic start_engine;

  assign start_engine = (state == DRAIN) && drained;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_running   <= 1'b0;
      element          <= 3'd0;
      address          <= 7'd0;
      second_operation <= 1'b0;
    end else if (start_engine) begin
      engine_running   <= 1'b1;
      element          <= 3'd0;
      address          <= 7'd0;
      second_operation <= 1'b0;
    end else if (engine_running) begin
      if (!element_last_operation) begin
        second_operation <= 1'b1;
      end else begin
        second_operation <= 1'b0;
        if (element_end) begin
          if (element == 3'd5) begin
            engine_running <= 1'b0;
          end
          element <= element + 3'd1;
          address <= (element >= 3'd2) ? 7'd127 : 7'd0;
        end else if (element_down) begin
          address <= address - 7'd1;
        end else begin
          address <= address + 7'd1;
        end
      end
    end
  end

  // Registered test inputs, the read value is the inverse of the write value
  // within an element
  logic read_expect;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_read  <= 1'b0;
      bank_write <= 1'b0;
    end else begin
      bank_read  <= engine_running && operation_read;
      bank_write <= engine_running && !operation_read;
    end
  end

  always_ff @(posedge clk) begin
    bank_address <= address;
    bank_pattern <= element[0];
    read_expect  <= !element[0];
  end

  // --------------------------------------------------------------------------
  // Compare
  // --------------------------------------------------------------------------

  // A read issued at edge n is sampled by the SRAM at n+1 and registered in
  // the bank at n+2
  logic       check_sampled;
  logic       check_registered;
  logic       expect_sampled;
  logic       expect_registered;
  logic [1:0] tail_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_sampled    <= 1'b0;
      check_registered <= 1'b0;
    end else begin
      check_sampled    <= bank_read;
      check_registered <= check_sampled;
    end
  end

  always_ff @(posedge clk) begin
    expect_sampled    <= read_expect;
    expect_registered <= expect_sampled;
  end

  logic [7:0] bank_fail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_fail <= 8'd0;
    end else if (start_engine) begin
      bank_fail <= 8'd0;
    end else if (check_registered) begin
      for (int bank = 0; bank < 8; bank++) begin
        if (bank_read_data[bank] != {64{expect_registered}}) begin
          bank_fail[bank] <= 1'b1;
        end
      end
    end
  end

  // The last compare ends three cycles after the engine stops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_count <= 2'd0;
    end else if (engine_running) begin
      tail_count <= 2'd3;
    end else if (tail_count != 2'd0) begin
      tail_count <= tail_count - 2'd1;
    end
  end

  assign march_done = !engine_running && (tail_count == 2'd0);

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  // No reset, because rst_n clears done alone and the TAP may still see done
  // high for two tck edges. The bits change only from the end of a drain to
  // the end of its run, and a run starts from an MBIST_CTRL update, so the TAP
  // has scanned another instruction and seen done low before it can capture
  // them.
  always_ff @(posedge clk) begin
    if (start_engine) begin
      status_fail <= 16'd0;
    end else if (state == COLLECT) begin
      status_fail <= {port_fail, bank_fail};
    end
  end

endmodule
