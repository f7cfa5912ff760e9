`timescale 1ns/1ps
// Random traffic, APB writes and core resets against the RTL assertions
module random_tb;
  logic clk = 0, rst_n = 0, pclk = 0, presetn = 0;
  logic [127:0] s_axis_tdata = 0; logic [13:0] s_axis_tuser = 0; logic s_axis_tvalid = 0; logic s_axis_tready;
  logic ev_valid = 0, ev_ready; logic [14:0] ev_rule = 0; logic [2:0] ev_group = 0; logic [23:0] ev_end = 0; logic [13:0] ev_flow = 0;
  logic res_valid, res_ready = 0; logic [14:0] res_rule; logic [23:0] res_start, res_end; logic res_window_exceeded;
  logic [11:0] apb_paddr = 0; logic apb_psel = 0, apb_penable = 0, apb_pwrite = 0; logic [31:0] apb_pwdata = 0, apb_prdata;
  logic apb_pready, apb_pslverr; logic [7:0] scan_out;
  kenilworth_mor dut (.clk, .rst_n, .s_axis_tdata, .s_axis_tuser, .s_axis_tvalid, .s_axis_tready,
    .ev_valid, .ev_ready, .ev_rule, .ev_group, .ev_end, .ev_flow, .res_valid, .res_ready, .res_rule,
    .res_start, .res_end, .res_window_exceeded, .pclk, .presetn, .apb_paddr, .apb_psel, .apb_penable,
    .apb_pwrite, .apb_pwdata, .apb_prdata, .apb_pready, .apb_pslverr, .test_mode(1'b0), .scan_en(1'b0),
    .scan_in(8'h0), .scan_out);
  always #0.5 clk = ~clk;
  initial begin #0.3; forever #5 pclk = ~pclk; end
  int unsigned cycle = 0, rows = 0, seed = 1, cycles = 200000, mode = 0;
  int unsigned p_row, p_ev, p_ready, burst_left = 0, quiet_left = 0;
  bit in_reset = 1;
  int reset_left = 20;

  task automatic apb(input bit write, input logic [11:0] a, input logic [31:0] d);
    @(negedge pclk); apb_psel = 1; apb_penable = 0; apb_pwrite = write; apb_paddr = a; apb_pwdata = d;
    @(negedge pclk); apb_penable = 1;
    while (!apb_pready) @(negedge pclk);
    @(negedge pclk); apb_psel = 0; apb_penable = 0;
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("mode=%d", mode));
    void'($urandom(seed));
    p_row = 200; p_ev = 60; p_ready = 200;
    repeat (4) @(negedge pclk); presetn = 1;
    // the core may refuse accesses for 10 pclk cycles after rst_n rises
    wait (!in_reset); repeat (10) @(negedge pclk);
    // tables
    for (int l = 0; l < 8; l++)
      for (int r = 0; r < 256; r += (mode == 2 ? 1 : 37)) begin
        apb(1, 12'h010, {20'd0, 4'(l), 8'(r)});
        for (int w = 0; w < 4; w++) apb(1, 12'h018 + 12'(4*w), $urandom & 32'h7F7F7F7F | ($urandom & $urandom & $urandom & 32'h80808080));
        apb(1, 12'h014, 32'd1);
      end
    apb(1, 12'h004, 32'hFF);
    forever begin
      repeat ($urandom_range(50, 3000)) @(negedge pclk);
      case ((mode == 1 && $urandom_range(0, 1)) ? 3 : $urandom_range(0, 9))
        0: if (mode != 1) apb(1, 12'h004, $urandom & 32'hFF);
        1: apb(1, 12'h004, 32'hFF);
        2: apb(1, 12'h008, $urandom_range(1, 33));
        3: apb(0, 12'h00C, 0);
        4: apb(0, 12'h028, 0);
        5: apb(0, 12'h02C, 0);
        6: if (mode != 1) begin apb(1, 12'h004, 32'h00); repeat (200) @(negedge pclk); apb(1, 12'h010, {20'd0, 4'($urandom_range(0,7)), 8'($urandom)}); apb(1, 12'h014, 32'd2); apb(1, 12'h004, 32'hFF); end
        default: apb(0, 12'h000, 0);
      endcase
    end
  end

  always @(negedge clk) begin
    cycle++;
    if (reset_left > 0) begin rst_n = 0; reset_left--; in_reset = 1; rows = 0; end
    else begin rst_n = 1; in_reset = 0; end
    if (!in_reset && $urandom_range(0, 60000) == 0) reset_left = $urandom_range(3, 30);
    if (burst_left == 0 && quiet_left == 0) begin
      if ($urandom_range(0, 1)) burst_left = $urandom_range(1, 3000); else quiet_left = $urandom_range(1, 800);
      p_row = $urandom_range(0, 256); p_ev = $urandom_range(0, 256); p_ready = $urandom_range(0, 256);
    end
    if (burst_left > 0) burst_left--; else if (quiet_left > 0) quiet_left--;
    if (s_axis_tvalid && s_axis_tready) rows++;
    s_axis_tvalid = !in_reset && burst_left > 0 && $urandom_range(0, 255) < p_row;
    s_axis_tdata = {$urandom, $urandom, $urandom, $urandom};
    s_axis_tuser = 14'($urandom_range(0, 3));
    if (!(ev_valid && !ev_ready)) begin
      ev_valid = !in_reset && $urandom_range(0, 255) < (quiet_left > 0 ? p_ev / 4 : p_ev);
      ev_rule = 15'($urandom);
      ev_group = 3'($urandom);
      begin
        int back; int row;
        back = $urandom_range(0, 3) == 0 ? $urandom_range(0, 1400) : $urandom_range(0, 60);
        row = int'(rows) - back; if (row < 0) row = 0;
        ev_end = {20'(row), 4'($urandom)};
      end
      ev_flow = 14'($urandom_range(0, 3));
    end
    res_ready = $urandom_range(0, 255) < p_ready;
    if (cycle >= cycles) begin
      $display("RANDOM PASS %0d cycles, seed %0d", cycle, seed);
      $finish;
    end
  end
endmodule
