module reset_synchronizer (
  input  logic clock,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic reset_stage1;
  logic reset_stage2;

  always_ff @(posedge clock or negedge reset_in_n) begin
    if (!reset_in_n) begin
      reset_stage1 <= 1'b0;
      reset_stage2 <= 1'b0;
    end else begin
      reset_stage1 <= 1'b1;
      reset_stage2 <= reset_stage1;
    end
  end

  // the port drives the reset directly in test mode, so scan controls every flop
  assign reset_out_n = test_mode ? reset_in_n : reset_stage2;

endmodule
