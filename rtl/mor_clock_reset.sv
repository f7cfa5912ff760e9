// Reset synchronizers, test clock mux and root clock gate

module mor_clock_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic pclk,
  input  logic presetn,
  input  logic test_mode,
  input  logic scan_en,
  input  logic root_wake,
  output logic clk_root,
  output logic core_reset,
  output logic gate_open,
  output logic clk_apb,
  output logic apb_reset
);

  logic core_released;
  logic apb_released;
  logic root_enable;

  // core reset
  mor_sync u_core_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_released)
  );

  assign core_reset = !core_released;
  assign gate_open = scan_en | core_reset;

  // test clock mux
  assign clk_apb = test_mode ? clk : pclk;

  // APB reset
  mor_sync u_apb_sync (
    .clk (clk_apb),
    .d   (presetn),
    .q   (apb_released)
  );

  assign apb_reset = !apb_released;

  // root gate
  always_ff @(posedge clk) begin
    root_enable <= root_wake | core_reset;
  end

  // Only scan_en reaches the root gate's test pin. Reset opens the gate through root_enable
  // a cycle later, which keeps the core reset tree off the enable timing at the clock root.
  mor_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (root_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_root)
  );

endmodule
