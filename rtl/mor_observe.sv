// Scan observe register for the logic in front of one SRAM's pins
//
// The address, chip enable and write enable of an SRAM reach no register, so scan capture
// cannot see a fault in the logic that drives them. This register samples them in test mode
// only, the address folded to its parity, and scan shifts the result out. In functional
// mode its clock gate stays shut.

module mor_observe #(
  parameter int ADDRESS_BITS = 8
) (
  input  logic                    clk,
  input  logic                    test_mode,
  input  logic                    gate_open,
  input  logic [ADDRESS_BITS-1:0] address,
  input  logic                    chip_enable,
  input  logic                    write_enable
);

  logic capture_clock;

  mor_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (test_mode),
    .test_enable (gate_open),
    .gated_clk   (capture_clock)
  );

  // Nothing reads these registers in functional logic, so they are kept by attribute.
  (* keep *) logic address_parity;
  (* keep *) logic chip_enable_seen;
  (* keep *) logic write_enable_seen;

  always_ff @(posedge capture_clock) begin
    address_parity <= ^address;
    chip_enable_seen <= chip_enable;
    write_enable_seen <= write_enable;
  end

endmodule
