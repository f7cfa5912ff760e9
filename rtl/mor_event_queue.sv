// Pending-match queue
// Events wait in a two-entry skid on the free-running clock until their end row is written and
// their group's ring has room, and then leave in order with an acceptance number and the flow
// tag check. An event goes straight into its lane's slot when the ring is empty and the slot is
// free, and otherwise into the ring, one ring of 32 words a group in a single 256x64 macro.
// Free slots are refilled from the ring heads, round robin, and a refill read has the port first.

module mor_event_queue #(
  parameter int LANES = 8,
  parameter int G = 3,
  parameter int F = 14
) (
  input  logic             clk,
  input  logic             clk_root,
  input  logic             core_reset,
  input  logic             gate_open,
  input  logic             test_mode,
  input  logic             ev_valid,
  output logic             ev_ready,
  input  logic [14:0]      ev_rule,
  input  logic [G-1:0]     ev_group,
  input  logic [23:0]      ev_end,
  input  logic [F-1:0]     ev_flow,
  input  logic [19:0]      write_row,
  /* verilator lint_off UNUSEDSIGNAL */
  // Window test is in the writer
  input  logic [10:0]      rows_written,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]      lookup_row,
  input  logic             lookup_known,
  input  logic [F-1:0]     lookup_tag,
  input  logic [5:0]       ring_limit,
  input  logic [LANES-1:0] slot_free,
  output logic [LANES-1:0] slot_load,
  output logic [48:0]      slot_event,
  output logic             queue_busy,
  output logic             queue_empty,
  output logic             event_mismatch
);

  logic         head_valid;
  logic         spare_valid;
  logic         head_fresh;
  logic         root_running;
  logic         event_taken;
  logic         event_leaves;
  logic         head_from_spare;
  logic         head_load;
  logic         spare_load;
  logic         head_valid_next;
  logic         spare_valid_next;
  logic         head_clock;
  logic         spare_clock;
  logic [14:0]  head_rule;
  logic [G-1:0] head_group;
  logic [LANES-1:0] head_lane;
  logic [23:0]  head_end;
  logic [F-1:0] head_flow;
  logic [14:0]  spare_rule;
  logic [G-1:0] spare_group;
  logic [LANES-1:0] spare_lane;
  logic [LANES-1:0] event_lane;
  logic [23:0]  spare_end;
  logic [F-1:0] spare_flow;

  logic        head_ready;
  logic [19:0] end_age;
  logic        written_now;
  logic        written_after;
  logic        row_parity;
  logic        end_written;
  logic [LANES-1:0] ring_room;
  logic        below_limit;
  logic        bypass_ready;
  logic        bypass;
  logic        ring_write;
  logic        mismatch;

  logic [4:0]       ring_head [LANES];
  logic [4:0]       ring_tail [LANES];
  logic [5:0]       ring_count [LANES];
  logic [LANES-1:0] ring_filled;
  logic [LANES-1:0] ring_filled_next;
  logic [LANES-1:0] ring_written;
  logic [LANES-1:0] ring_clock;

  logic [LANES-1:0] slot_pending;
  logic [LANES-1:0] lane_free;
  logic [LANES-1:0] refill_wanted;
  logic [LANES-1:0] refill_upper;
  logic [LANES-1:0] refill_pick;
  logic [LANES-1:0] read_grant;
  logic [LANES-1:0] rotate_mask;
  logic [LANES-1:0] rotate_mask_next;
  logic             read_start;
  logic [7:0]       read_address_next;
  logic [7:0]       read_address;
  logic             read_pending;
  logic [LANES-1:0] read_lanes;
  logic             fill_valid;
  logic [LANES-1:0] fill_lanes;
  logic [LANES-1:0] bypass_lanes;
  logic [8:0]       number;
  logic             control_enable;
  logic             control_clock;
  logic             address_clock;
  logic             queue_work_next;

  logic        ram_enable;
  logic [7:0]  ram_address;
  logic [63:0] ram_write_data;
  /* verilator lint_off UNUSEDSIGNAL */
  // Upper 15 bits always zero
  logic [63:0] ram_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // Rings sit at {group, index} of the 256-word macro, so we build for 8 lanes only
  lanes_fit_macro: assert property (@(posedge clk_root) (LANES == 8) && (G == 3));

  // Event skid

  assign event_taken = ev_valid && ev_ready;

  always_comb begin
    event_lane = '0;
    event_lane[ev_group] = 1'b1;
  end

  assign head_from_spare = event_leaves && spare_valid;
  assign head_load = head_from_spare || (event_taken && (!head_valid || (event_leaves && !spare_valid)));
  assign spare_load = event_taken && head_valid && !(event_leaves && !spare_valid);
  assign head_valid_next = head_load || (head_valid && !event_leaves);
  assign spare_valid_next = spare_load || (spare_valid && !event_leaves);

  // Skid control
  // The root enable is our busy flag a cycle late, so root_running says the root clock ticks at
  // the end of this cycle. The head only leaves then, since the rings and lanes move with it.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      head_fresh <= 1'b0;
      root_running <= 1'b0;
      ev_ready <= 1'b0;
      queue_busy <= 1'b0;
      queue_empty <= 1'b1;
    end else begin
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
      head_fresh <= head_load;
      root_running <= queue_busy;
      ev_ready <= !spare_valid_next;
      queue_busy <= queue_work_next;
      queue_empty <= !queue_work_next;
    end
  end

  // Head and spare registers
  mor_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (gate_open),
    .gated_clk   (head_clock)
  );

  mor_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (gate_open),
    .gated_clk   (spare_clock)
  );

  always_ff @(posedge head_clock) begin
    if (head_from_spare) begin
      head_rule <= spare_rule;
      head_group <= spare_group;
      head_lane <= spare_lane;
      head_end <= spare_end;
      head_flow <= spare_flow;
    end else begin
      head_rule <= ev_rule;
      head_group <= ev_group;
      head_lane <= event_lane;
      head_end <= ev_end;
      head_flow <= ev_flow;
    end
  end

  always_ff @(posedge spare_clock) begin
    spare_rule <= ev_rule;
    spare_group <= ev_group;
    spare_lane <= event_lane;
    spare_end <= ev_end;
    spare_flow <= ev_flow;
  end

  // Head checks

  // The tag answer and the row check are both registered from the head of the cycle before, so
  // a newly loaded head waits a cycle. From an idle queue this costs nothing, as the root is
  // still closed then. W moves at most a row a cycle, so we keep the row check for W held and
  // for W one row on.
  assign lookup_row = head_end[23:4];
  assign head_ready = head_valid && !head_fresh && root_running;

  // Row written
  assign end_age = write_row - head_end[23:4];

  always_ff @(posedge clk) begin
    written_now <= (end_age != 20'd0) && !end_age[19];
    written_after <= !end_age[19] && (end_age[18:0] != 19'h7FFFF);
    row_parity <= write_row[0];
  end

  assign end_written = (write_row[0] == row_parity) ? written_now : written_after;

  // Ring room
  for (genvar g = 0; g < LANES; g++) begin : g_room
    assign ring_room[g] = (ring_count[g] < ring_limit);
  end

  assign below_limit = ((head_lane & ring_room) != '0);

  // Tag check
  assign mismatch = lookup_known && (lookup_tag != head_flow);

  // Leave decision
  // The bypass skips the limit check, since an empty ring is under any limit from 1 to 32
  assign bypass_ready = ((head_lane & ~ring_filled & lane_free) != '0) && !fill_valid;

  assign bypass = head_ready && end_written && bypass_ready;
  assign ring_write = head_ready && end_written && below_limit && !bypass_ready && !read_pending;
  assign event_leaves = bypass || ring_write;

  // Refill arbitration

  // A lane's slot_free leaves out the load of the cycle before, so the lane is masked for that cycle
  assign lane_free = slot_free & ~slot_pending & ~read_lanes & ~fill_lanes;
  assign refill_wanted = lane_free & ring_filled;
  assign refill_upper = refill_wanted & rotate_mask;
  assign refill_pick = (refill_upper != '0) ? refill_upper : refill_wanted;
  assign read_start = (refill_wanted != '0);

  // Round robin grant
  always_comb begin
    logic seen;
    seen = 1'b0;
    read_address_next = '0;
    rotate_mask_next = '0;
    for (int l = 0; l < LANES; l++) begin
      read_grant[l] = refill_pick[l] && !seen;
      rotate_mask_next[l] = seen;
      seen = seen || refill_pick[l];
      if (read_grant[l]) begin
        read_address_next = {G'(l), ring_head[l]};
      end
    end
  end

  // Ring pointers

  for (genvar g = 0; g < LANES; g++) begin : g_ring
    logic [4:0] head;
    logic [4:0] tail;
    logic [5:0] count;

    assign ring_written[g] = ring_write && head_lane[g];
    assign ring_filled[g] = (count != 6'd0);
    assign ring_filled_next[g] = ring_written[g] || (ring_filled[g] && !(read_grant[g] && (count == 6'd1)));

    mor_clock_gate u_gate (
      .clk         (clk_root),
      .enable      (read_grant[g] || ring_written[g]),
      .test_enable (gate_open),
      .gated_clk   (ring_clock[g])
    );

    always_ff @(posedge ring_clock[g]) begin
      if (core_reset) begin
        head <= 5'd0;
        tail <= 5'd0;
        count <= 6'd0;
      end else begin
        if (read_grant[g]) begin
          head <= head + 5'd1;
        end
        if (ring_written[g]) begin
          tail <= tail + 5'd1;
        end
        if (read_grant[g] && !ring_written[g]) begin
          count <= count - 6'd1;
        end else if (ring_written[g] && !read_grant[g]) begin
          count <= count + 6'd1;
        end
      end
    end

    assign ring_head[g] = head;
    assign ring_tail[g] = tail;
    assign ring_count[g] = count;
  end

  // Queue memory

  // Read address
  // A refill is granted in one cycle and read in the next from a registered address, so a ring
  // write only has to look at read_pending to find the port taken
  mor_clock_gate u_address_gate (
    .clk         (clk_root),
    .enable      (read_start),
    .test_enable (gate_open),
    .gated_clk   (address_clock)
  );

  always_ff @(posedge address_clock) begin
    read_address <= read_address_next;
  end

  assign ram_enable = read_pending || ring_write;
  assign ram_address = read_pending ? read_address : {head_group, ring_tail[head_group]};
  assign ram_write_data = {15'd0, mismatch, number, head_end, head_rule};

  mor_sram_256x64 u_ram (
    .clk          (clk_root),
    .chip_enable  (ram_enable),
    .write_enable (ring_write),
    .address      (ram_address),
    .write_data   (ram_write_data),
    .read_data    (ram_read_data)
  );

  mor_observe u_ram_observe (
    .clk          (clk_root),
    .test_mode    (test_mode),
    .gate_open    (gate_open),
    .address      (ram_address),
    .chip_enable  (ram_enable),
    .write_enable (ring_write)
  );

  // Slot bus

  assign bypass_lanes = head_lane & {LANES{bypass}};

  assign slot_load = fill_valid ? fill_lanes : bypass_lanes;

  always_comb begin
    if (fill_valid) begin
      slot_event = {ram_read_data[14:0], ram_read_data[38:15], ram_read_data[47:39], ram_read_data[48]};
    end else begin
      slot_event = {head_rule, head_end, number, mismatch};
    end
  end

  // Control registers

  assign control_enable = read_start || read_pending || fill_valid || event_leaves || event_mismatch || (slot_pending != '0);

  mor_clock_gate u_control_gate (
    .clk         (clk_root),
    .enable      (control_enable),
    .test_enable (gate_open),
    .gated_clk   (control_clock)
  );

  always_ff @(posedge control_clock) begin
    if (core_reset) begin
      read_pending <= 1'b0;
      read_lanes <= '0;
      fill_valid <= 1'b0;
      fill_lanes <= '0;
      rotate_mask <= '0;
      number <= 9'd0;
      event_mismatch <= 1'b0;
      slot_pending <= '0;
    end else begin
      read_pending <= read_start;
      read_lanes <= read_grant;
      fill_valid <= read_pending;
      fill_lanes <= read_lanes;
      if (read_start) begin
        rotate_mask <= rotate_mask_next;
      end
      if (event_leaves) begin
        number <= number + 9'd1;
      end
      event_mismatch <= event_leaves && mismatch;
      slot_pending <= slot_load;
    end
  end

  // Work ahead

  // Reads and ring writes only happen in cycles that end on a root tick, so the next ring state
  // is known here even though the rings sit behind the root gate
  assign queue_work_next = head_valid_next || (ring_filled_next != '0) || read_start || read_pending;

endmodule
