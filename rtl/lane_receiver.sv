module lane_receiver (
  input  logic        lane_clock,
  input  logic        lane_reset_n,
  input  logic [15:0] lane_data,
  input  logic [1:0]  lane_ctrl,

  input  logic        core_clock,
  input  logic        core_reset_n,
  input  logic        run,
  output logic        ack,
  output logic        aligned,
  output logic        overflow,
  output logic        not_empty,
  output logic [15:0] read_word,
  input  logic        read_enable,
  input  logic        pointer_step,
  output logic        pointer_zero
);

  typedef enum logic [1:0] {
    STOPPED = 2'd0,
    SEARCH  = 2'd1,
    ALIGNED = 2'd2,
    LOST    = 2'd3
  } lane_state_t;

  localparam logic [15:0] MARKER = 16'hBCBC;
  localparam logic [15:0] RESTART = 16'h3C3C;

  // input register
  logic [15:0] word;
  logic [1:0]  word_ctrl;

  always_ff @(posedge lane_clock) begin
    word <= lane_data;
    word_ctrl <= lane_ctrl;
  end

  logic marker_seen;
  logic restart_seen;

  assign marker_seen = (word_ctrl == 2'b11) && (word == MARKER);
  assign restart_seen = (word_ctrl == 2'b11) && (word == RESTART);

  // lane side of the crossings
  logic       run_synced;
  logic [4:0] read_pointer;
  logic [4:0] read_pointer_synced;
  logic [4:0] write_pointer;
  logic [4:0] write_pointer_synced;

  synchronizer u_run_sync (
    .clock    (lane_clock),
    .reset_n  (lane_reset_n),
    .data_in  (run),
    .data_out (run_synced)
  );

  synchronizer #(.WIDTH(5)) u_read_pointer_sync (
    .clock    (lane_clock),
    .reset_n  (lane_reset_n),
    .data_in  (read_pointer),
    .data_out (read_pointer_synced)
  );

  // lane state machine
  lane_state_t state;
  lane_state_t state_next;
  logic        write_zero;
  logic        full;
  logic        ack_level;
  logic        aligned_level;
  logic        overflow_level;

  always_comb begin
    state_next = state;
    if (!run_synced) begin
      state_next = STOPPED;
    end else begin
      case (state)
        STOPPED: begin
          if (ack_level) begin
            state_next = SEARCH;
          end
        end
        SEARCH: begin
          if (marker_seen) begin
            state_next = ALIGNED;
          end
        end
        ALIGNED: begin
          if (restart_seen) begin
            state_next = LOST;
          end
        end
        default: begin
          state_next = state;
        end
      endcase
    end
  end

  always_ff @(posedge lane_clock or negedge lane_reset_n) begin
    if (!lane_reset_n) begin
      state <= STOPPED;
    end else begin
      state <= state_next;
    end
  end

  // buffer writes and pointer clearing
  logic word_store;
  logic word_dropped;
  logic clearing;

  assign word_store = ((state == ALIGNED) && !overflow_level && !full) || ((state == LOST) && !full);
  assign word_dropped = (state == ALIGNED) && full;
  assign clearing = (state == STOPPED) && !write_zero;

  // status levels toward the core
  always_ff @(posedge lane_clock or negedge lane_reset_n) begin
    if (!lane_reset_n) begin
      ack_level <= 1'b0;
      aligned_level <= 1'b0;
      overflow_level <= 1'b0;
    end else begin
      ack_level <= (state_next == STOPPED) && write_zero;
      aligned_level <= state_next == ALIGNED;
      if (state_next == STOPPED) begin
        overflow_level <= 1'b0;
      end else if (word_dropped) begin
        overflow_level <= 1'b1;
      end
    end
  end

  elastic_buffer u_buffer (
    .write_clock          (lane_clock),
    .write_reset_n        (lane_reset_n),
    .write_enable         (word_store),
    .write_advance        (word_store || clearing),
    .write_word           (word),
    .read_pointer_synced  (read_pointer_synced),
    .write_pointer        (write_pointer),
    .write_zero           (write_zero),
    .full                 (full),
    .read_clock           (core_clock),
    .read_reset_n         (core_reset_n),
    .read_advance         (read_enable || pointer_step),
    .write_pointer_synced (write_pointer_synced),
    .read_pointer         (read_pointer),
    .read_word            (read_word),
    .read_zero            (pointer_zero),
    .not_empty            (not_empty)
  );

  // core side of the crossings
  synchronizer #(.WIDTH(5)) u_write_pointer_sync (
    .clock    (core_clock),
    .reset_n  (core_reset_n),
    .data_in  (write_pointer),
    .data_out (write_pointer_synced)
  );

  synchronizer u_ack_sync (
    .clock    (core_clock),
    .reset_n  (core_reset_n),
    .data_in  (ack_level),
    .data_out (ack)
  );

  synchronizer u_aligned_sync (
    .clock    (core_clock),
    .reset_n  (core_reset_n),
    .data_in  (aligned_level),
    .data_out (aligned)
  );

  synchronizer u_overflow_sync (
    .clock    (core_clock),
    .reset_n  (core_reset_n),
    .data_in  (overflow_level),
    .data_out (overflow)
  );

endmodule
