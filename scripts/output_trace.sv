module output_trace;

  timeunit 1ps;
  timeprecision 1ps;

  iqi_tb bench ();

  string  path       = "outputs.trace";
  int     file       = 0;
  longint core_edges = 0;
  longint reg_edges  = 0;

  initial begin
    void'($value$plusargs("trace=%s", path));
    file = $fopen(path, "w");
    if (file == 0)
      $fatal(1, "output trace: cannot open %s", path);
  end

  // The ports are read in the active region of the edge, before any nonblocking update, so a line
  // holds the values that the edge captures. Binary keeps every x and z bit as it is.
  always @(posedge bench.dut.core_clk) begin
    $fwrite(file, "core %0d %0d sample_valid=%b sample_data=%b capture_out=%b\n", core_edges, $time,
            bench.dut.sample_valid, bench.dut.sample_data, bench.dut.capture_out);
    core_edges++;
  end

  always @(posedge bench.dut.reg_clk) begin
    $fwrite(file, "reg %0d %0d reg_ack=%b reg_rdata=%b\n", reg_edges, $time, bench.dut.reg_ack,
            bench.dut.reg_rdata);
    reg_edges++;
  end

  // a run that crashes or is cut off leaves no end line
  final begin
    $fwrite(file, "end %0d core=%0d reg=%0d\n", $time, core_edges, reg_edges);
    $fclose(file);
  end

endmodule
