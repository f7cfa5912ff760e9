// Puts lane results back into acceptance order. Each cycle we take at most one
// lane result, round robin among those less than 32 ahead of the release
// number, and write it into the entry of its number's low five bits. The entry
// at the release number moves to a two-entry output skid when the skid has
// room, and res_valid and the result fields come straight from its head.

module mor_results #(
  parameter int LANES = 8
) (
  input  logic                  clk_root,
  input  logic                  core_reset,
  input  logic                  gate_open,
  input  logic [LANES-1:0]      result_valid,
  input  logic [LANES*64-1:0]   result_data,
  input  logic [LANES*9-1:0]    result_number,
  output logic [LANES-1:0]      result_take,
  output logic                  res_valid,
  input  logic                  res_ready,
  output logic [14:0]           res_rule,
  output logic [23:0]           res_start,
  output logic [23:0]           res_end,
  output logic                  res_window_exceeded,
  output logic                  result_flagged,
  output logic                  results_busy
);

  logic control_clk;
  logic [8:0] release_number;
  logic [3:0] release_lap_next;
  logic [LANES-1:0] priority_mask;

  logic [LANES-1:0] eligible;
  logic [LANES-1:0] upper;
  logic [LANES-1:0] first_upper;
  logic [LANES-1:0] first_eligible;
  logic [LANES-1:0] grant;
  logic take_any;
  logic [63:0] take_data;
  logic [4:0] take_slot;

  logic staged_valid;
  logic [4:0] staged_slot;
  logic [63:0] staged_data;
  logic staged_clk;

  logic [31:0] entry_valid;
  logic [31:0] entry_write;
  logic [63:0] entry_data [32];

  logic staged_hit;
  logic release_now;
  logic [63:0] release_data;
  logic [31:0] entry_valid_next;

  logic head_valid;
  logic spare_valid;
  logic [63:0] head_data;
  logic [63:0] spare_data;
  logic pop;
  logic head_load;
  logic spare_load;
  logic head_valid_next;
  logic spare_valid_next;

  // take window
  // A number is in the window when it is on the release lap at or past the
  // release slot, or on the next lap short of it.
  assign release_lap_next = release_number[8:5] + 4'd1;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [8:0] number;
      number = result_number[9*l +: 9];
      eligible[l] = result_valid[l]
                 && ((number[8:5] == release_number[8:5] && number[4:0] >= release_number[4:0])
                  || (number[8:5] == release_lap_next && number[4:0] < release_number[4:0]));
    end
  end

  // round robin
  assign upper = eligible & priority_mask;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      first_upper[l] = upper[l] && !(|(upper & LANES'((1 << l) - 1)));
      first_eligible[l] = eligible[l] && !(|(eligible & LANES'((1 << l) - 1)));
    end
  end

  assign grant = (|upper) ? first_upper : first_eligible;
  assign take_any = |eligible;
  assign result_take = grant;

  always_comb begin
    take_data = '0;
    take_slot = '0;
    for (int l = 0; l < LANES; l++) begin
      take_data = take_data | ({64{grant[l]}} & result_data[64*l +: 64]);
      take_slot = take_slot | ({5{grant[l]}} & result_number[9*l +: 5]);
    end
  end

  // Take into a staging register, which acts as one more reorder buffer entry
  // and can be released directly. This keeps the arbitration out of the
  // fanout to the 32 entries without costing a cycle.
  mor_clock_gate u_staged_gate (
    .clk         (clk_root),
    .enable      (take_any),
    .test_enable (gate_open),
    .gated_clk   (staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    if (take_any) begin
      staged_data <= take_data;
      staged_slot <= take_slot;
    end
  end

  // reorder buffer entries
  always_comb begin
    for (int e = 0; e < 32; e++) begin
      entry_write[e] = staged_valid && staged_slot == 5'(e);
    end
  end

  for (genvar e = 0; e < 32; e++) begin : g_entry
    logic entry_clk;
    logic [63:0] data;

    mor_clock_gate u_gate (
      .clk         (clk_root),
      .enable      (entry_write[e]),
      .test_enable (gate_open),
      .gated_clk   (entry_clk)
    );

    // No hold mux: the gate opens only on a write, and what a forced-open gate
    // loads during reset is never read because the valid bit is cleared.
    always_ff @(posedge entry_clk) begin
      data <= staged_data;
    end

    assign entry_data[e] = data;
  end

  // release into the output skid
  assign staged_hit = staged_valid && staged_slot == release_number[4:0];
  assign release_now = (entry_valid[release_number[4:0]] || staged_hit) && !spare_valid;
  assign release_data = staged_hit ? staged_data : entry_data[release_number[4:0]];

  assign entry_valid_next = (entry_valid | entry_write) & ~(32'(release_now) << release_number[4:0]);

  assign pop = head_valid && res_ready;
  assign head_load = release_now ? (!head_valid || pop) : (pop && spare_valid);
  assign spare_load = release_now && head_valid && !pop;
  assign head_valid_next = head_load || (head_valid && !pop);
  assign spare_valid_next = spare_load || (spare_valid && !pop);

  // control
  mor_clock_gate u_control_gate (
    .clk         (clk_root),
    .enable      (results_busy | (|result_valid) | result_flagged),
    .test_enable (gate_open),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (core_reset) begin
      release_number <= '0;
      priority_mask <= '0;
      staged_valid <= 1'b0;
      entry_valid <= '0;
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      result_flagged <= 1'b0;
      results_busy <= 1'b0;
    end else begin
      if (release_now) begin
        release_number <= release_number + 9'd1;
      end

      if (take_any) begin
        for (int l = 0; l < LANES; l++) begin
          priority_mask[l] <= |(grant & LANES'((1 << l) - 1));
        end
      end

      staged_valid <= take_any;
      entry_valid <= entry_valid_next;
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
      result_flagged <= pop && head_data[0];
      results_busy <= |result_valid || |entry_valid_next || head_valid_next || spare_valid_next;
    end
  end

  // output skid
  logic head_clk;
  logic spare_clk;

  mor_clock_gate u_head_gate (
    .clk         (clk_root),
    .enable      (head_load),
    .test_enable (gate_open),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_load) begin
      head_data <= spare_valid ? spare_data : release_data;
    end
  end

  mor_clock_gate u_spare_gate (
    .clk         (clk_root),
    .enable      (spare_load),
    .test_enable (gate_open),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    if (spare_load) begin
      spare_data <= release_data;
    end
  end

  assign res_valid = head_valid;
  assign res_rule = head_data[63:49];
  assign res_start = head_data[48:25];
  assign res_end = head_data[24:1];
  assign res_window_exceeded = head_data[0];

endmodule
