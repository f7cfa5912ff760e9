// Read crossbar from the four history banks to the lane buses.
// Each bank's grant is registered at the end of the grant cycle, and the macro's read data is
// captured with it into the bank output register a cycle later, which drives the bank bus.
// The segment-start marks of the window rows live here in flops, and each read picks up the mark
// of its row at the same edge as the data.

module mor_crossbar #(
  parameter int LANES = 8
) (
  input  logic             clk_root,
  input  logic             core_reset,
  input  logic             gate_open,
  input  logic [4*128-1:0] bank_read_data,
  input  logic [3:0]       grant_valid,
  input  logic [4*4-1:0]   grant_lane,
  input  logic [4*2-1:0]   grant_buffer,
  input  logic [3:0]       grant_stale,
  input  logic [4*8-1:0]   grant_address,
  input  logic             write_valid,
  // The mark store needs only the bank and address bits of the row.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]      write_row,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             write_mark,
  output logic [3:0]       bus_valid,
  output logic [4*4-1:0]   bus_lane,
  output logic [4*2-1:0]   bus_buffer,
  output logic [3:0]       bus_stale,
  output logic [3:0]       bus_mark,
  output logic [4*128-1:0] bus_data,
  output logic             crossbar_busy
);

  logic [3:0] record_valids;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic         bank_write;
    logic [255:0] marks;

    logic         record_clock;
    logic         record_valid;
    logic [3:0]   record_lane;
    logic [1:0]   record_buffer;
    logic         record_stale;
    logic [7:0]   record_address;

    logic         output_clock;
    logic         data_clock;
    logic         output_valid;
    logic [3:0]   output_lane;
    logic [1:0]   output_buffer;
    logic         output_stale;
    logic         output_mark;
    logic [127:0] output_data;

    // Segment-start marks
    assign bank_write = write_valid && write_row[1:0] == 2'(b);

    for (genvar n = 0; n < 16; n++) begin : g_group
      logic        group_clock;
      logic [15:0] group_marks;

      mor_clock_gate u_group_gate (
        .clk         (clk_root),
        .enable      (bank_write && write_row[9:6] == 4'(n)),
        .test_enable (gate_open),
        .gated_clk   (group_clock)
      );

      always_ff @(posedge group_clock) begin
        for (int i = 0; i < 16; i++) begin
          if (write_row[5:2] == 4'(i))
            group_marks[i] <= write_mark;
        end
      end

      assign marks[n*16 +: 16] = group_marks;
    end

    // Grant record
    mor_clock_gate u_record_gate (
      .clk         (clk_root),
      .enable      (grant_valid[b] || record_valid),
      .test_enable (gate_open),
      .gated_clk   (record_clock)
    );

    always_ff @(posedge record_clock) begin
      if (core_reset)
        record_valid <= 1'b0;
      else
        record_valid <= grant_valid[b];
    end

    always_ff @(posedge record_clock) begin
      record_lane <= grant_lane[b*4 +: 4];
      record_buffer <= grant_buffer[b*2 +: 2];
      record_stale <= grant_stale[b];
      record_address <= grant_address[b*8 +: 8];
    end

    assign record_valids[b] = record_valid;

    // Bank output register
    mor_clock_gate u_output_gate (
      .clk         (clk_root),
      .enable      (record_valid || output_valid),
      .test_enable (gate_open),
      .gated_clk   (output_clock)
    );

    always_ff @(posedge output_clock) begin
      if (core_reset)
        output_valid <= 1'b0;
      else
        output_valid <= record_valid;
    end

    // A stale row may never have been written since reset, so we return its mark as 0 rather
    // than whatever the store holds.
    always_ff @(posedge output_clock) begin
      output_lane <= record_lane;
      output_buffer <= record_buffer;
      output_stale <= record_stale;
      output_mark <= marks[record_address] && !record_stale;
    end

    // We take data only after a real read, since the macro was disabled for a stale grant and its
    // read data is unknown then.
    mor_clock_gate u_data_gate (
      .clk         (clk_root),
      .enable      (record_valid && !record_stale),
      .test_enable (gate_open),
      .gated_clk   (data_clock)
    );

    always_ff @(posedge data_clock) begin
      output_data <= bank_read_data[b*128 +: 128];
    end

    // Bank bus
    assign bus_valid[b] = output_valid;
    assign bus_lane[b*4 +: 4] = output_lane;
    assign bus_buffer[b*2 +: 2] = output_buffer;
    assign bus_stale[b] = output_stale;
    assign bus_mark[b] = output_mark;
    assign bus_data[b*128 +: 128] = output_data;
  end

  // Lane field range
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      if (grant_valid[b])
        assert (int'(grant_lane[b*4 +: 4]) < LANES);
    end
  end

  // Busy
  always_ff @(posedge clk_root) begin
    if (core_reset)
      crossbar_busy <= 1'b0;
    else
      crossbar_busy <= (|grant_valid) || (|record_valids);
  end

endmodule
