// Bank arbiter for the four history banks.
// A row write takes its bank first, and every other bank grants one requesting lane a cycle,
// round robin from its own pointer. The granted row is checked against the window in the same
// cycle, and a stale grant keeps its slot but leaves the macro disabled.

module mor_dispatch #(
  parameter int LANES = 8
) (
  input  logic                clk_root,
  input  logic                core_reset,
  input  logic                gate_open,
  input  logic [LANES-1:0]    row_request,
  input  logic [LANES*20-1:0] request_row,
  input  logic [LANES*2-1:0]  request_buffer,
  output logic [LANES-1:0]    row_grant,
  input  logic                write_valid,
  input  logic [19:0]         write_row,
  input  logic [10:0]         rows_written,
  output logic [3:0]          bank_chip_enable,
  output logic [3:0]          bank_write_enable,
  output logic [4*8-1:0]      bank_address,
  output logic [3:0]          grant_valid,
  output logic [4*4-1:0]      grant_lane,
  output logic [4*2-1:0]      grant_buffer,
  output logic [3:0]          grant_stale,
  output logic [4*8-1:0]      grant_address,
  output logic                dispatch_busy
);

  function automatic logic [LANES-1:0] lanes_below(input int lane);
    lanes_below = '0;
    for (int i = 0; i < lane; i++) begin
      lanes_below[i] = 1'b1;
    end
  endfunction

  function automatic logic [LANES-1:0] lowest_one(input logic [LANES-1:0] bits);
    for (int i = 0; i < LANES; i++) begin
      lowest_one[i] = bits[i] && !(|(bits & lanes_below(i)));
    end
  endfunction

  function automatic logic [LANES-1:0] lanes_above(input logic [LANES-1:0] one_hot);
    for (int i = 0; i < LANES; i++) begin
      lanes_above[i] = |(one_hot & lanes_below(i));
    end
  endfunction

  // Lower window bound
  // We register W - min(1024, R) a cycle ahead from the writer's outputs, since a write steps W by
  // one and R by one until it saturates. That leaves two compares against flops on the grant path.
  logic        bottom_clock;
  logic [19:0] bottom_next;
  logic [19:0] window_bottom;

  assign bottom_next = write_row - 20'(rows_written) + 20'(write_valid && rows_written[10]);

  mor_clock_gate u_bottom_gate (
    .clk         (clk_root),
    .enable      (write_valid),
    .test_enable (gate_open),
    .gated_clk   (bottom_clock)
  );

  always_ff @(posedge bottom_clock) begin
    if (core_reset)
      window_bottom <= '0;
    else
      window_bottom <= bottom_next;
  end

  // A writer whose W and R do not step together would break the prediction.
  always_comb begin
    if (!core_reset)
      assert (window_bottom == write_row - 20'(rows_written));
  end

  // Window check per lane
  logic             window_wraps;
  logic [LANES-1:0] in_window;

  assign window_wraps = window_bottom > write_row;

  for (genvar l = 0; l < LANES; l++) begin : g_window
    logic [19:0] row;
    logic        above_bottom;
    logic        below_top;

    assign row = request_row[l*20 +: 20];
    assign above_bottom = row >= window_bottom;
    assign below_top = row < write_row;
    assign in_window[l] = window_wraps ? (above_bottom || below_top) : (above_bottom && below_top);
  end

  // Per-bank arbitration
  logic [3:0][LANES-1:0] bank_pick;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic             written;
    logic [LANES-1:0] candidate;
    logic [LANES-1:0] ahead;
    logic [LANES-1:0] pick;
    logic [3:0]       lane_index;
    logic [7:0]       address;
    logic [1:0]       buffer;
    logic             fresh;
    logic             mask_clock;
    logic [LANES-1:0] priority_mask;

    assign written = write_valid && write_row[1:0] == 2'(b);

    for (genvar l = 0; l < LANES; l++) begin : g_candidate
      assign candidate[l] = row_request[l] && request_row[l*20 +: 2] == 2'(b);
    end

    // Round robin
    // The write is applied after the pick, which keeps the writer's decode off the request path.
    // A written bank drives the write address and grants nothing, whatever was picked.
    assign ahead = candidate & priority_mask;
    assign pick = (|ahead) ? lowest_one(ahead) : lowest_one(candidate);

    // Grant record
    always_comb begin
      lane_index = '0;
      address = '0;
      buffer = '0;
      fresh = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        lane_index = lane_index | (pick[l] ? 4'(l) : 4'd0);
        address = address | ({8{pick[l]}} & request_row[l*20+2 +: 8]);
        buffer = buffer | ({2{pick[l]}} & request_buffer[l*2 +: 2]);
        fresh = fresh || (pick[l] && in_window[l]);
      end
    end

    assign grant_valid[b] = (|candidate) && !written;
    assign grant_stale[b] = grant_valid[b] && !fresh;
    assign grant_lane[b*4 +: 4] = lane_index;
    assign grant_buffer[b*2 +: 2] = buffer;
    assign grant_address[b*8 +: 8] = address;
    assign bank_pick[b] = written ? '0 : pick;

    // Bank pins
    assign bank_chip_enable[b] = written || fresh;
    assign bank_write_enable[b] = written;
    assign bank_address[b*8 +: 8] = written ? write_row[9:2] : address;

    // Pointer
    mor_clock_gate u_mask_gate (
      .clk         (clk_root),
      .enable      (grant_valid[b]),
      .test_enable (gate_open),
      .gated_clk   (mask_clock)
    );

    always_ff @(posedge mask_clock) begin
      if (core_reset)
        priority_mask <= '1;
      else
        priority_mask <= lanes_above(pick);
    end
  end

  // Grants back to the lanes
  always_comb begin
    row_grant = '0;
    for (int b = 0; b < 4; b++) begin
      row_grant = row_grant | bank_pick[b];
    end
  end

  // Busy
  always_ff @(posedge clk_root) begin
    if (core_reset)
      dispatch_busy <= 1'b0;
    else
      dispatch_busy <= |row_request;
  end

endmodule
