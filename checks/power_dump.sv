`timescale 1ns/1ps

// Activity dump around kenilworth_mor_tb for the power check
module power_dump;

  kenilworth_mor_tb bench ();

  bit          in_window = 1'b0;
  int unsigned window_cycles = 0;
  int unsigned from_cycle, to_cycle;
  real         period_ns;
  string       vcd_file;

  // traffic marks
  // We print where the bench starts traffic and where its next APB access begins, so the
  // script can pick a window for runs that print no FIGURE lines.
  initial begin
    wait (bench.traffic_go);
    $display("POWER_MARK traffic_ns %0.3f", $realtime);
    @(posedge bench.apb_psel);
    $display("POWER_MARK apb_ns %0.3f", $realtime);
  end

  // dump window
  // The dump run stops at the end of the window, since $dumpoff does nothing in Verilator.
  // Both edges sit a quarter period after a falling edge of clk, where nothing switches.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.888;
    if ($value$plusargs("power_from_cycle=%d", from_cycle) &&
        $value$plusargs("power_to_cycle=%d", to_cycle)) begin
      #((from_cycle + 0.25) * period_ns);
      if ($value$plusargs("power_vcd=%s", vcd_file)) begin
        $dumpfile(vcd_file);
        $dumpvars(0, bench.dut);
      end
      in_window = 1'b1;
      $display("POWER_WINDOW from %0.3f ns", $realtime);
      #((to_cycle - from_cycle) * period_ns);
      in_window = 1'b0;
      $display("POWER_WINDOW to %0.3f ns, %0d cycles", $realtime, window_cycles);
      $finish;
    end
  end

  always @(posedge bench.clk)
    if (in_window) window_cycles++;

endmodule

// Enable count of one SRAM macro, bound into the simulation models
module power_macro_probe #(
  parameter string MASTER = ""
) (
  input wire clk,
  input wire ce_in
);

  /* verilator tracing_off */
  int unsigned enabled = 0;

  always @(posedge clk)
    if (power_dump.in_window && ce_in) enabled++;

  final $display("POWER_MACRO %s %m %0d %0d", MASTER, enabled, power_dump.window_cycles);

endmodule

bind fakeram_256x128 power_macro_probe #(.MASTER("fakeram_256x128")) probe (.clk(clk), .ce_in(ce_in));
bind fakeram_256x64 power_macro_probe #(.MASTER("fakeram_256x64")) probe (.clk(clk), .ce_in(ce_in));
