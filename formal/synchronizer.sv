module synchronizer #(
  parameter int WIDTH = 1
) (
  input  logic             clock,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // a bit that changed since the last edge may still resolve to its old value, once
  logic [WIDTH-1:0] late;
  logic [WIDTH-1:0] data_previous;
  logic [WIDTH-1:0] sync_stage1;
  logic [WIDTH-1:0] sync_stage2;

  free_bits #(.WIDTH(WIDTH)) u_late (
    .value (late)
  );

  // data_previous has no reset. The reset synchronizers hold every synchronizer in reset for two
  // edges, so it holds a real input when the reset ends.
  always_ff @(posedge clock) begin
    data_previous <= data_in;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sync_stage1 <= '0;
      sync_stage2 <= '0;
    end else begin
      sync_stage1 <= (late & data_previous) | (~late & data_in);
      sync_stage2 <= sync_stage1;
    end
  end

  assign data_out = sync_stage2;

endmodule
