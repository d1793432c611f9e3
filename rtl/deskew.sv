module deskew (
  input  logic            clock,
  input  logic            reset_n,
  input  logic            release_strobe,
  input  logic            offset_binary,

  output logic [3:0]      run,
  input  logic [3:0]      ack,
  input  logic [3:0]      aligned,
  input  logic [3:0]      overflow,
  input  logic [3:0]      not_empty,
  input  logic [3:0][15:0] read_word,
  output logic            read_enable,
  output logic [3:0]      pointer_step,
  input  logic [3:0]      pointer_zero,

  output logic [63:0]     pair_out,
  output logic            valid_out,
  output logic            release_pulse,
  output logic            link_running,
  output logic            strobe_refused,
  output logic [3:0]      lost,
  output logic [3:0]      overflow_seen,
  output logic [3:0]      underflow_seen,
  output logic [1:0]      link_state
);

  typedef enum logic [1:0] {
    STOP    = 2'd0,
    ARM     = 2'd1,
    ARMED   = 2'd2,
    RUNNING = 2'd3
  } link_state_t;

  link_state_t state;
  link_state_t state_next;

  // strobe register
  logic strobe_sampled;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      strobe_sampled <= 1'b0;
    end else begin
      strobe_sampled <= release_strobe;
    end
  end

  // lane faults
  logic [3:0] lane_lost;
  logic [3:0] lane_empty;
  logic       acks_cleared;
  logic       arm_fault;
  logic       armed_fault;
  logic       running_fault;

  assign lane_lost = ~aligned | ack;
  assign lane_empty = ~not_empty;

  // a lane that is not yet aligned is normal in ARM, so there only a returning ack, an overflow
  // or words from a lane that has dropped alignment again stop the link
  assign arm_fault = (acks_cleared && |ack) || |overflow || |(not_empty & ~aligned);
  assign armed_fault = |lane_lost || |overflow;
  assign running_fault = armed_fault || |lane_empty;

  // release decision
  logic accept;
  logic refuse;

  assign accept = strobe_sampled && (state == ARMED) && !armed_fault && &not_empty;
  assign refuse = strobe_sampled && (state != RUNNING) && !accept;
  assign read_enable = accept || ((state == RUNNING) && !running_fault);

  // pointer clearing and settle time
  logic       pointers_cleared;
  logic [2:0] settle_count;

  assign pointers_cleared = &ack && &pointer_zero;
  assign pointer_step = (state == STOP) ? (ack & ~pointer_zero) : 4'b0000;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      settle_count <= '0;
    end else if ((state == STOP) && pointers_cleared) begin
      settle_count <= settle_count + 3'd1;
    end else begin
      settle_count <= '0;
    end
  end

  // link state machine
  always_comb begin
    state_next = state;
    case (state)
      STOP: begin
        if (pointers_cleared && (settle_count == 3'd7)) begin
          state_next = ARM;
        end
      end
      ARM: begin
        if (arm_fault) begin
          state_next = STOP;
        end else if (!(|ack) && &aligned) begin
          state_next = ARMED;
        end
      end
      ARMED: begin
        if (armed_fault) begin
          state_next = STOP;
        end else if (accept) begin
          state_next = RUNNING;
        end
      end
      default: begin
        if (running_fault) begin
          state_next = STOP;
        end
      end
    endcase
  end

  logic run_level;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= STOP;
      run_level <= 1'b0;
      acks_cleared <= 1'b0;
    end else begin
      state <= state_next;
      run_level <= state_next != STOP;
      acks_cleared <= (state == ARM) && (state_next == ARM) && (acks_cleared || !(|ack));
    end
  end

  assign run = {4{run_level}};
  assign link_state = state;
  assign link_running = state == RUNNING;

  // status pulses, loss ahead of overflow ahead of underflow
  logic stop_lost;
  logic stop_overflow;
  logic stop_underflow;

  assign stop_lost = (state == RUNNING) && |lane_lost;
  assign stop_overflow = (state == RUNNING) && !(|lane_lost) && |overflow;
  assign stop_underflow = (state == RUNNING) && !(|lane_lost) && !(|overflow);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      release_pulse <= 1'b0;
      strobe_refused <= 1'b0;
      lost <= '0;
      overflow_seen <= '0;
      underflow_seen <= '0;
    end else begin
      release_pulse <= accept;
      strobe_refused <= refuse;
      lost <= stop_lost ? lane_lost : 4'b0000;
      overflow_seen <= stop_overflow ? overflow : 4'b0000;
      underflow_seen <= stop_underflow ? lane_empty : 4'b0000;
    end
  end

  // deskew register, sample path cycle 1
  logic [3:0][15:0] lane_word;
  logic             lane_valid;

  always_ff @(posedge clock) begin
    if (read_enable) begin
      lane_word <= read_word;
    end
  end

  // lane-to-sample mapping, sample path cycle 2
  logic [15:0] sign_flip;

  assign sign_flip = {offset_binary, 15'd0};

  always_ff @(posedge clock) begin
    pair_out[15:0] <= lane_word[0] ^ sign_flip;
    pair_out[31:16] <= lane_word[1] ^ sign_flip;
    pair_out[47:32] <= lane_word[2] ^ sign_flip;
    pair_out[63:48] <= lane_word[3] ^ sign_flip;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      lane_valid <= 1'b0;
      valid_out <= 1'b0;
    end else begin
      lane_valid <= read_enable;
      valid_out <= lane_valid;
    end
  end

endmodule
