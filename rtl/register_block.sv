module register_block #(
  parameter int NOISE_STAGES = 3
) (
  input  logic                         reg_clock,
  input  logic                         reg_reset_n,
  input  logic                         reg_req,
  input  logic                         reg_write,
  input  logic [11:0]                  reg_addr,
  input  logic [31:0]                  reg_wdata,
  output logic                         reg_ack,
  output logic [31:0]                  reg_rdata,
  input  logic                         core_clock,
  input  logic                         core_reset_n,
  input  logic                         core_reset_seen_n,
  output logic                         noise_enable,
  output logic                         offset_binary,
  output logic [15:0]                  gain_ii,
  output logic [15:0]                  gain_iq,
  output logic [15:0]                  gain_qi,
  output logic [15:0]                  gain_qq,
  output logic [15:0]                  offset_i,
  output logic [15:0]                  offset_q,
  output logic [31:0]                  frequency,
  output logic [3:0]                   noise_shift,
  output logic [31:0]                  noise_seed,
  output logic [NOISE_STAGES-1:0][3:0] iir_shift,
  output logic [NOISE_STAGES-1:0][1:0] ratio_select,
  input  logic                         strobe_refused,
  input  logic [3:0]                   lane_lost,
  input  logic [3:0]                   overflow_seen,
  input  logic [3:0]                   underflow_seen,
  input  logic [3:0]                   lane_aligned,
  input  logic [1:0]                   link_state,
  output logic                         access_valid,
  output logic                         access_write,
  output logic [11:0]                  access_address,
  output logic [31:0]                  access_wdata,
  input  logic                         access_done,
  input  logic [31:0]                  access_rdata
);

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h001;
  localparam logic [11:0] ADDRESS_STATUS = 12'h002;
  localparam logic [11:0] ADDRESS_MATRIX_I = 12'h004;
  localparam logic [11:0] ADDRESS_MATRIX_Q = 12'h005;
  localparam logic [11:0] ADDRESS_OFFSET = 12'h006;
  localparam logic [11:0] ADDRESS_FREQUENCY = 12'h008;
  localparam logic [11:0] ADDRESS_NOISE_SHIFT = 12'h009;
  localparam logic [11:0] ADDRESS_NOISE_SEED = 12'h00A;
  localparam logic [11:0] ADDRESS_STAGE = 12'h010;
  localparam logic [31:0] IDENTITY = 32'h49510100 | 32'(NOISE_STAGES);

  // register side
  logic        request;
  logic        reg_ready;
  logic        held_write;
  logic [11:0] held_address;
  logic [31:0] held_wdata;
  logic        core_ready;
  logic        core_busy;
  logic        core_ack;
  logic [31:0] read_data;

  register_port u_port (
    .reg_clock    (reg_clock),
    .reg_reset_n  (reg_reset_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .request      (request),
    .reg_ready    (reg_ready),
    .held_write   (held_write),
    .held_address (held_address),
    .held_wdata   (held_wdata),
    .core_reset_seen_n (core_reset_seen_n),
    .core_ready   (core_ready),
    .core_busy    (core_busy),
    .core_ack     (core_ack),
    .read_data    (read_data)
  );

  // register side levels
  logic request_seen;
  logic reg_ready_seen;

  synchronizer u_request_sync (.clock(core_clock), .reset_n(core_reset_n), .data_in(request), .data_out(request_seen));
  synchronizer u_reg_ready_sync (.clock(core_clock), .reset_n(core_reset_n), .data_in(reg_ready), .data_out(reg_ready_seen));

  // own ready level
  // The first two samples after reset are the synchronizer's reset value, so the
  // request must be seen low four times before the core declares itself ready.
  logic [1:0] quiet_count;

  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      quiet_count <= '0;
      core_ready <= 1'b0;
    end else if (!core_ready) begin
      if (request_seen) begin
        quiet_count <= '0;
      end else if (quiet_count != 2'd3) begin
        quiet_count <= quiet_count + 2'd1;
      end else begin
        core_ready <= 1'b1;
      end
    end
  end

  // transfer steps
  logic accept;
  logic executing;
  logic waiting;
  logic finish;
  logic table_window;
  logic stage_window;
  logic access_window;

  assign accept = core_ready && reg_ready_seen && request_seen && !core_busy;
  assign finish = (executing && !access_window) || (waiting && access_done);

  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      core_busy <= 1'b0;
      core_ack <= 1'b0;
      executing <= 1'b0;
      waiting <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      executing <= accept;
      access_valid <= executing && access_window;
      if (executing && access_window) begin
        waiting <= 1'b1;
      end else if (access_done) begin
        waiting <= 1'b0;
      end
      if (accept) begin
        core_busy <= 1'b1;
      end else if (core_ack && !request_seen) begin
        core_busy <= 1'b0;
      end
      if (finish) begin
        core_ack <= 1'b1;
      end else if (!request_seen) begin
        core_ack <= 1'b0;
      end
    end
  end

  // held copy of the transfer, also the access bus
  always_ff @(posedge core_clock) begin
    if (accept) begin
      access_write <= held_write;
      access_address <= held_address;
      access_wdata <= held_wdata;
    end
  end

  // access bus windows
  assign table_window = access_address[11:10] == 2'b01;
  assign stage_window = access_address[11] && int'(access_address[10:9]) < NOISE_STAGES;
  assign access_window = table_window || stage_window;

  // local registers
  logic write_strobe;
  logic write_status;
  logic [31:0] status;
  logic [31:0] local_rdata;
  logic        status_refused;
  logic [3:0]  status_lost;
  logic [3:0]  status_overflow;
  logic [3:0]  status_underflow;

  assign write_strobe = executing && access_write;
  assign write_status = write_strobe && access_address == ADDRESS_STATUS;

  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      noise_enable <= 1'b0;
      offset_binary <= 1'b0;
      gain_ii <= 16'h4000;
      gain_iq <= 16'h0000;
      gain_qi <= 16'h0000;
      gain_qq <= 16'h4000;
      offset_i <= 16'h0000;
      offset_q <= 16'h0000;
      frequency <= 32'd0;
      noise_shift <= 4'd0;
      noise_seed <= 32'd1;
    end else if (write_strobe) begin
      case (access_address)
        ADDRESS_CONTROL: begin
          noise_enable <= access_wdata[0];
          offset_binary <= access_wdata[1];
        end
        ADDRESS_MATRIX_I: begin
          gain_ii <= access_wdata[15:0];
          gain_iq <= access_wdata[31:16];
        end
        ADDRESS_MATRIX_Q: begin
          gain_qi <= access_wdata[15:0];
          gain_qq <= access_wdata[31:16];
        end
        ADDRESS_OFFSET: begin
          offset_i <= access_wdata[15:0];
          offset_q <= access_wdata[31:16];
        end
        ADDRESS_FREQUENCY: begin
          frequency <= access_wdata;
        end
        ADDRESS_NOISE_SHIFT: begin
          noise_shift <= access_wdata[3:0];
        end
        ADDRESS_NOISE_SEED: begin
          noise_seed <= access_wdata;
        end
        default: begin
        end
      endcase
    end
  end

  // sticky status, an event wins over a clear in the same cycle
  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      status_refused <= 1'b0;
      status_lost <= '0;
      status_overflow <= '0;
      status_underflow <= '0;
    end else begin
      status_refused <= (status_refused && !(write_status && access_wdata[0])) || strobe_refused;
      status_lost <= (status_lost & ~({4{write_status}} & access_wdata[7:4])) | lane_lost;
      status_overflow <= (status_overflow & ~({4{write_status}} & access_wdata[11:8])) | overflow_seen;
      status_underflow <= (status_underflow & ~({4{write_status}} & access_wdata[15:12])) | underflow_seen;
    end
  end

  assign status = {10'd0, link_state, lane_aligned, status_underflow, status_overflow, status_lost, 3'd0, status_refused};

  // stage registers, written only while the noise path is stopped
  for (genvar stage = 0; stage < NOISE_STAGES; stage++) begin : g_stage
    logic       write_stage;
    logic [3:0] stage_iir_shift;

    assign write_stage = write_strobe && !noise_enable && access_address == ADDRESS_STAGE + 12'(stage);

    always_ff @(posedge core_clock or negedge core_reset_n) begin
      if (!core_reset_n) begin
        stage_iir_shift <= 4'd0;
      end else if (write_stage) begin
        stage_iir_shift <= access_wdata[3:0];
      end
    end

    assign iir_shift[stage] = stage_iir_shift;

    if (stage == 0) begin : g_fastest
      assign ratio_select[stage] = 2'd0;
    end else begin : g_ratio
      logic [1:0] stage_ratio;

      always_ff @(posedge core_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
          stage_ratio <= 2'd3;
        end else if (write_stage) begin
          stage_ratio <= access_wdata[5:4];
        end
      end

      assign ratio_select[stage] = stage_ratio;
    end
  end

  // local read data
  always_comb begin
    case (access_address)
      ADDRESS_ID: local_rdata = IDENTITY;
      ADDRESS_CONTROL: local_rdata = {30'd0, offset_binary, noise_enable};
      ADDRESS_STATUS: local_rdata = status;
      ADDRESS_MATRIX_I: local_rdata = {gain_iq, gain_ii};
      ADDRESS_MATRIX_Q: local_rdata = {gain_qq, gain_qi};
      ADDRESS_OFFSET: local_rdata = {offset_q, offset_i};
      ADDRESS_FREQUENCY: local_rdata = frequency;
      ADDRESS_NOISE_SHIFT: local_rdata = {28'd0, noise_shift};
      ADDRESS_NOISE_SEED: local_rdata = noise_seed;
      default: local_rdata = '0;
    endcase
    for (int stage = 0; stage < NOISE_STAGES; stage++) begin
      if (access_address == ADDRESS_STAGE + 12'(stage)) begin
        local_rdata = {26'd0, ratio_select[stage], iir_shift[stage]};
      end
    end
  end

  // read data held for the register side
  always_ff @(posedge core_clock) begin
    if (executing) begin
      read_data <= local_rdata;
    end else if (waiting && access_done) begin
      read_data <= access_rdata;
    end
  end

endmodule
