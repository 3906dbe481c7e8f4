// Register port: snapshot to clk, key valid bits, counters, reads during a clk reset, timestamp.
module tb_reg_port;
  import kscp_pkg::*;
  timeunit 1ps;
  timeprecision 1ps;

  logic clk = 1'b0, cfg_clk = 1'b0;
  always #500 clk = ~clk;
  always #5000 cfg_clk = ~cfg_clk;

  logic rst_n_pin = 1'b0, cfg_rst_n_pin = 1'b0;
  logic rst, cfg_rst;
  logic cfg_req = 1'b0, cfg_we = 1'b0, cfg_ack;
  logic [9:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0, cfg_rdata;
  cfg_t cfg;
  logic [EV_COUNT-1:0] cnt_evt = '0;
  logic [30:0] timestamp;
  logic tick;
  logic cfg_update;
  int errors = 0;

  reset_sync u_rst (.clk(clk), .rst_n_pin(rst_n_pin), .rst(rst));
  reset_sync u_cfg_rst (.clk(cfg_clk), .rst_n_pin(cfg_rst_n_pin), .rst(cfg_rst));
  reg_port dut (.*);

  task automatic access(input logic we, input logic [9:0] addr, input logic [31:0] data,
                        output logic [31:0] rdata, output int cycles);
    @(posedge cfg_clk);
    cfg_req <= 1'b1; cfg_we <= we; cfg_addr <= addr; cfg_wdata <= data;
    cycles = 0;
    do begin
      @(negedge cfg_clk);
      cycles++;
    end while (!cfg_ack && cycles < 100);
    rdata = cfg_rdata;
    @(posedge cfg_clk);
    cfg_req <= 1'b0;
    if (cycles >= 100) begin
      $display("no ack for %s of %h", we ? "write" : "read", addr);
      errors++;
    end
  endtask

  task automatic write(input logic [9:0] addr, input logic [31:0] data);
    logic [31:0] r;
    int c;
    access(1'b1, addr, data, r, c);
  endtask

  task automatic expect_read(input logic [9:0] addr, input logic [31:0] value, input logic [31:0] mask);
    logic [31:0] r;
    int c;
    access(1'b0, addr, 32'd0, r, c);
    if ((r & mask) !== (value & mask)) begin
      $display("read %h = %h, expected %h (mask %h)", addr, r, value, mask);
      errors++;
    end
  endtask

  task automatic check(input logic ok, input string what);
    if (!ok) begin
      $display("check failed: %s", what);
      errors++;
    end
  endtask

  initial begin
    logic [31:0] r;
    int c, t0;
    #100000;
    rst_n_pin = 1'b1;
    cfg_rst_n_pin = 1'b1;
    #2000000;

    // identity, reset values, first copy
    expect_read(10'h000, 32'h4B534350, '1);
    expect_read(10'h010, 32'd1000, '1);
    expect_read(10'h015, 32'h000A000A, '1);
    expect_read(10'h002, 32'h02, 32'h1F);
    expect_read(10'h003, 32'd0, '1);
    check(cfg.cfg_ready && cfg.lifetime == 31'd1000 && cfg.key_valid == 2'b00 && cfg.epoch == 16'd0,
          "first copy");

    // key 0: valid only after word 3, cleared by any other word
    write(10'h004, 32'h03020100);
    write(10'h005, 32'h07060504);
    write(10'h006, 32'h0B0A0908);
    expect_read(10'h002, 32'h00, 32'h04);
    write(10'h007, 32'h0F0E0D0C);
    expect_read(10'h002, 32'h04, 32'h04);
    expect_read(10'h007, 32'h0, '1);
    write(10'h001, 32'h1);
    write(10'h013, 32'h4);
    #1000000;
    check(cfg.key0 == 128'h0F0E0D0C_0B0A0908_07060504_03020100 && cfg.key_valid == 2'b01 &&
          cfg.active_key && cfg.tick_shift == 5'd4, "key 0 in clk domain");
    write(10'h005, 32'h0);
    #1000000;
    check(cfg.key_valid == 2'b00, "key 0 invalid after a word write");
    write(10'h007, 32'h0F0E0D0C);

    // timestamp: tick every 16 cycles
    @(posedge clk iff tick);
    t0 = timestamp;
    repeat (160) @(posedge clk);
    check(timestamp - t0 == 10, "timestamp at 2^4 cycles a tick");

    // counters count, saturate not tested, write clears
    for (int i = 0; i < 7; i++) begin
      @(posedge clk) cnt_evt <= 16'h0020;
      @(posedge clk) cnt_evt <= 16'h0000;
    end
    @(posedge clk) cnt_evt <= 16'hFFFF;
    @(posedge clk) cnt_evt <= 16'h0000;
    expect_read(10'h025, 32'd8, '1);
    expect_read(10'h02F, 32'd1, '1);
    write(10'h025, 32'd0);
    expect_read(10'h025, 32'd0, '1);
    expect_read(10'h002, 32'h00, 32'h10);

    // rst_n alone: reads answered at once with bit4, copy again after it
    rst_n_pin = 1'b0;
    #200000;
    check(!cfg.cfg_ready, "cfg_ready cleared by rst_n");
    access(1'b0, 10'h020, 32'd0, r, c);
    check(r == 32'd0 && c <= 3, "counter read during clk reset answered at once");
    expect_read(10'h002, 32'h11, 32'h11);
    expect_read(10'h002, 32'h11, 32'h11);
    expect_read(10'h003, 32'd1, '1);
    rst_n_pin = 1'b1;
    #1000000;
    check(cfg.cfg_ready && cfg.key_valid == 2'b01 && cfg.tick_shift == 5'd4 && cfg.epoch == 16'd1,
          "copy after rst_n");
    expect_read(10'h002, 32'h16, 32'h1F);
    expect_read(10'h02F, 32'd0, '1);

    // epoch: one step per rst_n, a write leaves it alone
    rst_n_pin = 1'b0;
    #100000;
    rst_n_pin = 1'b1;
    #1000000;
    write(10'h003, 32'hFFFFFFFF);
    expect_read(10'h003, 32'd2, '1);
    #1000000;
    check(cfg.epoch == 16'd2, "epoch 2 in clk domain");

    // cfg_rst_n alone: registers back to reset values, sent to clk
    cfg_rst_n_pin = 1'b0;
    #200000;
    cfg_rst_n_pin = 1'b1;
    #1000000;
    check(cfg.cfg_ready && cfg.key_valid == 2'b00 && cfg.tick_shift == 5'd16 && !cfg.active_key &&
          cfg.epoch == 16'd0, "reset values after cfg_rst_n");
    expect_read(10'h003, 32'd0, '1);

    // rst_n alone after cfg_rst_n counts again, one that overlaps cfg_rst_n does not
    rst_n_pin = 1'b0;
    #100000;
    rst_n_pin = 1'b1;
    #1000000;
    expect_read(10'h003, 32'd1, '1);
    rst_n_pin = 1'b0;
    #30000;
    cfg_rst_n_pin = 1'b0;
    #100000;
    cfg_rst_n_pin = 1'b1;
    #50000;
    rst_n_pin = 1'b1;
    #1000000;
    expect_read(10'h003, 32'd0, '1);
    check(cfg.cfg_ready && cfg.epoch == 16'd0, "epoch 0 after overlapping resets");

    $display("reg_port: %0d errors", errors);
    if (errors == 0) $display("PASS tb_reg_port");
    else $display("FAIL tb_reg_port");
    $finish;
  end

  // cfg_ack is one cycle long and never without a request
  always @(negedge cfg_clk) begin
    if (cfg_ack && !cfg_req) begin
      $display("cfg_ack without cfg_req");
      errors++;
    end
  end

endmodule
