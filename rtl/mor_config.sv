// The core half of the register crossing, the registers and the table access
// sequencer. A synchronized request is served once the root clock is running,
// and the response is held with acknowledge until the request falls again.
// After a core reset we raise a notice and refuse every request that the APB
// half may have raised before it acknowledged the notice and dropped that
// acknowledge again. Such a request is answered with an error and never
// performed. The lanes stand along the whole block, so
// the table strobes, the read-back word and the idle flags are registered at
// both ends, and a table access takes a few cycles more than the table needs.

module mor_config #(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  clk_root,
  input  logic                  core_reset,
  input  logic                  gate_open,
  input  logic                  request,
  input  logic [9:0]            request_address,
  input  logic                  request_write,
  input  logic [31:0]           request_wdata,
  output logic                  acknowledge,
  output logic [31:0]           response_rdata,
  output logic                  response_error,
  output logic                  reset_notice,
  input  logic                  notice_acknowledge,
  output logic                  config_busy,
  output logic [LANES-1:0]      lane_enable,
  input  logic [LANES-1:0]      lane_idle,
  output logic [5:0]            ring_limit,
  input  logic                  queue_empty,
  input  logic                  result_flagged,
  input  logic                  event_mismatch,
  output logic [LANES-1:0]      table_write,
  output logic [LANES-1:0]      table_read,
  output logic [7:0]            table_row,
  output logic [1:0]            table_word,
  output logic [127:0]          table_wdata,
  input  logic [LANES*32-1:0]   table_rdata
);

  // word addresses
  localparam logic [9:0] INFO           = 10'h000;
  localparam logic [9:0] LANE_ENABLE    = 10'h001;
  localparam logic [9:0] RING_LIMIT     = 10'h002;
  localparam logic [9:0] STATUS         = 10'h003;
  localparam logic [9:0] TABLE_SELECT   = 10'h004;
  localparam logic [9:0] TABLE_COMMAND  = 10'h005;
  localparam logic [9:0] TABLE_DATA0    = 10'h006;
  localparam logic [9:0] TABLE_DATA1    = 10'h007;
  localparam logic [9:0] TABLE_DATA2    = 10'h008;
  localparam logic [9:0] TABLE_DATA3    = 10'h009;
  localparam logic [9:0] FLAGGED_COUNT  = 10'h00A;
  localparam logic [9:0] MISMATCH_COUNT = 10'h00B;

  // table access phases
  // A strobe is registered here at the end of phase 0 and again at the lane, which
  // accesses its table at the end of phase 2. A read word is registered at the lane
  // in phase 3 and here in phase 4, and loads its data register in phase 5.
  localparam logic [2:0] TABLE_PHASE = 3'd2;
  localparam logic [2:0] CAPTURE_PHASE = 3'd5;

  typedef enum logic [2:0] {
    SETTLE,
    IDLE,
    WAKE,
    ACCESS,
    TABLE_WRITE,
    TABLE_READ,
    ANSWER
  } state_t;

  state_t state;
  state_t next_state;

  logic request_seen;
  logic notice_acknowledge_seen;
  logic control_clk;
  logic response_clk;
  logic [2:0] access_phase;
  logic response_load;

  logic [3:0] select_lane;
  logic [15:0] enable_padded;
  logic [15:0] idle_padded;
  logic [LANES-1:0] lane_idle_seen;
  logic [31:0] read_word;
  logic [15:0] flagged_count;
  logic [15:0] mismatch_count;

  logic [31:0] read_value;
  logic address_known;
  logic ring_limit_ok;
  logic command_ok;
  logic lane_ready;
  logic table_start;
  logic access_error;
  logic register_write;
  logic capture;
  logic [3:0] data_load;

  // request crossing
  mor_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  // core reset notice
  mor_sync u_notice_acknowledge_sync (
    .clk (clk),
    .d   (notice_acknowledge),
    .q   (notice_acknowledge_seen)
  );

  always_ff @(posedge clk) begin
    reset_notice <= core_reset || (reset_notice && !notice_acknowledge_seen);
  end

  // register read and checks
  assign enable_padded = 16'(lane_enable);
  assign idle_padded = 16'(lane_idle_seen);

  always_comb begin
    read_value = '0;
    address_known = 1'b1;
    case (request_address)
      INFO:           read_value = {20'd0, 4'd4, 4'd0, 4'(LANES)};
      LANE_ENABLE:    read_value = 32'(lane_enable);
      RING_LIMIT:     read_value = 32'(ring_limit);
      STATUS:         read_value = {15'd0, queue_empty, idle_padded};
      TABLE_SELECT:   read_value = {20'd0, select_lane, table_row};
      TABLE_COMMAND:  read_value = '0;
      TABLE_DATA0:    read_value = table_wdata[31:0];
      TABLE_DATA1:    read_value = table_wdata[63:32];
      TABLE_DATA2:    read_value = table_wdata[95:64];
      TABLE_DATA3:    read_value = table_wdata[127:96];
      FLAGGED_COUNT:  read_value = 32'(flagged_count);
      MISMATCH_COUNT: read_value = 32'(mismatch_count);
      default:        address_known = 1'b0;
    endcase
  end

  assign ring_limit_ok = request_wdata != 32'd0 && request_wdata <= 32'd32;
  assign command_ok = request_wdata == 32'd1 || request_wdata == 32'd2;
  // The idle copy is a cycle old, which is safe here because a disabled lane
  // cannot leave idle by itself and the enable only changes in another access.
  assign lane_ready = 32'(select_lane) < 32'(LANES) && !enable_padded[select_lane] && idle_padded[select_lane];

  assign table_start = request_write && request_address == TABLE_COMMAND && command_ok && lane_ready;

  assign access_error = !address_known
                      || (request_write && request_address == RING_LIMIT && !ring_limit_ok)
                      || (request_write && request_address == TABLE_COMMAND && !table_start);

  // sequencer
  always_comb begin
    next_state = state;
    case (state)
      // The acknowledge of the notice falls only after the APB half has seen the
      // notice fall, so any request raised for an access that started before then
      // is already visible here.
      SETTLE: begin
        if (!reset_notice && !notice_acknowledge_seen && request_seen) begin
          next_state = ANSWER;
        end else if (!reset_notice && !notice_acknowledge_seen) begin
          next_state = IDLE;
        end
      end
      IDLE: begin
        if (request_seen) begin
          next_state = WAKE;
        end
      end
      // config_busy reaches the root gate through its enable register, so the
      // root clock runs from the cycle after WAKE.
      WAKE: begin
        next_state = ACCESS;
      end
      ACCESS: begin
        if (table_start && request_wdata[0]) begin
          next_state = TABLE_WRITE;
        end else if (table_start) begin
          next_state = TABLE_READ;
        end else begin
          next_state = ANSWER;
        end
      end
      // We answer only once the lane has written, so a write answered without an
      // error has always been performed, even if a core reset follows at once.
      TABLE_WRITE: begin
        if (access_phase == TABLE_PHASE) begin
          next_state = ANSWER;
        end
      end
      TABLE_READ: begin
        if (access_phase == CAPTURE_PHASE && table_word == 2'd3) begin
          next_state = ANSWER;
        end
      end
      ANSWER: begin
        if (!request_seen) begin
          next_state = IDLE;
        end
      end
      default: begin
        next_state = IDLE;
      end
    endcase
  end

  // The control flops only move while busy or when a request arrives.
  mor_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (config_busy | request_seen),
    .test_enable (gate_open),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (core_reset) begin
      state <= SETTLE;
      access_phase <= '0;
      table_word <= '0;
      acknowledge <= 1'b0;
      config_busy <= 1'b1;
    end else begin
      state <= next_state;
      acknowledge <= next_state == ANSWER;
      config_busy <= next_state != IDLE;

      if (state == ACCESS) begin
        access_phase <= '0;
        table_word <= '0;
      end else if (state == TABLE_WRITE) begin
        access_phase <= access_phase + 3'd1;
      end else if (state == TABLE_READ) begin
        if (access_phase == CAPTURE_PHASE) begin
          access_phase <= '0;
          table_word <= table_word + 2'd1;
        end else begin
          access_phase <= access_phase + 3'd1;
        end
      end
    end
  end

  // table strobes
  always_ff @(posedge control_clk) begin
    if (core_reset) begin
      table_write <= '0;
      table_read <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        table_write[l] <= state == TABLE_WRITE && access_phase == 3'd0 && 32'(select_lane) == l;
        table_read[l] <= state == TABLE_READ && access_phase == 3'd0 && 32'(select_lane) == l;
      end
    end
  end

  // lane copies, a cycle behind
  always_ff @(posedge control_clk) begin
    lane_idle_seen <= lane_idle;
    read_word <= table_rdata[32*select_lane +: 32];
  end

  // response, held while acknowledge is up
  // We also hold it through a core reset, since the APB side may be sampling
  // it after an acknowledge that the reset has just cleared.
  assign response_load = next_state == ANSWER && state != ANSWER && !core_reset;

  mor_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_load),
    .test_enable (gate_open),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (response_load) begin
      response_rdata <= (state == ACCESS && !request_write) ? read_value : '0;
      response_error <= state == ACCESS ? access_error : state == SETTLE;
    end
  end

  // registers
  assign register_write = state == ACCESS && request_write;
  assign capture = state == TABLE_READ && access_phase == CAPTURE_PHASE;

  logic lane_enable_load;
  logic lane_enable_clk;

  assign lane_enable_load = register_write && request_address == LANE_ENABLE;

  mor_clock_gate u_lane_enable_gate (
    .clk         (clk_root),
    .enable      (lane_enable_load),
    .test_enable (gate_open),
    .gated_clk   (lane_enable_clk)
  );

  always_ff @(posedge lane_enable_clk) begin
    if (core_reset) begin
      lane_enable <= '0;
    end else if (lane_enable_load) begin
      lane_enable <= request_wdata[LANES-1:0];
    end
  end

  logic ring_limit_load;
  logic ring_limit_clk;

  assign ring_limit_load = register_write && request_address == RING_LIMIT && ring_limit_ok;

  mor_clock_gate u_ring_limit_gate (
    .clk         (clk_root),
    .enable      (ring_limit_load),
    .test_enable (gate_open),
    .gated_clk   (ring_limit_clk)
  );

  always_ff @(posedge ring_limit_clk) begin
    if (core_reset) begin
      ring_limit <= 6'd4;
    end else if (ring_limit_load) begin
      ring_limit <= request_wdata[5:0];
    end
  end

  logic select_load;
  logic select_clk;

  assign select_load = register_write && request_address == TABLE_SELECT;

  mor_clock_gate u_select_gate (
    .clk         (clk_root),
    .enable      (select_load),
    .test_enable (gate_open),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    if (core_reset) begin
      table_row <= '0;
      select_lane <= '0;
    end else if (select_load) begin
      table_row <= request_wdata[7:0];
      select_lane <= request_wdata[11:8];
    end
  end

  // Each data word loads from APB or from its table read capture.
  for (genvar w = 0; w < 4; w++) begin : g_data
    logic data_clk;
    logic [31:0] word;

    assign data_load[w] = (register_write && request_address == TABLE_DATA0 + 10'(w))
                        || (capture && table_word == 2'(w));

    mor_clock_gate u_gate (
      .clk         (clk_root),
      .enable      (data_load[w]),
      .test_enable (gate_open),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      if (core_reset) begin
        word <= '0;
      end else if (data_load[w]) begin
        word <= capture ? read_word : request_wdata;
      end
    end

    assign table_wdata[32*w +: 32] = word;
  end

  // The write data runs straight to the lanes and is allowed two cycles to get
  // there, so no data word may load during a table write.
  assert property (@(posedge clk_root) disable iff (core_reset) data_load == 4'd0 || state != TABLE_WRITE);

  // event counters
  logic flagged_clk;
  logic mismatch_clk;

  mor_clock_gate u_flagged_gate (
    .clk         (clk_root),
    .enable      (result_flagged),
    .test_enable (gate_open),
    .gated_clk   (flagged_clk)
  );

  always_ff @(posedge flagged_clk) begin
    if (core_reset) begin
      flagged_count <= '0;
    end else if (result_flagged) begin
      flagged_count <= flagged_count + 16'd1;
    end
  end

  mor_clock_gate u_mismatch_gate (
    .clk         (clk_root),
    .enable      (event_mismatch),
    .test_enable (gate_open),
    .gated_clk   (mismatch_clk)
  );

  always_ff @(posedge mismatch_clk) begin
    if (core_reset) begin
      mismatch_count <= '0;
    end else if (event_mismatch) begin
      mismatch_count <= mismatch_count + 16'd1;
    end
  end

endmodule
