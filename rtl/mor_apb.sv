// The APB half of the register crossing. An access is latched and handed to
// the core as a four-phase request, and apb_pready stays low until the
// synchronized acknowledge brings the response back. We raise the next
// request only after that acknowledge has fallen, which also holds off new
// accesses after an APB reset until the core has finished the one it had.
// A core reset raises a notice that we acknowledge once we have seen the
// core's acknowledge low, so the core knows that we no longer sample its
// response when it answers again.

module mor_apb (
  input  logic        clk_apb,
  input  logic        apb_reset,
  // Byte offsets within a word are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        request,
  output logic [9:0]  request_address,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] response_rdata,
  input  logic        response_error,
  input  logic        reset_notice,
  output logic        notice_acknowledge
);

  logic acknowledge_seen;
  logic notice_seen;
  logic start;
  logic finish;

  mor_sync u_acknowledge_sync (
    .clk (clk_apb),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  mor_sync u_notice_sync (
    .clk (clk_apb),
    .d   (reset_notice),
    .q   (notice_seen)
  );

  // core reset notice
  // This flop has no APB reset, so that a core reset completes its handshake
  // while presetn is low as well.
  always_ff @(posedge clk_apb) begin
    notice_acknowledge <= notice_seen && (notice_acknowledge || !acknowledge_seen);
  end

  assign start = apb_psel && apb_penable && !apb_pready && !request && !acknowledge_seen;
  assign finish = request && acknowledge_seen;

  // request level
  always_ff @(posedge clk_apb) begin
    if (apb_reset) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (finish) begin
      request <= 1'b0;
    end
  end

  // request fields
  always_ff @(posedge clk_apb) begin
    if (start) begin
      request_address <= apb_paddr[11:2];
      request_write <= apb_pwrite;
      request_wdata <= apb_pwdata;
    end
  end

  // response
  always_ff @(posedge clk_apb) begin
    if (apb_reset) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= finish;
      apb_pslverr <= finish && response_error;
    end
  end

  always_ff @(posedge clk_apb) begin
    if (apb_reset) begin
      apb_prdata <= '0;
    end else if (finish) begin
      apb_prdata <= request_write ? '0 : response_rdata;
    end
  end

endmodule
