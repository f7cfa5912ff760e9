// A lane rescans the history backward through its group's reverse automaton, one nibble a cycle, out of its own table.
// The loop runs from the table's read data through the entry select to the address pins, and we prepare each register's next value from flops both ways, for a read that accepts and for one that does not, so the accept bit comes in only as the last pick.
// Four row buffers hold the row being consumed, the next older row and the first two rows of the event in the slot, and their roles move by pointer, so the next scan starts in the cycle after the last one ends.
// A late row or a full result register holds the lane on its last address, and the table reads that row again.

module mor_lane #(
  parameter int LANE = 0
) (
  input  logic           clk_root,
  input  logic           core_reset,
  input  logic           gate_open,
  input  logic           lane_enable,
  output logic           lane_idle,
  output logic           slot_free,
  input  logic           slot_load,
  input  logic [48:0]    slot_event,
  output logic           row_request,
  output logic [19:0]    request_row,
  output logic [1:0]     request_buffer,
  input  logic           row_grant,
  input  logic [3:0]     bus_valid,
  input  logic [4*4-1:0] bus_lane,
  input  logic [4*2-1:0] bus_buffer,
  input  logic [3:0]     bus_stale,
  input  logic [3:0]     bus_mark,
  input  logic [4*128-1:0] bus_data,
  output logic           result_valid,
  output logic [63:0]    result_data,
  output logic [8:0]     result_number,
  input  logic           result_take,
  input  logic           table_write,
  input  logic           table_read,
  input  logic [7:0]     table_row,
  input  logic [1:0]     table_word,
  input  logic [127:0]   table_wdata,
  output logic [31:0]    table_rdata,
  output logic           lane_busy
);

  localparam logic [3:0] LANE_INDEX = 4'(LANE);

  // Slot register
  logic        slot_valid;
  logic [14:0] slot_rule;
  logic [23:0] slot_end;
  logic [8:0]  slot_number;
  logic        slot_mismatch;

  // Event being scanned
  logic [14:0] scan_rule;
  logic [23:0] scan_end;
  logic [8:0]  scan_number;

  // Scan position
  logic        scan_active;
  logic        step_phase;
  logic [15:0] nibble_select;
  logic [15:0] nibble_run;
  logic [15:0] nibble_end;
  logic        accepted;
  logic [3:0]  step_byte;
  // We keep only the next older row, and the result adds the one back to get the scan's own row.
  logic [19:0] older_row;
  logic        restarted;
  logic        rotated;
  logic [7:0]  last_address;

  // Prepared step conditions
  logic        step_end;
  logic        accept_enable;
  logic        plan_step;
  logic        plan_restart;
  logic        plan_enable;
  logic        end_restart;
  logic        end_enable;

  // Row buffers and their roles
  logic [127:0] buffer_data [4];
  logic [3:0]   buffer_waiting;
  logic [3:0]   buffer_filled;
  logic [3:0]   buffer_stale;
  logic [3:0]   buffer_mark;
  logic [1:0]   current_buffer;
  logic [1:0]   older_buffer;
  logic         older_held;
  logic [1:0]   first_buffer;
  logic         first_held;
  logic [1:0]   second_buffer;
  logic         second_held;

  // Table access
  logic        write_strobe;
  logic        read_strobe;
  logic [7:0]  access_row;
  logic        table_capture;
  logic [1:0]  table_word_select;

  // The configuration can sit the block's length away, so its strobes and row are registered here first.
  // They run on the root clock, since the lane clock opens only from the registered strobes.
  always_ff @(posedge clk_root) begin
    if (core_reset) begin
      write_strobe <= 1'b0;
      read_strobe <= 1'b0;
    end else begin
      write_strobe <= table_write;
      read_strobe <= table_read;
    end
  end

  always_ff @(posedge clk_root) begin
    access_row <= table_row;
  end

  // Lane clock
  logic clk_lane;
  logic lane_wake;

  assign lane_wake = lane_busy | slot_load | write_strobe | read_strobe;

  mor_clock_gate u_lane_gate (
    .clk         (clk_root),
    .enable      (lane_wake),
    .test_enable (gate_open),
    .gated_clk   (clk_lane)
  );

  // Bank bus responses
  logic [3:0]   bus_hit;
  logic         response_valid;
  logic [1:0]   response_buffer;
  logic         response_stale;
  logic         response_mark;
  logic [127:0] response_data;
  logic [3:0]   response_to;

  always_comb begin
    response_buffer = 2'd0;
    response_stale = 1'b0;
    response_mark = 1'b0;
    response_data = '0;
    for (int b = 0; b < 4; b++) begin
      bus_hit[b] = bus_valid[b] & (bus_lane[b*4 +: 4] == LANE_INDEX);
      response_buffer = response_buffer | ({2{bus_hit[b]}} & bus_buffer[b*2 +: 2]);
      response_stale = response_stale | (bus_hit[b] & bus_stale[b]);
      response_mark = response_mark | (bus_hit[b] & bus_mark[b]);
      response_data = response_data | ({128{bus_hit[b]}} & bus_data[b*128 +: 128]);
    end
    response_valid = |bus_hit;
    for (int i = 0; i < 4; i++) begin
      response_to[i] = 1'b0;
      for (int b = 0; b < 4; b++) begin
        response_to[i] = response_to[i] | (bus_hit[b] & (bus_buffer[b*2 +: 2] == 2'(i)));
      end
      response_to[i] = response_to[i] & buffer_waiting[i];
    end
  end

  // Entry select
  // The nibble is held one-hot and registered both ways, and last cycle's accept picks the copy, which costs nothing beside the table read and keeps sixteen flops off accept.
  logic [127:0] table_read_data;
  logic         accept;
  logic [6:0]   next_state;

  assign nibble_select = accepted ? nibble_end : nibble_run;

  always_comb begin
    accept = 1'b0;
    next_state = 7'd0;
    for (int i = 0; i < 16; i++) begin
      accept = accept | (nibble_select[i] & table_read_data[8*i+7]);
      next_state = next_state | ({7{nibble_select[i]}} & table_read_data[8*i +: 7]);
    end
    accept = accept & accept_enable;
  end

  // Table address
  logic       table_access;
  logic       table_enable;
  logic [7:0] restart_address;
  logic [7:0] held_address;
  logic [7:0] stay_address;
  logic [7:0] end_address;
  logic [7:0] run_address;
  logic [7:0] table_address;

  assign table_access = write_strobe | read_strobe;
  assign restart_address = {slot_rule[6:0], 1'b0};

  // The configuration row enters through the held leg, ahead of the loop mux, so the loop keeps three inputs.
  assign held_address = table_access ? access_row : last_address;

  // Address legs
  assign end_address = end_restart ? restart_address : held_address;
  assign stay_address = plan_restart ? restart_address : held_address;
  assign run_address = plan_step ? {next_state, ~step_phase} : stay_address;

  // Loop mux
  assign table_address = accept ? end_address : run_address;
  assign table_enable = accept ? (end_enable | table_access) : (plan_enable | table_access);

  mor_sram_256x128 u_table (
    .clk          (clk_lane),
    .chip_enable  (table_enable),
    .write_enable (write_strobe),
    .address      (table_address),
    .write_data   (table_wdata),
    .read_data    (table_read_data)
  );

  // Terms that accept leaves alone
  logic row_start;
  logic slot_instant;
  logic immediate;

  assign row_start = step_byte == 4'd0;
  assign slot_instant = slot_mismatch | (first_held & buffer_filled[first_buffer] & buffer_stale[first_buffer]);
  assign immediate = slot_valid & lane_enable & ~scan_active & slot_instant & (~result_valid | result_take);

  // Nibble candidates
  // The byte below the current one sits at the same place in the row rotated by a byte, so both phases pick by byte alone and step_phase picks last.
  logic [3:0][1:0] row_select;
  logic [127:0] current_row;
  logic [127:0] lower_row;
  logic [127:0] first_row;
  logic [15:0]  odd_select;
  logic [15:0]  even_select;
  logic [15:0]  current_select;
  logic [15:0]  older_select;
  logic [15:0]  first_select;

  for (genvar q = 0; q < 4; q++) begin : g_quarter
    assign current_row[32*q +: 32] = buffer_data[row_select[q]][32*q +: 32];
  end

  assign lower_row = {current_row[119:0], current_row[127:120]};
  assign first_row = buffer_data[first_buffer];

  assign odd_select = 16'd1 << current_row[8*step_byte+4 +: 4];
  assign even_select = 16'd1 << lower_row[8*step_byte +: 4];
  assign current_select = step_phase ? even_select : odd_select;
  assign first_select = 16'd1 << first_row[8*slot_end[3:0] +: 4];
  assign older_select = 16'd1 << buffer_data[older_buffer][123:120];

  // Older row
  // The older row follows a restart or a rotation a cycle late, from registered copies of both, which keeps accept off its twenty flops.
  // Both leave phase 0, so neither comes again in that cycle and no commit can read the row, and requests take the corrected value.
  logic [19:0] older_base;
  logic [19:0] older_row_now;

  assign older_base = restarted ? scan_end[23:4] : older_row;
  assign older_row_now = (restarted | rotated) ? older_base - 20'd1 : older_row;

  // Row requests
  logic       need_older;
  logic       need_first;
  logic       need_second;
  logic [3:0] buffer_held;
  logic [3:0] buffer_free;
  logic [1:0] free_buffer;
  logic       request_open;
  logic       request_load;
  logic       load_older;
  logic       load_first;
  logic       load_second;
  logic [19:0] second_row;
  logic [19:0] request_row_next;

  assign need_older = scan_active & ~older_held & ~buffer_mark[current_buffer];
  assign need_first = (slot_valid & ~slot_mismatch & ~first_held) | (slot_load & ~slot_event[0]);
  assign need_second = slot_valid & ~slot_mismatch & first_held & ~second_held & ~(buffer_filled[first_buffer] & (buffer_mark[first_buffer] | buffer_stale[first_buffer]));

  // Free buffer
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      buffer_held[i] = (scan_active & (current_buffer == 2'(i))) | (older_held & (older_buffer == 2'(i))) | (first_held & (first_buffer == 2'(i))) | (second_held & (second_buffer == 2'(i)));
    end
    buffer_free = ~buffer_held & ~buffer_waiting;
    free_buffer = 2'd3;
    for (int i = 2; i >= 0; i--) begin
      if (buffer_free[i])
        free_buffer = 2'(i);
    end
  end

  assign request_open = ~row_request | row_grant;
  assign request_load = request_open & (|buffer_free) & (need_older | need_first | need_second);
  assign load_older = request_load & need_older;
  assign load_first = request_load & ~need_older & need_first;
  assign load_second = request_load & ~need_older & ~need_first;

  assign second_row = slot_end[23:4] - 20'd1;

  // Request row
  always_comb begin
    if (need_older)
      request_row_next = older_row_now;
    else if (slot_load)
      request_row_next = slot_event[33:14];
    else if (need_first)
      request_row_next = slot_end[23:4];
    else
      request_row_next = second_row;
  end

  // Buffer state of the next cycle
  logic [3:0] buffer_waiting_next;
  logic [3:0] buffer_filled_next;
  logic [3:0] buffer_arrived;
  logic [3:0] buffer_stale_next;
  logic [3:0] buffer_mark_next;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      buffer_waiting_next[i] = (request_load & (free_buffer == 2'(i))) | (buffer_waiting[i] & ~response_to[i]);
      buffer_arrived[i] = buffer_filled[i] | response_to[i];
      buffer_filled_next[i] = ~(request_load & (free_buffer == 2'(i))) & buffer_arrived[i];
      buffer_stale_next[i] = response_to[i] ? response_stale : buffer_stale[i];
      buffer_mark_next[i] = response_to[i] ? response_mark : buffer_mark[i];
    end
  end

  // Roles after this cycle's request
  logic [1:0] older_buffer_claimed;
  logic       older_held_claimed;
  logic       first_held_claimed;
  logic [1:0] second_buffer_claimed;
  logic       second_held_claimed;

  assign older_buffer_claimed = load_older ? free_buffer : older_buffer;
  assign older_held_claimed = older_held | load_older;
  assign first_held_claimed = first_held | load_first;
  assign second_buffer_claimed = load_second ? free_buffer : second_buffer;
  assign second_held_claimed = second_held | load_second;

  // Conditions that accept leaves alone
  // A phase 1 step next cycle stays in its row with the same roles, so these terms need no rotation.
  // They read the roles held before this cycle's request, since a buffer claimed now cannot arrive by next cycle, and that keeps row_grant off their paths.
  logic older_filled_next;
  logic older_stale_next;
  logic slot_ready_next;

  assign older_filled_next = older_held & buffer_arrived[older_buffer];
  assign older_stale_next = older_filled_next & buffer_stale_next[older_buffer];
  assign slot_ready_next = slot_valid & lane_enable & ~slot_mismatch & first_held & buffer_arrived[first_buffer] & ~buffer_stale_next[first_buffer];

  // Both outcomes of this cycle
  // Index 1 holds the outcome of a read that accepts and index 0 that of one that does not.
  logic [1:0]       restart;
  logic [1:0]       rotate;
  logic [1:0]       result_load;
  logic [1:0][1:0]  current_buffer_next;
  logic [1:0][1:0]  older_buffer_next;
  logic [1:0]       older_held_next;
  logic [1:0]       first_held_next;
  logic [1:0]       second_held_next;
  logic [1:0]       scan_active_next;
  logic [1:0]       slot_valid_next;
  logic [1:0]       slot_free_next;
  logic [1:0]       result_valid_next;
  logic [1:0]       step_phase_next;
  logic [1:0][15:0] nibble_select_next;
  logic [1:0][3:0]  step_byte_next;
  logic [1:0]       accept_enable_next;
  logic [1:0]       step_end_next;
  logic [1:0]       plan_step_next;
  logic [1:0]       plan_restart_next;
  logic [1:0]       plan_enable_next;
  logic [1:0]       end_restart_next;
  logic [1:0]       end_enable_next;

  for (genvar a = 0; a < 2; a++) begin : g_outcome
    localparam logic ACCEPTED = 1'(a);

    logic advance;
    logic commit;
    logic phase_one_next;
    logic step_ready_next;
    logic restart_ready_next;

    assign restart[a] = ACCEPTED ? end_restart : plan_restart;
    assign advance = plan_step & ~ACCEPTED;
    assign rotate[a] = advance & step_phase & row_start;
    assign commit = scan_active & ~result_valid & (ACCEPTED | step_end);
    assign result_load[a] = commit | immediate;

    // Roles
    always_comb begin
      current_buffer_next[a] = current_buffer;
      older_buffer_next[a] = older_buffer_claimed;
      older_held_next[a] = older_held_claimed;
      first_held_next[a] = first_held_claimed;
      second_held_next[a] = second_held_claimed;
      if (restart[a]) begin
        current_buffer_next[a] = first_buffer;
        older_buffer_next[a] = second_buffer_claimed;
        older_held_next[a] = second_held_claimed;
        first_held_next[a] = 1'b0;
        second_held_next[a] = 1'b0;
      end else begin
        if (commit) begin
          older_held_next[a] = 1'b0;
        end else if (rotate[a]) begin
          current_buffer_next[a] = older_buffer;
          older_held_next[a] = 1'b0;
        end
        if (immediate) begin
          first_held_next[a] = 1'b0;
          second_held_next[a] = 1'b0;
        end
      end
    end

    // Scan state
    assign scan_active_next[a] = restart[a] | (scan_active & ~commit);
    assign slot_valid_next[a] = slot_load | (slot_valid & ~restart[a] & ~immediate);
    // The queue masks a lane for the cycle after it loads its slot, so slot_free leaves this cycle's load out.
    // That keeps the queue's load decision, which reads every lane's slot_free, off the path into this register.
    assign slot_free_next[a] = ~(slot_valid & ~restart[a] & ~immediate) & lane_enable;
    assign result_valid_next[a] = (result_valid & ~result_take) | result_load[a];

    always_comb begin
      step_phase_next[a] = step_phase;
      nibble_select_next[a] = nibble_select;
      step_byte_next[a] = step_byte;
      if (restart[a]) begin
        step_phase_next[a] = 1'b0;
        nibble_select_next[a] = first_select;
        step_byte_next[a] = slot_end[3:0];
      end else if (rotate[a]) begin
        step_phase_next[a] = 1'b0;
        nibble_select_next[a] = older_select;
        step_byte_next[a] = 4'd15;
      end else if (advance) begin
        step_phase_next[a] = ~step_phase;
        nibble_select_next[a] = current_select;
        if (step_phase)
          step_byte_next[a] = step_byte - 4'd1;
      end
    end

    // Next step
    assign phase_one_next = scan_active_next[a] & step_phase_next[a];
    assign accept_enable_next[a] = phase_one_next;
    assign step_end_next[a] = phase_one_next & row_start & (buffer_mark[current_buffer] | older_stale_next);
    assign step_ready_next = ~phase_one_next | ~row_start | older_filled_next;
    assign restart_ready_next = slot_ready_next & ~restart[a];

    // Mux plan
    assign end_restart_next[a] = restart_ready_next & ~result_valid_next[a];
    assign end_enable_next[a] = restart_ready_next | result_valid_next[a];
    assign plan_step_next[a] = scan_active_next[a] & ~step_end_next[a] & step_ready_next;
    assign plan_restart_next[a] = scan_active_next[a] ? (step_end_next[a] & end_restart_next[a]) : restart_ready_next;
    assign plan_enable_next[a] = scan_active_next[a] ? (~step_end_next[a] | end_enable_next[a]) : restart_ready_next;
  end

  // Lane status
  // A running scan keeps the lane busy whichever way its read goes, as it either carries on or fills the result register, so the busy flag takes the outcome without accept.
  // A wanted request counts as work even before it is loaded, which keeps the free buffer search off this path.
  logic lane_work_next;

  assign lane_work_next = scan_active_next[0] | slot_valid_next[0] | result_valid_next[0] | (row_request & ~row_grant) | need_older | need_first | need_second | (|(buffer_waiting & ~response_to));

  // A disabled lane reads as idle with an event parked in its slot, which a refill in flight can load after the enable falls.
  // That event waits for the enable, and the table is free to load meanwhile, since only a scan reads it.
  logic lane_idle_next;

  assign lane_idle_next = lane_enable ? ~lane_work_next : ~(scan_active_next[0] | result_valid_next[0]);

  // Request flag
  logic row_request_next;

  assign row_request_next = request_load | (row_request & ~row_grant);

  // Control registers
  always_ff @(posedge clk_lane) begin
    if (core_reset) begin
      scan_active <= 1'b0;
      accepted <= 1'b0;
      restarted <= 1'b0;
      rotated <= 1'b0;
      step_end <= 1'b0;
      accept_enable <= 1'b0;
      plan_step <= 1'b0;
      plan_restart <= 1'b0;
      plan_enable <= 1'b0;
      end_restart <= 1'b0;
      end_enable <= 1'b0;
      slot_valid <= 1'b0;
      result_valid <= 1'b0;
      row_request <= 1'b0;
      buffer_waiting <= 4'd0;
      buffer_filled <= 4'd0;
      older_held <= 1'b0;
      first_held <= 1'b0;
      second_held <= 1'b0;
      table_capture <= 1'b0;
      lane_busy <= 1'b0;
      lane_idle <= 1'b1;
    end else begin
      scan_active <= scan_active_next[accept];
      accepted <= accept;
      restarted <= restart[accept];
      rotated <= rotate[accept];
      step_end <= step_end_next[accept];
      accept_enable <= accept_enable_next[accept];
      plan_step <= plan_step_next[accept];
      plan_restart <= plan_restart_next[accept];
      plan_enable <= plan_enable_next[accept];
      // The end legs count only if the next read accepts too, which after an accept means a held lane, and a held lane plans them as a read without accept would.
      end_restart <= end_restart_next[0];
      end_enable <= end_enable_next[0];
      slot_valid <= slot_valid_next[accept];
      result_valid <= result_valid_next[accept];
      row_request <= row_request_next;
      buffer_waiting <= buffer_waiting_next;
      buffer_filled <= buffer_filled_next;
      older_held <= older_held_next[accept];
      first_held <= first_held_next[accept];
      second_held <= second_held_next[accept];
      table_capture <= read_strobe;
      lane_busy <= lane_work_next | read_strobe;
      lane_idle <= lane_idle_next;
    end
  end

  // Row select copies
  // current_buffer alone would drive the select of every bit of the current row, and in R13 paths through that select missed setup by up to 274 ps at SS with 150 ps of slew on it, so each quarter of the row takes its own copy.
  // The copies are kept, since synthesis would merge equal registers.
  (* keep *) always_ff @(posedge clk_lane) begin
    row_select <= {4{current_buffer_next[accept]}};
  end

  // Scan registers
  always_ff @(posedge clk_lane) begin
    step_phase <= step_phase_next[accept];
    nibble_run <= nibble_select_next[0];
    nibble_end <= nibble_select_next[1];
    step_byte <= step_byte_next[accept];
    older_row <= older_row_now;
    last_address <= table_address;
    buffer_stale <= buffer_stale_next;
    buffer_mark <= buffer_mark_next;
    current_buffer <= current_buffer_next[accept];
    older_buffer <= older_buffer_next[accept];
    if (load_first)
      first_buffer <= free_buffer;
    if (load_second)
      second_buffer <= free_buffer;
    if (read_strobe)
      table_word_select <= table_word;
  end

  // Slot free follows the enable even while the lane clock is stopped.
  always_ff @(posedge clk_root) begin
    if (core_reset)
      slot_free <= 1'b0;
    else
      slot_free <= slot_free_next[accept];
  end

  // Row buffer data
  for (genvar i = 0; i < 4; i++) begin : g_buffer
    logic         clk_buffer;
    logic [127:0] data;

    mor_clock_gate u_gate (
      .clk         (clk_root),
      .enable      (response_to[i]),
      .test_enable (gate_open),
      .gated_clk   (clk_buffer)
    );

    always_ff @(posedge clk_buffer) begin
      data <= response_data;
    end

    assign buffer_data[i] = data;
  end

  // Slot
  logic clk_slot;

  mor_clock_gate u_slot_gate (
    .clk         (clk_root),
    .enable      (slot_load),
    .test_enable (gate_open),
    .gated_clk   (clk_slot)
  );

  always_ff @(posedge clk_slot) begin
    slot_rule <= slot_event[48:34];
    slot_end <= slot_event[33:10];
    slot_number <= slot_event[9:1];
    slot_mismatch <= slot_event[0];
  end

  // Event being scanned
  logic clk_scan;

  mor_clock_gate u_scan_gate (
    .clk         (clk_root),
    .enable      (restart[accept]),
    .test_enable (gate_open),
    .gated_clk   (clk_scan)
  );

  always_ff @(posedge clk_scan) begin
    scan_rule <= slot_rule;
    scan_end <= slot_end;
    scan_number <= slot_number;
  end

  // Result register
  logic clk_result;

  mor_clock_gate u_result_gate (
    .clk         (clk_root),
    .enable      (result_load[accept]),
    .test_enable (gate_open),
    .gated_clk   (clk_result)
  );

  // A load during a scan is always a commit and one without is always an immediate result, so scan_active picks the source.
  // Accept implies a running scan, which lets the flag take ~accept on its own.
  always_ff @(posedge clk_result) begin
    if (scan_active) begin
      result_data[63:1] <= {scan_rule, older_row + 20'd1, step_byte, scan_end};
      result_number <= scan_number;
    end else begin
      result_data[63:1] <= {slot_rule, slot_end, slot_end};
      result_number <= slot_number;
    end
    result_data[0] <= ~accept;
  end

  // Request register
  logic clk_request;

  mor_clock_gate u_request_gate (
    .clk         (clk_root),
    .enable      (request_load),
    .test_enable (gate_open),
    .gated_clk   (clk_request)
  );

  always_ff @(posedge clk_request) begin
    request_row <= request_row_next;
    request_buffer <= free_buffer;
  end

  // Table read word
  logic clk_rdata;

  mor_clock_gate u_rdata_gate (
    .clk         (clk_root),
    .enable      (table_capture),
    .test_enable (gate_open),
    .gated_clk   (clk_rdata)
  );

  always_ff @(posedge clk_rdata) begin
    table_rdata <= table_read_data[32*table_word_select +: 32];
  end

  // Invariants
  // At most one bank bus carries this lane's response.
  assert property (@(posedge clk_root) disable iff (core_reset) (bus_hit & (bus_hit - 4'd1)) == 4'd0);

  // A response comes back only to a buffer that waits for one.
  assert property (@(posedge clk_root) disable iff (core_reset) ~response_valid | buffer_waiting[response_buffer]);

  // The queue loads only an empty slot.
  assert property (@(posedge clk_root) disable iff (core_reset) ~slot_load | ~slot_valid);

  // Table access comes only while no scan runs or starts.
  assert property (@(posedge clk_root) disable iff (core_reset) ~table_access | (~scan_active & ~plan_restart));

endmodule
