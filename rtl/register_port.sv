module register_port (
  input  logic        reg_clock,
  input  logic        reg_reset_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        request,
  output logic        reg_ready,
  output logic        held_write,
  output logic [11:0] held_address,
  output logic [31:0] held_wdata,
  input  logic        core_reset_seen_n,
  input  logic        core_ready,
  input  logic        core_busy,
  input  logic        core_ack,
  input  logic [31:0] read_data
);

  localparam logic [4:0] SETTLE_CYCLES = 5'd16;

  // core levels
  logic core_ready_seen;
  logic core_busy_seen;
  logic core_ack_seen;
  logic core_idle_seen;

  synchronizer u_core_ready_sync (.clock(reg_clock), .reset_n(reg_reset_n), .data_in(core_ready), .data_out(core_ready_seen));
  synchronizer u_core_busy_sync (.clock(reg_clock), .reset_n(reg_reset_n), .data_in(core_busy), .data_out(core_busy_seen));
  synchronizer u_core_ack_sync (.clock(reg_clock), .reset_n(reg_reset_n), .data_in(core_ack), .data_out(core_ack_seen));

  assign core_idle_seen = !core_busy_seen && !core_ack_seen;

  // settling time after either reset
  // The count restarts from this side's reset and whenever the core is seen not ready,
  // so no request is taken until 16 cycles after both sides have left reset.
  logic [4:0] settle_count;
  logic       settled;

  assign settled = settle_count == SETTLE_CYCLES;

  always_ff @(posedge reg_clock or negedge reg_reset_n) begin
    if (!reg_reset_n) begin
      settle_count <= '0;
    end else if (!core_ready_seen || !core_reset_seen_n) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 5'd1;
    end
  end

  // own ready level
  // Set only once the core is seen idle after this side's reset, so the acknowledge
  // of a transfer abandoned by that reset never answers a new request.
  always_ff @(posedge reg_clock or negedge reg_reset_n) begin
    if (!reg_reset_n) begin
      reg_ready <= 1'b0;
    end else if (core_ready_seen && core_idle_seen) begin
      reg_ready <= 1'b1;
    end
  end

  // transfer steps
  logic releasing;
  logic take;
  logic restart;
  logic finish;

  assign take = !request && !releasing && reg_ready && settled && core_ready_seen && core_idle_seen && reg_req;
  assign restart = request && (!core_ready_seen || !core_reset_seen_n);
  assign finish = request && core_ready_seen && core_reset_seen_n && core_ack_seen;

  // The core's reset reaches this side at once through its own reset synchronizer, so no
  // acknowledge rises once the core reset is asserted. The transfer is then restarted and
  // carried out again after the reset.

  // A request whose acknowledge has not come when the core is seen not ready is dropped
  // and taken again from the port, so the core carries it out after its reset.
  always_ff @(posedge reg_clock or negedge reg_reset_n) begin
    if (!reg_reset_n) begin
      request <= 1'b0;
      releasing <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= finish;
      if (take) begin
        request <= 1'b1;
      end else if (restart || finish) begin
        request <= 1'b0;
      end
      if (finish) begin
        releasing <= 1'b1;
      end else if (!core_ack_seen) begin
        releasing <= 1'b0;
      end
    end
  end

  always_ff @(posedge reg_clock or negedge reg_reset_n) begin
    if (!reg_reset_n) begin
      reg_rdata <= '0;
    end else if (finish && !held_write) begin
      reg_rdata <= read_data;
    end else begin
      reg_rdata <= '0;
    end
  end

  // held transfer
  always_ff @(posedge reg_clock) begin
    if (take) begin
      held_write <= reg_write;
      held_address <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

endmodule
