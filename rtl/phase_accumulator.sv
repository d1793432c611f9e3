module phase_accumulator (
  input  logic        clock,
  // verilator lint_off UNUSEDSIGNAL
  // every register here is cleared while the link is not running, so the reset is not used
  input  logic        reset_n,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        start,
  input  logic        running,
  input  logic [31:0] frequency,
  input  logic [3:0]  noise_shift,
  input  logic [15:0] noise0,
  input  logic [15:0] noise1,
  output logic [15:0] phase0,
  output logic [15:0] phase1
);

  // increments
  logic [31:0] shifted0;
  logic [31:0] shifted1;

  assign shifted0 = 32'(signed'(noise0)) << noise_shift;
  assign shifted1 = 32'(signed'(noise1)) << noise_shift;

  // pair sum and delayed first increment
  logic [31:0] pair_sum;
  logic [31:0] first_increment;

  always_ff @(posedge clock) begin
    if (running) begin
      pair_sum <= (frequency << 1) + shifted0 + shifted1;
      first_increment <= frequency + shifted0;
    end else begin
      pair_sum <= '0;
      first_increment <= '0;
    end
  end

  // accumulator, restarted by the release
  logic [31:0] accumulator;

  always_ff @(posedge clock) begin
    if (running && !start) begin
      accumulator <= accumulator + pair_sum;
    end else begin
      accumulator <= '0;
    end
  end

  // phase of sample 0, upper half only
  // phi1 = A + P is the next accumulator value, so the accumulator is the phase register of sample 1
  always_ff @(posedge clock) begin
    if (running) begin
      phase0 <= 16'((accumulator + first_increment) >> 16);
    end else begin
      phase0 <= '0;
    end
  end

  assign phase1 = accumulator[31:16];

endmodule
