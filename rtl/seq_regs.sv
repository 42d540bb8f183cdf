// Register decode: the register map, the waits of each access and the lane
// accesses. A command launches as soon as its wait condition holds, and most
// commands finish in the launch cycle. Coefficient reads wait three cycles
// for the bank, and accumulator reads and clears wait for the done pulses of
// the lanes. The register bank has a clock gate of its own.
module seq_regs
  import seq_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             cmd_valid,
  input  logic             cmd_we,
  input  logic [9:0]       cmd_addr,
  input  logic [31:0]      cmd_wdata,
  output logic             cmd_done,
  output logic [31:0]      cmd_rdata,
  output logic             corr_en,
  output logic [7:0]       adapt_run,
  output logic             swap_set,
  input  logic             active_set,
  input  logic             swap_pending,
  input  logic             old_in_flight,
  input  logic             seq_busy,
  input  logic [31:0]      block_count,
  input  logic [31:0]      swap_block,
  input  logic             repeat_half,
  input  logic [7:0]       halted,
  input  logic [7:0]       hit_sat,
  output logic [7:0]       coef_req,
  output logic             coef_we,
  output logic             coef_bank,
  output logic [5:0]       coef_row,
  output logic [27:0]      coef_wdata,
  input  logic [8*28-1:0]  coef_rdata,
  output logic             hist_we,
  output logic [3:0]       hist_idx,
  output logic [13:0]      hist_wdata,
  input  logic [13:0]      hist_rdata,
  output logic [7:0]       acc_read,
  output logic [7:0]       acc_clear,
  output logic [5:0]       acc_row,
  input  logic [7:0]       acc_done,
  input  logic [8*64-1:0]  acc_rdata
);

  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_FLAGS = 10'h003;
  localparam logic [9:0] ADDR_SWAP = 10'h004;
  localparam logic [9:0] ADDR_BLOCK_COUNT = 10'h005;
  localparam logic [9:0] ADDR_SWAP_BLOCK = 10'h006;
  localparam logic [9:0] ADDR_CLEAR = 10'h008;
  localparam logic [9:0] ADDR_ACC_SEL = 10'h010;
  localparam logic [9:0] ADDR_ACC_POLE = 10'h011;
  localparam logic [9:0] ADDR_ACC_GAIN = 10'h012;
  localparam logic [9:0] ADDR_ACC_COUNT = 10'h013;

  // register bank
  logic        ctrl_corr_en;
  logic [7:0]  ctrl_adapt_run;
  logic        swap_q;
  logic        flag_repeat_half;
  logic        flag_access_error;
  logic [7:0]  flag_hit_sat;
  logic [8:0]  acc_sel;
  logic [23:0] acc_pole;
  logic [23:0] acc_gain;
  logic [15:0] acc_count;

  // command sequencing
  logic       waiting;
  logic       request;
  logic       ready;
  logic       launch;
  logic [2:0] coef_read_stage;
  logic       acc_wait;
  logic       acc_reading;
  logic [7:0] acc_pending;
  logic [7:0] acc_left;
  logic       acc_finish;

  // decode
  logic       is_coef;
  logic       is_hist;
  logic       is_acc_sel_write;
  logic       is_clear_write;
  logic [2:0] lane;
  logic [7:0] lane_mask;
  logic [7:0] named;
  logic       named_running;
  logic       named_halted;
  logic       lane_error;
  logic [63:0] acc_row_data;
  logic [31:0] read_value;

  assign is_coef = cmd_addr[9];
  assign is_hist = cmd_addr[9:4] == 6'h02;
  assign is_acc_sel_write = cmd_we & (cmd_addr == ADDR_ACC_SEL);
  assign is_clear_write = cmd_we & (cmd_addr == ADDR_CLEAR);

  assign lane = is_coef ? cmd_addr[8:6] : cmd_wdata[8:6];
  assign lane_mask = 8'b1 << lane;

  // lanes that an ACC_SEL or CLEAR write names
  always_comb begin
    named = '0;
    if (is_acc_sel_write) begin
      named = lane_mask;
    end else if (is_clear_write) begin
      named = cmd_wdata[7:0];
    end
  end

  assign named_running = |(named & ctrl_adapt_run);
  assign named_halted = (named & ~halted) == '0;
  assign lane_error = (is_acc_sel_write | is_clear_write) & named_running;

  // wait conditions
  always_comb begin
    if (is_coef | is_hist) begin
      ready = ~swap_pending & ~old_in_flight;
    end else if (is_acc_sel_write | is_clear_write) begin
      ready = named_running | named_halted;
    end else begin
      ready = 1'b1;
    end
  end

  assign request = cmd_valid | waiting;
  assign launch = request & ready;

  assign acc_left = acc_pending & ~acc_done;
  assign acc_finish = acc_wait & (acc_left == '0);

  // command sequencing
  always_ff @(posedge clk) begin
    if (rst) begin
      waiting <= 1'b0;
      coef_read_stage <= '0;
      acc_wait <= 1'b0;
      acc_reading <= 1'b0;
      acc_pending <= '0;
      cmd_done <= 1'b0;
      coef_req <= '0;
      hist_we <= 1'b0;
      acc_read <= '0;
      acc_clear <= '0;
    end else begin
      waiting <= request & ~ready;
      coef_req <= '0;
      hist_we <= 1'b0;
      acc_read <= '0;
      acc_clear <= '0;
      cmd_done <= 1'b0;
      coef_read_stage <= {coef_read_stage[1:0], 1'b0};

      if (launch) begin
        if (is_coef) begin
          coef_req <= lane_mask;
          coef_read_stage[0] <= ~cmd_we;
          cmd_done <= cmd_we;
        end else if (is_hist) begin
          hist_we <= cmd_we;
          cmd_done <= 1'b1;
        end else if (lane_error | (named == '0)) begin
          cmd_done <= 1'b1;
        end else begin
          acc_read <= is_acc_sel_write ? named : '0;
          acc_clear <= is_clear_write ? named : '0;
          acc_pending <= named;
          acc_wait <= 1'b1;
          acc_reading <= is_acc_sel_write;
        end
      end

      if (coef_read_stage[2]) begin
        cmd_done <= 1'b1;
      end

      if (acc_wait) begin
        acc_pending <= acc_left;
        if (acc_finish) begin
          acc_wait <= 1'b0;
          cmd_done <= 1'b1;
        end
      end
    end
  end

  // bank access
  assign coef_we = cmd_we;
  assign coef_bank = ~active_set;
  assign coef_row = cmd_addr[5:0];
  assign coef_wdata = cmd_wdata[27:0];

  assign hist_idx = cmd_addr[3:0];
  assign hist_wdata = cmd_wdata[13:0];

  assign acc_row = cmd_wdata[5:0];
  assign acc_row_data = acc_rdata[64*acc_sel[8:6] +: 64];

  assign corr_en = ctrl_corr_en;
  assign adapt_run = ctrl_adapt_run;
  assign swap_set = swap_q;

  // read values
  always_comb begin
    read_value = '0;
    if (is_hist) begin
      read_value[13:0] = hist_rdata;
    end else begin
      case (cmd_addr)
        ADDR_ID: read_value = BLOCK_ID;
        ADDR_CTRL: read_value = {16'b0, ctrl_adapt_run, 7'b0, ctrl_corr_en};
        ADDR_STATUS: read_value = {16'b0, halted, 5'b0, seq_busy, swap_pending, active_set};
        ADDR_FLAGS: read_value = {16'b0, flag_hit_sat, 6'b0, flag_access_error, flag_repeat_half};
        ADDR_SWAP: read_value = {31'b0, swap_q};
        ADDR_BLOCK_COUNT: read_value = block_count;
        ADDR_SWAP_BLOCK: read_value = swap_block;
        ADDR_ACC_SEL: read_value = {23'b0, acc_sel};
        ADDR_ACC_POLE: read_value = {{8{acc_pole[23]}}, acc_pole};
        ADDR_ACC_GAIN: read_value = {{8{acc_gain[23]}}, acc_gain};
        ADDR_ACC_COUNT: read_value = {16'b0, acc_count};
        default: read_value = '0;
      endcase
    end
  end

  // Gate of the register bank. Flags are set by pulses from the data path,
  // so those pulses open the gate as well as reset and the command phases.
  logic bank_en;
  logic bank_clk;

  assign bank_en = rst | request | acc_wait | (|coef_read_stage) | repeat_half | (|hit_sat);

  seq_clock_gate u_bank_gate (
    .clk    (clk),
    .en     (bank_en),
    .test_en(scan_en),
    .gclk   (bank_clk)
  );

  // register bank
  logic flags_write;

  assign flags_write = launch & cmd_we & (cmd_addr == ADDR_FLAGS);

  always_ff @(posedge bank_clk) begin
    if (rst) begin
      ctrl_corr_en <= 1'b0;
      ctrl_adapt_run <= '0;
      swap_q <= 1'b0;
      flag_repeat_half <= 1'b0;
      flag_access_error <= 1'b0;
      flag_hit_sat <= '0;
      acc_sel <= '0;
      acc_pole <= '0;
      acc_gain <= '0;
      acc_count <= '0;
    end else begin
      if (launch & cmd_we & (cmd_addr == ADDR_CTRL)) begin
        ctrl_corr_en <= cmd_wdata[0];
        ctrl_adapt_run <= cmd_wdata[15:8];
      end

      if (launch & cmd_we & (cmd_addr == ADDR_SWAP)) begin
        swap_q <= cmd_wdata[0];
      end

      if (launch & is_acc_sel_write) begin
        acc_sel <= cmd_wdata[8:0];
      end

      // sticky events win over a clear in the same cycle
      flag_repeat_half <= (flag_repeat_half & ~(flags_write & cmd_wdata[0])) | repeat_half;
      flag_access_error <= (flag_access_error & ~(flags_write & cmd_wdata[1])) | (launch & lane_error);
      flag_hit_sat <= (flag_hit_sat & ~({8{flags_write}} & cmd_wdata[15:8])) | hit_sat;

      // a refused ACC_SEL write leaves the holding registers at zero
      if (launch & lane_error & is_acc_sel_write) begin
        acc_pole <= '0;
        acc_gain <= '0;
        acc_count <= '0;
      end else if (acc_finish & acc_reading) begin
        acc_pole <= acc_row_data[23:0];
        acc_gain <= acc_row_data[47:24];
        acc_count <= acc_row_data[63:48];
      end
    end
  end

  // read data
  always_ff @(posedge bank_clk) begin
    if (launch) begin
      cmd_rdata <= cmd_we ? '0 : read_value;
    end else if (coef_read_stage[2]) begin
      cmd_rdata <= {4'b0, coef_rdata[28*cmd_addr[8:6] +: 28]};
    end
  end

endmodule
