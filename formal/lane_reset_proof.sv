// The proof checks the lane-reset status case. A reset of lane 0 while the link runs must record
// LOST for lane 0 alone within 5 core cycles and no OVERFLOW or UNDERFLOW, and every word that the
// core reads until then must be the next word written by the lane. A slow lane without a reset
// must still record UNDERFLOW, which a cover shows.
//
// The design part is deskew, the lane receivers of lanes 0 and 1 with their elastic buffers, and
// the reset synchronizers of the core and of both lanes, with test_mode at 0. Lanes 2 and 3 are
// copies of lane 1 at the deskew inputs, so two lanes are real and three of the four are identical.
// Every synchronizer in both directions is replaced by the metastability model of this proof (run
// and read pointer in the lane domain, write pointer, ack, aligned and overflow in the core
// domain). In that model each bit that changed since the previous edge may keep its old value for
// one more edge.
//
// In release 4.0's copy every buffer entry is written through a clock gate, and the kit cell is
// replaced by a latch model. Its enable latch is open while the lane clock is low, its output is the
// lane clock ANDed with the latch, and scan_en is held at 0.
//
// A step is half a core cycle, and the core clock toggles at every step. The lane clocks have the
// core frequency and their edges fall midway between core edges. Since any synchronizer bit may
// resolve late at any edge, this placement stands for every fixed phase, coincident edges
// included. The lane clocks never drift, except in the cover runs, where lane 0 may drop whole
// pulses (a slow lane) and is not reset.
//
// The core and lane resets are asserted at the first step and released at free steps. Their length
// does not matter, because every flop without a reset starts at a free value. After the start the
// core and lane 1 are not reset again. Lane 0 may be reset once more, asserted asynchronously at
// any step while the link runs, held for at least 8 lane cycles and released at a free step.
//
// Each lane sends idle words, then one MARKER (0xBCBC with ctrl 3) once the link is in ARM with
// every ack seen low, as the 128-word wait of the interface ensures, then data words (ctrl 0)
// without a gap. The markers are captured at most 4 core edges apart. The release strobe is
// sampled 5 to 14 core edges after every marker capture, which is the release window of the
// interface, and at the end of the window at the latest. One data word, chosen freely, has bit 0
// set and all others are zero, so the check of that word stands for every word.
//
// Left out are RESTART words, a fast lane and its overflow, a second link start, resets of the core
// or of lane 1 after the start, strobes outside the window, the register block (the STATUS bits are
// taken at the deskew outputs and kept as the register keeps them), test mode and scan, and
// metastability at the release of a reset.
//
// The proof is a k-induction of 16 steps over every property and every auxiliary invariant, so it
// holds in every reachable state, at any pointer value.

module lane_reset_proof;

  // clocks, with lane edges midway between core edges and whole pulses dropped by a slow lane
`ifdef SLOW_LANE
  wire       slow_lane = $anyconst;
`else
  wire       slow_lane = 1'b0;
`endif
  wire       pulse_choice = $anyseq;
  reg        core_clock;
  reg        lane0_pulse = 1'b1;
  wire [1:0] lane_clock = {!core_clock, !core_clock && lane0_pulse};
  wire       lane0_rise = core_clock && (!slow_lane || pulse_choice);

  always @($global_clock) begin
    core_clock <= !core_clock;
    if (core_clock) begin
      lane0_pulse <= !slow_lane || pulse_choice;
    end
  end

  // resets
  reg        core_rst_n = 1'b0;
  reg  [1:0] lane_rst_n = 2'b00;
  reg        reset_in_running = 1'b0;
  reg  [3:0] reset_edges = 4'd0;
  wire       core_release = $anyseq;
  wire       lane1_release = $anyseq;
  wire       lane0_request = $anyseq;
  wire       lane0_fall = lane_rst_n[0] && !lane0_request;
  wire       lane0_release = !lane_rst_n[0] && lane0_request;
  wire       link_running;

  always @($global_clock) begin
    core_rst_n <= core_rst_n || core_release;
    lane_rst_n[1] <= lane_rst_n[1] || lane1_release;
    lane_rst_n[0] <= lane0_request;
    if (lane0_fall) begin
      reset_in_running <= 1'b1;
      reset_edges <= 4'd0;
    end else if (lane0_rise && !lane_rst_n[0] && reset_edges != 4'd15) begin
      reset_edges <= reset_edges + 4'd1;
    end
  end

  // the second lane reset comes once, while the link runs, and lasts 8 lane cycles
  always @* begin
    assume (!(lane0_fall && (reset_in_running || slow_lane || !link_running)));
    assume (!(lane0_release && reset_in_running && reset_edges < 4'd8));
  end

  // lane data and strobe choices
  wire [1:0] launch = $anyseq;
  wire       strobe_choice = $anyseq;
  wire [5:0] watched = $anyconst;

  lane_reset_check u_check (
    .core_clock       (core_clock),
    .lane_clock       (lane_clock),
    .core_edge_next   (!core_clock),
    .core_rst_n       (core_rst_n),
    .lane_rst_n       (lane_rst_n),
    .launch           (launch),
    .strobe_choice    (strobe_choice),
    .watched          (watched),
    .reset_in_running (reset_in_running),
    .slow_lane        (slow_lane),
    .link_running     (link_running)
  );

endmodule
