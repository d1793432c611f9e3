module free_bits #(
  parameter int WIDTH = 1
) (
  output logic [WIDTH-1:0] value
);

  // the value changes freely at every step of the proof. The SystemVerilog reader takes only the
  // ports, so the body is read by the formal reader alone.
`ifdef FORMAL
  assign value = $anyseq;
`endif

endmodule
