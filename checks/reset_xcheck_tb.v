// Four-state reset check: no control output is unknown after reset

`timescale 1ns/1ps

module reset_xcheck_tb;

  reg          clk = 1'b0;
  reg          pclk = 1'b0;
  reg          rst_n = 1'b0;
  reg          presetn = 1'b0;
  reg  [127:0] s_axis_tdata = 128'd0;
  reg  [13:0]  s_axis_tuser = 14'd0;
  reg          s_axis_tvalid = 1'b0;
  reg          ev_valid = 1'b0;
  reg  [14:0]  ev_rule = 15'd0;
  reg  [2:0]   ev_group = 3'd0;
  reg  [23:0]  ev_end = 24'd0;
  reg  [13:0]  ev_flow = 14'd0;
  reg          res_ready = 1'b0;
  reg  [11:0]  apb_paddr = 12'd0;
  reg          apb_psel = 1'b0;
  reg          apb_penable = 1'b0;
  reg          apb_pwrite = 1'b0;
  reg  [31:0]  apb_pwdata = 32'd0;
  reg          test_mode = 1'b0;
  reg          scan_en = 1'b0;
  reg  [7:0]   scan_in = 8'd0;

  wire         s_axis_tready;
  wire         ev_ready;
  wire         res_valid;
  wire [14:0]  res_rule;
  wire [23:0]  res_start;
  wire [23:0]  res_end;
  wire         res_window_exceeded;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire [7:0]   scan_out;

  kenilworth_mor dut (
    .clk (clk), .rst_n (rst_n),
    .s_axis_tdata (s_axis_tdata), .s_axis_tuser (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid), .s_axis_tready (s_axis_tready),
    .ev_valid (ev_valid), .ev_ready (ev_ready), .ev_rule (ev_rule),
    .ev_group (ev_group), .ev_end (ev_end), .ev_flow (ev_flow),
    .res_valid (res_valid), .res_ready (res_ready), .res_rule (res_rule),
    .res_start (res_start), .res_end (res_end),
    .res_window_exceeded (res_window_exceeded),
    .pclk (pclk), .presetn (presetn), .apb_paddr (apb_paddr),
    .apb_psel (apb_psel), .apb_penable (apb_penable), .apb_pwrite (apb_pwrite),
    .apb_pwdata (apb_pwdata), .apb_prdata (apb_prdata),
    .apb_pready (apb_pready), .apb_pslverr (apb_pslverr),
    .test_mode (test_mode), .scan_en (scan_en), .scan_in (scan_in),
    .scan_out (scan_out)
  );

  always #0.444 clk = ~clk;
  always #5 pclk = ~pclk;

  wire [4:0] control = {s_axis_tready, ev_ready, res_valid, apb_pready, apb_pslverr};

  integer cycle;
  integer failures = 0;

  // Reset held for 16 core cycles and 2 APB cycles, then 32 cycles of checks
  initial begin
    repeat (16) @(posedge clk);
    @(posedge pclk);
    @(posedge pclk);
    rst_n = 1'b1;
    presetn = 1'b1;
    for (cycle = 0; cycle < 32; cycle = cycle + 1) begin
      @(negedge clk);
      if (^control === 1'bx) begin
        $display("unknown control output %b at cycle %0d after reset", control, cycle);
        failures = failures + 1;
      end
      if (^scan_out === 1'bx) begin
        $display("unknown scan_out %b at cycle %0d after reset", scan_out, cycle);
        failures = failures + 1;
      end
    end
    if (failures == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL %0d", failures);
    $finish;
  end

endmodule
