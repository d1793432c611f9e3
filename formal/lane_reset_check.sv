module lane_reset_check (
  input  logic       core_clock,
  input  logic [1:0] lane_clock,
  input  logic       core_edge_next,
  input  logic       core_rst_n,
  input  logic [1:0] lane_rst_n,
  input  logic [1:0] launch,
  input  logic       strobe_choice,
  input  logic [5:0] watched,
  input  logic       reset_in_running,
  input  logic       slow_lane,
  output logic       link_running
);

  typedef enum logic [1:0] {
    IDLE   = 2'd0,
    MARKER = 2'd1,
    DATA   = 2'd2
  } stream_t;

  localparam logic [1:0] STOP = 2'd0;
  localparam logic [1:0] ARM = 2'd1;
  localparam logic [1:0] ARMED = 2'd2;
  localparam logic [1:0] RUNNING = 2'd3;

  localparam logic [1:0] STOPPED = 2'd0;
  localparam logic [1:0] SEARCH = 2'd1;
  localparam logic [1:0] ALIGNED = 2'd2;

  function automatic logic [4:0] gray(input logic [4:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [4:0] binary(input logic [4:0] code);
    logic [4:0] value;
    value[4] = code[4];
    for (int i = 3; i >= 0; i--) begin
      value[i] = value[i + 1] ^ code[i];
    end
    return value;
  endfunction

  // a pointer and its synchronizer stages step by one Gray code at most per edge
  function automatic logic behind(input logic [4:0] ahead, input logic [4:0] later, input logic [4:0] limit);
    return binary(ahead) - binary(later) <= limit;
  endfunction

  // design: lane 0 and lane 1, which also stands for lanes 2 and 3
  logic        release_strobe = 1'b0;
  logic        core_reset_n;
  logic [1:0]  lane_reset_n;
  logic [3:0]  run;
  logic [1:0]  ack;
  logic [1:0]  aligned;
  logic [1:0]  overflow;
  logic [1:0]  not_empty;
  logic [1:0][15:0] read_word;
  logic        read_enable;
  logic [3:0]  pointer_step;
  logic [1:0]  pointer_zero;
  logic [1:0]  link_state;
  logic [3:0]  status_lost;
  logic [3:0]  status_overflow;
  logic [3:0]  status_underflow;
  logic [1:0][15:0] lane_data;
  logic [1:0][1:0]  lane_ctrl;

  reset_synchronizer u_core_reset_sync (
    .clock       (core_clock),
    .reset_in_n  (core_rst_n),
    .test_mode   (1'b0),
    .reset_out_n (core_reset_n)
  );

  for (genvar k = 0; k < 2; k++) begin : g_lane
    reset_synchronizer u_lane_reset_sync (
      .clock       (lane_clock[k]),
      .reset_in_n  (lane_rst_n[k]),
      .test_mode   (1'b0),
      .reset_out_n (lane_reset_n[k])
    );

    lane_receiver u_lane (
`ifdef GATED_STORAGE
      .scan_en      (1'b0),
`endif
      .lane_clock   (lane_clock[k]),
      .lane_reset_n (lane_reset_n[k]),
      .lane_data    (lane_data[k]),
      .lane_ctrl    (lane_ctrl[k]),
      .core_clock   (core_clock),
      .core_reset_n (core_reset_n),
      .run          (run[k]),
      .ack          (ack[k]),
      .aligned      (aligned[k]),
      .overflow     (overflow[k]),
      .not_empty    (not_empty[k]),
      .read_word    (read_word[k]),
      .read_enable  (read_enable),
      .pointer_step (pointer_step[k]),
      .pointer_zero (pointer_zero[k])
    );
  end

  deskew u_deskew (
    .clock          (core_clock),
    .reset_n        (core_reset_n),
    .release_strobe (release_strobe),
    .offset_binary  (1'b0),
    .run            (run),
    .ack            ({{3{ack[1]}}, ack[0]}),
    .aligned        ({{3{aligned[1]}}, aligned[0]}),
    .overflow       ({{3{overflow[1]}}, overflow[0]}),
    .not_empty      ({{3{not_empty[1]}}, not_empty[0]}),
    .read_word      ({{3{read_word[1]}}, read_word[0]}),
    .read_enable    (read_enable),
    .pointer_step   (pointer_step),
    .pointer_zero   ({{3{pointer_zero[1]}}, pointer_zero[0]}),
    .pair_out       (),
    .valid_out      (),
    .release_pulse  (),
    .link_running   (link_running),
    .strobe_refused (),
`ifdef RECORDED
    .lost_recorded      (status_lost),
    .overflow_recorded  (status_overflow),
    .underflow_recorded (status_underflow),
`else
    .lost           (status_lost),
    .overflow_seen  (status_overflow),
    .underflow_seen (status_underflow),
`endif
    .link_state     (link_state)
  );

  // lane data: idle words, one marker, then data words, of which only the watched one has bit 0 set
  stream_t [1:0]   stream = {IDLE, IDLE};
  logic [1:0]      first_word = 2'b00;
  logic [1:0]      lane_edge_seen = 2'b00;
  logic [1:0][5:0] word_number = '0;
  logic [1:0][4:0] since_capture = '0;

  for (genvar k = 0; k < 2; k++) begin : g_stream
    always_ff @(posedge lane_clock[k]) begin
      lane_edge_seen[k] <= 1'b1;
      case (stream[k])
        IDLE: begin
          if (launch[k]) begin
            stream[k] <= MARKER;
          end
        end
        MARKER: begin
          stream[k] <= DATA;
        end
        default: begin
          first_word[k] <= 1'b1;
          word_number[k] <= word_number[k] + 6'd1;
        end
      endcase
    end

    always_ff @(posedge core_clock) begin
      if (stream[k] == DATA && since_capture[k] != 5'd31) begin
        since_capture[k] <= since_capture[k] + 5'd1;
      end
    end

    assign lane_data[k] = (stream[k] == DATA) ? {15'd0, word_number[k] == watched} :
                          (stream[k] == MARKER) ? 16'hBCBC : 16'h1C1C;
    assign lane_ctrl[k] = (stream[k] == DATA) ? 2'b00 : 2'b11;

    // the marker comes once every lane searches
    always_comb begin
      assume (!(launch[k] && stream[k] == IDLE && !(link_state == ARM && ack == 2'b00)));
    end
  end

  // release strobe inside the release window, at its last edge at the latest. The choice made in
  // a cycle is sampled by deskew two core edges later, so 3 to 12 edges after a capture place the
  // sampling edge 5 to 14 edges after it.
  logic window_open;
  logic window_closing;

  assign window_open = stream[0] == DATA && stream[1] == DATA &&
                       since_capture[0] >= 5'd3 && since_capture[0] <= 5'd12 &&
                       since_capture[1] >= 5'd3 && since_capture[1] <= 5'd12;
  assign window_closing = since_capture[0] == 5'd12 || since_capture[1] == 5'd12;

  always_ff @(posedge core_clock) begin
    release_strobe <= strobe_choice;
  end

  always_comb begin
    assume (!(strobe_choice && !window_open));
    assume (!(window_closing && !strobe_choice));
  end

  // markers captured at most 4 core edges apart
  always_comb begin
    assume (!(stream[0] == DATA && stream[1] != DATA && since_capture[0] > 5'd4));
    assume (!(stream[1] == DATA && stream[0] != DATA && since_capture[1] > 5'd4));
  end

  // reads
  logic [5:0] words_read = 6'd0;
  logic       accepted = 1'b0;
  logic       expected_bit;

  assign expected_bit = words_read == watched;

  always_ff @(posedge core_clock) begin
    if (read_enable) begin
      words_read <= words_read + 6'd1;
      accepted <= 1'b1;
    end
  end

  // status as the register keeps it
  logic [3:0] lost_kept = 4'd0;
  logic [3:0] underflow_kept = 4'd0;
  logic [3:0] edges_after_reset = 4'd0;
  logic       reset_window;

  assign reset_window = reset_in_running && edges_after_reset <= 4'd5;

  always_ff @(posedge core_clock) begin
    lost_kept <= lost_kept | status_lost;
    underflow_kept <= underflow_kept | status_underflow;
    if (reset_in_running && edges_after_reset != 4'd15) begin
      edges_after_reset <= edges_after_reset + 4'd1;
    end
  end

  // a lane reset while running records LOST for lane 0 and nothing else
  always_comb begin
    if (reset_window) begin
      assert (status_underflow == 4'd0 && status_overflow == 4'd0);
    end
    if (reset_window && edges_after_reset == 4'd5) begin
      assert ((lost_kept | status_lost) == 4'b0001);
    end
  end

  // every word read is the next one the lane wrote
  always_comb begin
    if ((!reset_in_running || reset_window) && core_edge_next && read_enable) begin
      assert (read_word[0][0] == expected_bit);
      assert (read_word[1][0] == expected_bit);
    end
  end

  // auxiliary invariants, up to the second lane reset
  logic       before_reset;
  logic [1:0] data_seen;

  assign before_reset = !reset_in_running;
  assign data_seen = {stream[1] == DATA, stream[0] == DATA};

  for (genvar k = 0; k < 2; k++) begin : g_invariant
    logic [5:0] occupancy;
    logic [4:0] write_expected;

    assign occupancy = word_number[k] - 6'd1 - words_read;
    assign write_expected = first_word[k] ? gray(word_number[k][4:0] - 5'd1) : 5'd0;

    // input register
    always_comb begin
      if (before_reset && lane_edge_seen[k]) begin
        if (stream[k] != DATA) begin
          assert (g_lane[k].u_lane.word_ctrl == 2'b11 && g_lane[k].u_lane.word == 16'h1C1C);
        end else if (!first_word[k]) begin
          assert (g_lane[k].u_lane.word_ctrl == 2'b11 && g_lane[k].u_lane.word == 16'hBCBC);
        end else begin
          assert (g_lane[k].u_lane.word_ctrl == 2'b00 &&
                  g_lane[k].u_lane.word == {15'd0, word_number[k] - 6'd1 == watched});
        end
      end

      // stream counters
      if (stream[k] != DATA) begin
        assert (since_capture[k] == 5'd0 && word_number[k] == 6'd0 && !first_word[k]);
      end
      if (stream[k] == DATA && !first_word[k]) begin
        assert (word_number[k] == 6'd0);
      end

      // lane state around the marker
      if (before_reset && stream[k] != DATA) begin
        assert (g_lane[k].u_lane.write_pointer == 5'd0);
        assert (g_lane[k].u_lane.state == STOPPED || g_lane[k].u_lane.state == SEARCH);
        assert (!g_lane[k].u_lane.aligned_level && !g_lane[k].u_lane.overflow_level);
      end

      if (before_reset && stream[k] == MARKER) begin
        assert (g_lane[k].u_lane.state == SEARCH && g_lane[k].u_lane.run_synced);
      end

      if (before_reset && stream[k] == DATA) begin
        assert (g_lane[k].u_lane.run_synced && !g_lane[k].u_lane.ack_level && !g_lane[k].u_lane.overflow_level);
        assert (g_lane[k].u_lane.state == (first_word[k] ? ALIGNED : SEARCH));
        assert (g_lane[k].u_lane.aligned_level == first_word[k]);
        assert (g_lane[k].u_lane.write_pointer == write_expected);
        if (since_capture[k] != 5'd31) begin
          assert (word_number[k] == {1'b0, since_capture[k]} || word_number[k] + 6'd1 == {1'b0, since_capture[k]});
        end
      end

      // reads and unread words
      if (before_reset) begin
        assert (g_lane[k].u_lane.read_pointer == gray(words_read[4:0]));
      end

      // the release window leaves 3 to 13 words unread, one more between a lane edge and the
      // next core edge
      if (before_reset && accepted) begin
        assert (occupancy >= 6'd3 && occupancy <= 6'd13);
      end

      // synchronizer stages
      if (before_reset && link_state != STOP) begin
        assert (behind(g_lane[k].u_lane.write_pointer, g_lane[k].u_lane.u_write_pointer_sync.data_previous, 5'd1));
        assert (behind(g_lane[k].u_lane.u_write_pointer_sync.data_previous, g_lane[k].u_lane.u_write_pointer_sync.sync_stage1, 5'd1));
        assert (behind(g_lane[k].u_lane.u_write_pointer_sync.sync_stage1, g_lane[k].u_lane.u_write_pointer_sync.sync_stage2, 5'd2));
        assert (behind(g_lane[k].u_lane.read_pointer, g_lane[k].u_lane.u_read_pointer_sync.data_previous, 5'd1));
        assert (behind(g_lane[k].u_lane.u_read_pointer_sync.data_previous, g_lane[k].u_lane.u_read_pointer_sync.sync_stage1, 5'd1));
        assert (behind(g_lane[k].u_lane.u_read_pointer_sync.sync_stage1, g_lane[k].u_lane.u_read_pointer_sync.sync_stage2, 5'd2));
        assert (g_lane[k].u_lane.u_overflow_sync.data_previous == 1'b0 && g_lane[k].u_lane.u_overflow_sync.sync_stage1 == 1'b0 &&
                g_lane[k].u_lane.u_overflow_sync.sync_stage2 == 1'b0);
        assert (g_lane[k].u_lane_reset_sync.reset_stage1 && g_lane[k].u_lane_reset_sync.reset_stage2);
      end

      if (before_reset && stream[k] != IDLE) begin
        assert (g_lane[k].u_lane.u_ack_sync.data_previous == 1'b0 && g_lane[k].u_lane.u_ack_sync.sync_stage1 == 1'b0 &&
                g_lane[k].u_lane.u_ack_sync.sync_stage2 == 1'b0);
        assert (g_lane[k].u_lane.u_run_sync.data_previous && g_lane[k].u_lane.u_run_sync.sync_stage1 &&
                g_lane[k].u_lane.u_run_sync.sync_stage2);
      end

      if (before_reset && stream[k] == DATA) begin
        assert (!(g_lane[k].u_lane.u_aligned_sync.data_previous && !g_lane[k].u_lane.aligned_level));
        assert (!(g_lane[k].u_lane.u_aligned_sync.sync_stage1 && !g_lane[k].u_lane.u_aligned_sync.data_previous));
        assert (!(g_lane[k].u_lane.u_aligned_sync.sync_stage2 && !g_lane[k].u_lane.u_aligned_sync.sync_stage1));
      end

      if (before_reset && stream[k] != DATA && link_state != STOP) begin
        assert (g_lane[k].u_lane.u_aligned_sync.data_previous == 1'b0 && g_lane[k].u_lane.u_aligned_sync.sync_stage1 == 1'b0 &&
                g_lane[k].u_lane.u_aligned_sync.sync_stage2 == 1'b0);
      end
    end

    // buffer entries holding unread words
    for (genvar e = 0; e < 16; e++) begin : g_entry
      logic [3:0] distance;

      assign distance = 4'(e) - words_read[3:0];

      always_comb begin
        if (before_reset && first_word[k] && {2'd0, distance} < occupancy) begin
`ifdef GATED_STORAGE
          assert (g_lane[k].u_lane.u_buffer.storage[e].word[0] == (words_read + {2'd0, distance} == watched));
`else
          assert (g_lane[k].u_lane.u_buffer.storage[e][0] == (words_read + {2'd0, distance} == watched));
`endif
        end
      end
    end
  end

  // resets, link state and status
  always_comb begin
    if (before_reset) begin
      if (link_state != STOP) begin
        assert (lane_rst_n == 2'b11 && lane_reset_n == 2'b11);
        assert (u_core_reset_sync.reset_stage1 && u_core_reset_sync.reset_stage2);
        assert (u_deskew.settle_count == 3'd0);
      end
      assert (u_deskew.lost == 4'd0 && u_deskew.overflow_seen == 4'd0 && u_deskew.underflow_seen == 4'd0);
      if (stream[0] != IDLE || stream[1] != IDLE) begin
        assert (link_state != STOP && u_deskew.run_level);
      end
      if (first_word != 2'b11) begin
        assert (link_state != ARMED && link_state != RUNNING);
      end
      assert (accepted == (link_state == RUNNING));
      if (!accepted) begin
        assert (words_read == 6'd0);
      end
      if (!accepted && data_seen == 2'b11) begin
        assert (since_capture[0] <= 5'd15 && since_capture[1] <= 5'd15);
      end
      if (stream[0] != IDLE || stream[1] != IDLE) begin
        assert (ack == 2'b00 && overflow == 2'b00);
      end
      if (link_state == ARMED || link_state == RUNNING) begin
        assert (aligned == 2'b11);
      end
      if (accepted) begin
        assert (not_empty == 2'b11);
      end
      assert (lost_kept == 4'd0 && underflow_kept == 4'd0);
      assert (status_lost == 4'd0 && status_overflow == 4'd0 && status_underflow == 4'd0);
      assert (edges_after_reset == 4'd0);
    end
  end

  // reachability
  always_comb begin
    cover (link_running);
    cover (reset_in_running && lost_kept[0]);
    cover (reset_in_running && u_deskew.underflow_seen[0]);
    cover (reset_in_running && core_edge_next && read_enable);
    cover (slow_lane && underflow_kept[0] && lost_kept == 4'd0);
  end

endmodule
