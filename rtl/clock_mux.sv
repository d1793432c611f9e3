module clock_mux (
  input  logic clock_func,
  input  logic clock_test,
  input  logic select,
  output logic clock_out
);

  sky130_fd_sc_hd__mux2_2 u_mux (
    .A0 (clock_func),
    .A1 (clock_test),
    .S  (select),
    .X  (clock_out)
  );

endmodule
