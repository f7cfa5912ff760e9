// History writer
// Stream beats land in a two-entry skid on the free-running clock, and behind the root gate we
// write the skid head as one row a cycle, numbering rows from the core reset and marking the
// first row of each flow segment. The last eight segment starts sit in a shift ring with their
// tags, and we answer the queue's tag lookup from a register one cycle after it shows the row.

module mor_history_writer #(
  parameter int F = 14
) (
  input  logic         clk,
  input  logic         clk_root,
  input  logic         core_reset,
  input  logic         gate_open,
  input  logic [127:0] s_axis_tdata,
  input  logic [F-1:0] s_axis_tuser,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  output logic         writer_busy,
  output logic         write_valid,
  output logic [19:0]  write_row,
  output logic [127:0] write_data,
  output logic         write_mark,
  output logic [10:0]  rows_written,
  input  logic [19:0]  lookup_row,
  output logic         lookup_known,
  output logic [F-1:0] lookup_tag
);

  localparam int SEGMENTS = 8;

  logic [1:0]   skid_count;
  logic [1:0]   skid_count_next;
  logic         skid_write_pointer;
  logic         skid_read_pointer;
  logic         root_running;
  logic         beat_taken;
  logic         beat_leaves;
  logic [1:0]   skid_load;
  logic [1:0]   skid_clock;
  logic [127:0] entry0_data;
  logic [127:0] entry1_data;
  logic [F-1:0] entry0_tag;
  logic [F-1:0] entry1_tag;
  logic [127:0] head_data;
  logic [F-1:0] head_tag;

  logic         row_clock;
  logic         count_clock;
  logic         ring_clock;
  logic         first_row;
  logic [F-1:0] last_tag;

  logic [10:0]         segment_start [SEGMENTS];
  logic [F-1:0]        segment_tag [SEGMENTS];
  logic [SEGMENTS-1:0] segment_valid;
  logic [SEGMENTS-1:0] segment_old;
  logic [SEGMENTS-1:0] segment_expiring;

  logic                segment_push;
  logic [19:0]         lookup_age;
  logic [10:0]         window_limit;
  logic                window_next;
  logic [10:0]         start_distance [SEGMENTS];
  logic [SEGMENTS-1:0] entry_covers;
  logic [SEGMENTS-1:0] covers_next;
  logic [SEGMENTS-1:0] select_next;
  logic [F-1:0]        tag_next [SEGMENTS];
  logic [F-1:0]        lookup_tag_next;

  // Input skid

  assign beat_taken = s_axis_tvalid && s_axis_tready;
  assign beat_leaves = (skid_count != 2'd0) && root_running;
  assign skid_count_next = skid_count + {1'b0, beat_taken} - {1'b0, beat_leaves};

  // Skid control
  // The root enable is our busy flag a cycle late, so root_running says the root clock ticks at
  // the end of this cycle. We only take the head then, and a full skid always has it set.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      skid_count <= 2'd0;
      skid_write_pointer <= 1'b0;
      skid_read_pointer <= 1'b0;
      writer_busy <= 1'b0;
      root_running <= 1'b0;
      s_axis_tready <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      skid_write_pointer <= skid_write_pointer ^ beat_taken;
      skid_read_pointer <= skid_read_pointer ^ beat_leaves;
      writer_busy <= (skid_count_next != 2'd0);
      root_running <= writer_busy;
      s_axis_tready <= (skid_count_next != 2'd2) || writer_busy;
    end
  end

  // Skid entries
  assign skid_load[0] = beat_taken && !skid_write_pointer;
  assign skid_load[1] = beat_taken && skid_write_pointer;

  mor_clock_gate u_entry0_gate (
    .clk         (clk),
    .enable      (skid_load[0]),
    .test_enable (gate_open),
    .gated_clk   (skid_clock[0])
  );

  mor_clock_gate u_entry1_gate (
    .clk         (clk),
    .enable      (skid_load[1]),
    .test_enable (gate_open),
    .gated_clk   (skid_clock[1])
  );

  always_ff @(posedge skid_clock[0]) begin
    entry0_data <= s_axis_tdata;
    entry0_tag <= s_axis_tuser;
  end

  always_ff @(posedge skid_clock[1]) begin
    entry1_data <= s_axis_tdata;
    entry1_tag <= s_axis_tuser;
  end

  // Skid head
  assign head_data = skid_read_pointer ? entry1_data : entry0_data;
  assign head_tag = skid_read_pointer ? entry1_tag : entry0_tag;

  // Row register

  mor_clock_gate u_row_gate (
    .clk         (clk_root),
    .enable      (beat_leaves),
    .test_enable (gate_open),
    .gated_clk   (row_clock)
  );

  always_ff @(posedge clk_root) begin
    if (core_reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= beat_leaves;
    end
  end

  always_ff @(posedge row_clock) begin
    write_data <= head_data;
    write_mark <= first_row || (head_tag != last_tag);
    last_tag <= head_tag;
  end

  // First row since reset
  always_ff @(posedge row_clock) begin
    if (core_reset) begin
      first_row <= 1'b1;
    end else begin
      first_row <= 1'b0;
    end
  end

  // Row counters

  mor_clock_gate u_count_gate (
    .clk         (clk_root),
    .enable      (write_valid),
    .test_enable (gate_open),
    .gated_clk   (count_clock)
  );

  always_ff @(posedge count_clock) begin
    if (core_reset) begin
      write_row <= 20'd0;
      rows_written <= 11'd0;
    end else begin
      write_row <= write_row + 20'd1;
      if (!rows_written[10]) begin
        rows_written <= rows_written + 11'd1;
      end
    end
  end

  // Segment ring

  // We keep only the low 11 bits of each start, plus a sticky flag once the start is more than
  // 1,024 rows old. An entry expires in the write that brings its age to 1,024.
  for (genvar i = 0; i < SEGMENTS; i++) begin : g_expiry
    assign segment_expiring[i] = (write_row[10:0] == {~segment_start[i][10], segment_start[i][9:0]});
  end

  // Age flags
  always_ff @(posedge count_clock) begin
    if (write_mark) begin
      segment_old <= {segment_old[SEGMENTS-2:0] | segment_expiring[SEGMENTS-2:0], 1'b0};
    end else begin
      segment_old <= segment_old | segment_expiring;
    end
  end

  // Ring shift
  mor_clock_gate u_ring_gate (
    .clk         (clk_root),
    .enable      (write_valid && write_mark),
    .test_enable (gate_open),
    .gated_clk   (ring_clock)
  );

  always_ff @(posedge ring_clock) begin
    segment_start[0] <= write_row[10:0];
    segment_tag[0] <= last_tag;
    for (int i = 1; i < SEGMENTS; i++) begin
      segment_start[i] <= segment_start[i-1];
      segment_tag[i] <= segment_tag[i-1];
    end
  end

  always_ff @(posedge ring_clock) begin
    if (core_reset) begin
      segment_valid <= '0;
    end else begin
      segment_valid <= {segment_valid[SEGMENTS-2:0], 1'b1};
    end
  end

  // Tag lookup

  // We answer for the row shown in the previous cycle, against the ring and window as they will
  // be after the current write. The answer sits on the free-running clock, since the root may
  // be closed in the cycle the queue shows a new row, and the queue waits that cycle out.
  assign segment_push = write_valid && write_mark;
  assign lookup_age = write_row - lookup_row;

  // Window after this write
  always_comb begin
    if (write_valid && rows_written[10]) begin
      window_limit = 11'd1023;
    end else begin
      window_limit = rows_written;
    end
  end

  assign window_next = (lookup_age[19:11] == 9'd0) && (lookup_age[10:0] <= window_limit) && (write_valid || (lookup_age != 20'd0));

  // With the row and a young start both inside 1,024 rows, bit 10 of their 11-bit difference
  // tells which is older. Covering entries then form a run from the oldest valid entry up, so
  // the newest one is where the run begins.
  for (genvar i = 0; i < SEGMENTS; i++) begin : g_covers
    assign start_distance[i] = lookup_row[10:0] - segment_start[i];
    assign entry_covers[i] = segment_valid[i] && (segment_old[i] || (write_valid && segment_expiring[i]) || !start_distance[i][10]);

    if (i == 0) begin : g_newest
      assign covers_next[i] = segment_push ? (lookup_row[10:0] == write_row[10:0]) : entry_covers[i];
      assign tag_next[i] = segment_push ? last_tag : segment_tag[i];
      assign select_next[i] = covers_next[i];
    end else begin : g_older
      assign covers_next[i] = segment_push ? entry_covers[i-1] : entry_covers[i];
      assign tag_next[i] = segment_push ? segment_tag[i-1] : segment_tag[i];
      assign select_next[i] = covers_next[i] && !covers_next[i-1];
    end
  end

  // Newest covering tag
  always_comb begin
    lookup_tag_next = '0;
    for (int i = 0; i < SEGMENTS; i++) begin
      lookup_tag_next = lookup_tag_next | ({F{select_next[i]}} & tag_next[i]);
    end
  end

  // Answer register
  always_ff @(posedge clk) begin
    if (core_reset) begin
      lookup_known <= 1'b0;
    end else begin
      lookup_known <= window_next && (covers_next != '0);
    end
  end

  always_ff @(posedge clk) begin
    lookup_tag <= lookup_tag_next;
  end

endmodule
