module capture_stage (
  input  logic         clock,
  input  logic [143:0] data_in,
  output logic [143:0] data_out
);

  // no reset: the capture memory expects the bus to pass through a core reset
  always_ff @(posedge clock) begin
    data_out <= data_in;
  end

endmodule
