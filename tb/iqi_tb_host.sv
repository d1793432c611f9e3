module iqi_tb_host (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        core_rst_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  timeunit 1ps;
  timeprecision 1ps;

  import iqi_tb_pkg::*;

  // blocked cycles after a reset
  localparam int READY_CYCLES = 16;

  transfer queued[$];
  transfer current      = null;
  bit      abandon      = 0;
  bit      checking     = 0;
  longint  reg_edge     = 0;
  longint  edge_time    = 0;
  int      ready_count  = 0;
  longint  ready_edge   = 0;
  bit      blocked      = 1;
  string   reason       = "";
  int      acknowledges = 0;
  int      since_reset  = 0;
  int      max_latency  = 0;

  initial begin
    reg_req   = 1'b0;
    reg_write = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;
  end

  function automatic void start(transfer item);
    queued.push_back(item);
  endfunction

  function automatic bit idle();
    return current == null && queued.size() == 0;
  endfunction

  always @(posedge reg_clk) begin
    bit drove_blocked;

    // acknowledge
    drove_blocked = blocked;
    if (checking) begin
      if (reg_ack) begin
        acknowledges++;
        since_reset++;
        if (drove_blocked)
          fail($sformatf("reg_ack while a reset is on or within %0d register cycles after it (%s)", READY_CYCLES,
                         reason));
        if (current == null) begin
          fail("reg_ack without a request");
        end else begin
          current.acknowledged = 1;
          current.rdata        = reg_rdata;
          current.ack_edge     = reg_edge;
          // the acknowledge was launched at the previous edge, which places it before or after a reset
          current.ack_time     = edge_time;
          current.latency      = int'(reg_edge - ((current.present_edge > ready_edge) ? current.present_edge
                                                                                     : ready_edge));
          if (current.latency > max_latency)
            max_latency = current.latency;
          if (current.latency > current.limit)
            fail($sformatf("transfer at 0x%03h acknowledged after %0d register cycles, limit %0d",
                           current.address, current.latency, current.limit));
          if (current.write && reg_rdata != 0)
            fail($sformatf("reg_rdata 0x%08h in the acknowledge of a write", reg_rdata));
          if (verbose)
            $display("[%0t] %s 0x%03h data 0x%08h acknowledged after %0d cycles", $time,
                     current.write ? "write" : "read", current.address, current.write ? current.wdata : current.rdata,
                     current.latency);
          current.done = 1;
          current      = null;
        end
      end else if (reg_rdata != 0) begin
        fail($sformatf("reg_rdata 0x%08h without an acknowledge", reg_rdata));
      end
    end

    // port readiness
    if (!reg_rst_n || !core_rst_n) begin
      ready_count = 0;
    end else if (ready_count <= READY_CYCLES) begin
      ready_count++;
      if (ready_count == READY_CYCLES + 1)
        ready_edge = reg_edge;
    end
    blocked = ready_count <= READY_CYCLES;
    if (!reg_rst_n)
      reason = "register reset on";
    else if (!core_rst_n)
      reason = "core reset on, a transfer in flight must wait for its end";
    else if (blocked)
      reason = $sformatf("%0d register cycles after a reset", ready_count);

    // next request
    if (current == null && queued.size() > 0) begin
      current              = queued.pop_front();
      current.present_edge = reg_edge;
      if (verbose)
        $display("[%0t] %s 0x%03h presented", $time, current.write ? "write" : "read", current.address);
      reg_req   <= 1'b1;
      reg_write <= current.write;
      reg_addr  <= current.address;
      reg_wdata <= current.wdata;
    end else if (current == null) begin
      reg_req   <= 1'b0;
      reg_write <= 1'($urandom);
      reg_addr  <= 12'($urandom);
      reg_wdata <= $urandom;
    end
    reg_edge++;
    edge_time = $time;
  end

  // a host that is reset with the port drops its request
  always @(negedge reg_rst_n) begin
    if (abandon && current != null) begin
      current.abandoned = 1;
      current.done      = 1;
      current           = null;
      reg_req           <= 1'b0;
    end
  end

  always @(negedge reg_rst_n or negedge core_rst_n)
    since_reset = 0;

  // asynchronous clear of the outputs
  always @(negedge reg_rst_n) begin
    #1;
    if (checking && (reg_ack || reg_rdata != 0))
      fail("reg_ack or reg_rdata not zero in a register reset");
  end

endmodule
