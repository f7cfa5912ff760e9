// Shift through all eight scan chains at once and compare each scan_out with its scan_in

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 32;
  localparam int MAX_CYCLES = 16384;

  reg          clk = 1'b0;
  reg          pclk = 1'b0;
  reg          rst_n = 1'b1;
  reg          presetn = 1'b1;
  reg          test_mode = 1'b1;
  reg          scan_en = 1'b1;
  reg  [7:0]   scan_in = 8'd0;
  wire [7:0]   scan_out;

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

  kenilworth_mor dut (
    .clk (clk), .rst_n (rst_n),
    .s_axis_tdata (128'd0), .s_axis_tuser (14'd0),
    .s_axis_tvalid (1'b0), .s_axis_tready (s_axis_tready),
    .ev_valid (1'b0), .ev_ready (ev_ready), .ev_rule (15'd0),
    .ev_group (3'd0), .ev_end (24'd0), .ev_flow (14'd0),
    .res_valid (res_valid), .res_ready (1'b0), .res_rule (res_rule),
    .res_start (res_start), .res_end (res_end),
    .res_window_exceeded (res_window_exceeded),
    .pclk (pclk), .presetn (presetn), .apb_paddr (12'd0),
    .apb_psel (1'b0), .apb_penable (1'b0), .apb_pwrite (1'b0),
    .apb_pwdata (32'd0), .apb_prdata (apb_prdata),
    .apb_pready (apb_pready), .apb_pslverr (apb_pslverr),
    .test_mode (test_mode), .scan_en (scan_en), .scan_in (scan_in),
    .scan_out (scan_out)
  );

  // pclk runs off-ratio, so a test clock mux that still passes it breaks chain 0
  always #5 clk = ~clk;
  always #3.7 pclk = ~pclk;

  reg [7:0] pattern [0:MAX_CYCLES-1];
  integer length [0:CHAINS-1];
  integer inversions [0:CHAINS-1];
  integer checked [0:CHAINS-1];
  integer wrong [0:CHAINS-1];
  integer unknown [0:CHAINS-1];

  integer chain;
  integer value;
  integer cycle;
  integer index;
  integer longest;
  integer random_cycles;
  integer total;
  reg [31:0] state;
  reg expected;
  reg actual;
  reg flush_bit;

  initial begin
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value))
        value = 0;
      length[chain] = value;
      if (!$value$plusargs($sformatf("inversions%0d=%%d", chain), value))
        value = length[chain];
      inversions[chain] = value;
      checked[chain] = 0;
      wrong[chain] = 0;
      unknown[chain] = 0;
      if (length[chain] > longest)
        longest = length[chain];
    end

    // pseudo-random fill, then a 0011 flush
    random_cycles = longest + MARGIN;
    total = 2 * random_cycles;
    if (total > MAX_CYCLES) begin
      $display("SHIFT ABORT chains longer than the pattern store");
      $finish;
    end
    state = 32'h2545f491;
    for (cycle = 0; cycle < total; cycle = cycle + 1) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      if (cycle < random_cycles)
        pattern[cycle] = state[7:0];
      else begin
        flush_bit = ((cycle - random_cycles) >> 1) & 1;
        pattern[cycle] = {8{flush_bit}};
      end
    end

    // Inputs change on the falling edge. After rising edge n the last stage holds the bit
    // that went in before rising edge n - length + 1.
    scan_in = pattern[0];
    for (cycle = 0; cycle < total; cycle = cycle + 1) begin
      @(negedge clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        index = cycle - length[chain] + 1;
        if (length[chain] > 0 && index >= 0) begin
          expected = pattern[index][chain] ^ inversions[chain][0];
          actual = scan_out[chain];
          checked[chain] = checked[chain] + 1;
          if ($isunknown(actual)) begin
            if (unknown[chain] < 3)
              $display("chain %0d cycle %0d bit %0d unknown", chain, cycle, index);
            unknown[chain] = unknown[chain] + 1;
          end else if (actual !== expected) begin
            if (wrong[chain] < 3)
              $display("chain %0d cycle %0d bit %0d %s expected %b got %b", chain, cycle, index,
                index < random_cycles ? "random" : "flush", expected, actual);
            wrong[chain] = wrong[chain] + 1;
          end
        end
      end
      if (cycle + 1 < total)
        scan_in = pattern[cycle + 1];
    end

    for (chain = 0; chain < CHAINS; chain = chain + 1)
      $display("chain %0d length %0d inversions %0d bits %0d wrong %0d unknown %0d", chain,
        length[chain], inversions[chain], checked[chain], wrong[chain], unknown[chain]);
    $display("SHIFT DONE %0d cycles", total);
    $finish;
  end

endmodule
