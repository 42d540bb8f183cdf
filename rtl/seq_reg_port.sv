// Register port: a four-phase handshake from reg_clk into core_clk.
// The reg_clk side latches direction, address and data when it starts an
// access and raises a request level, which crosses into core_clk through a
// synchronizer. The core side copies the access, issues it to the decode as a
// one-cycle command and then holds an acknowledge level with the read data
// until the request falls. Crossing data is used only once the synchronized
// level that qualifies it has been seen, so it needs a bounded delay alone.
module seq_reg_port
  import seq_pkg::*;
(
  input  logic        reg_clk,
  input  logic        reg_rst,
  input  logic        reg_rst_async,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        core_clk,
  input  logic        core_rst,
  output logic        cmd_valid,
  output logic        cmd_we,
  output logic [9:0]  cmd_addr,
  output logic [31:0] cmd_wdata,
  input  logic        cmd_done,
  input  logic [31:0] cmd_rdata
);

  // reg_clk side
  logic        req_level;
  logic        ack_seen;
  logic        hold_we;
  logic [9:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic        ack_pulse;
  logic [31:0] rdata_q;
  logic        start;
  logic        finish;

  // core_clk side
  logic        req_seen;
  logic        ack_level;
  logic [31:0] ack_rdata;
  logic        busy;
  logic        dropped;
  logic        accept;
  logic        complete;

  seq_sync u_req_sync (
    .clk(core_clk),
    .d  (req_level),
    .q  (req_seen)
  );

  seq_sync u_ack_sync (
    .clk(reg_clk),
    .d  (ack_level),
    .q  (ack_seen)
  );

  // reg_clk side: start only once the previous acknowledge has fallen
  assign start = reg_req & ~req_level & ~ack_seen & ~reg_rst;
  assign finish = req_level & ack_seen;

  always_ff @(posedge reg_clk) begin
    if (start) begin
      hold_we <= reg_we;
      hold_addr <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      req_level <= 1'b0;
      ack_pulse <= 1'b0;
      rdata_q <= '0;
    end else begin
      ack_pulse <= finish;
      if (start) begin
        req_level <= 1'b1;
      end else if (finish) begin
        req_level <= 1'b0;
      end
      if (finish) begin
        rdata_q <= ack_rdata;
      end
    end
  end

  // Every register of the port takes reg_rst, which rises and falls on reg_clk
  // edges. The outputs are masked with reg_rst_async, which rises with the
  // reset input, so that they read zero from the moment it is asserted, ahead
  // of the synchronous clear.
  assign reg_ack = ack_pulse & ~reg_rst_async;
  assign reg_rdata = rdata_q & {32{~reg_rst_async}};

  // core_clk side
  assign accept = req_seen & ~busy & ~ack_level & ~core_rst;
  assign complete = busy & cmd_done & req_seen & ~dropped & ~core_rst;

  always_ff @(posedge core_clk) begin
    if (accept) begin
      cmd_we <= hold_we;
      cmd_addr <= hold_addr;
      cmd_wdata <= hold_wdata;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      cmd_valid <= 1'b0;
      busy <= 1'b0;
      dropped <= 1'b0;
    end else begin
      cmd_valid <= accept;
      if (accept) begin
        busy <= 1'b1;
        dropped <= 1'b0;
      end else if (cmd_done) begin
        busy <= 1'b0;
      end
      if (busy & ~req_seen) begin
        dropped <= 1'b1;
      end
    end
  end

  // The acknowledge level and its data survive a core reset while the
  // request is still up, so a completed access is acknowledged exactly once.
  always_ff @(posedge core_clk) begin
    if (~req_seen) begin
      ack_level <= 1'b0;
    end else if (complete) begin
      ack_level <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (complete) begin
      ack_rdata <= cmd_we ? '0 : cmd_rdata;
    end
  end

endmodule
