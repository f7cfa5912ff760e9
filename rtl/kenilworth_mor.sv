// Kenilworth-MOR match-offset resolver

module kenilworth_mor #(
  parameter int LANES = 8,
  localparam int G = $clog2(LANES),
  // The flow tag is what the 56-bit event leaves after rule, end and group.
  localparam int F = 17 - G
) (
  input  logic          clk,
  input  logic          rst_n,

  input  logic [127:0]  s_axis_tdata,
  input  logic [F-1:0]  s_axis_tuser,
  input  logic          s_axis_tvalid,
  output logic          s_axis_tready,

  input  logic          ev_valid,
  output logic          ev_ready,
  input  logic [14:0]   ev_rule,
  input  logic [G-1:0]  ev_group,
  input  logic [23:0]   ev_end,
  input  logic [F-1:0]  ev_flow,

  output logic          res_valid,
  input  logic          res_ready,
  output logic [14:0]   res_rule,
  output logic [23:0]   res_start,
  output logic [23:0]   res_end,
  output logic          res_window_exceeded,

  input  logic          pclk,
  input  logic          presetn,
  input  logic [11:0]   apb_paddr,
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,

  input  logic          test_mode,
  input  logic          scan_en,
  // The chains are stitched in layout.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]    scan_out
);

  // clocks and resets
  logic clk_root;
  logic clk_apb;
  logic core_reset;
  logic apb_reset;
  logic gate_open;
  logic root_wake;

  // busy flags
  logic writer_busy;
  logic queue_busy;
  logic dispatch_busy;
  logic crossbar_busy;
  logic results_busy;
  logic config_busy;
  logic [LANES-1:0] lane_busy;

  // register crossing
  logic request;
  logic [9:0] request_address;
  logic request_write;
  logic [31:0] request_wdata;
  logic acknowledge;
  logic [31:0] response_rdata;
  logic response_error;
  logic reset_notice;
  logic notice_acknowledge;

  // configuration
  logic [LANES-1:0] lane_enable;
  logic [LANES-1:0] lane_idle;
  logic [5:0] ring_limit;
  logic queue_empty;
  logic result_flagged;
  logic event_mismatch;
  logic [LANES-1:0] table_write;
  logic [LANES-1:0] table_read;
  logic [7:0] table_row;
  logic [1:0] table_word;
  logic [127:0] table_wdata;
  logic [LANES*32-1:0] table_rdata;

  // history writer
  logic write_valid;
  logic [19:0] write_row;
  logic [127:0] write_data;
  logic write_mark;
  logic [10:0] rows_written;
  logic [19:0] lookup_row;
  logic lookup_known;
  logic [F-1:0] lookup_tag;

  // queue to lanes
  logic [LANES-1:0] slot_free;
  logic [LANES-1:0] slot_load;
  logic [48:0] slot_event;

  // lanes to dispatch
  logic [LANES-1:0] row_request;
  logic [LANES*20-1:0] request_row;
  logic [LANES*2-1:0] request_buffer;
  logic [LANES-1:0] row_grant;

  // banks
  logic [3:0] bank_chip_enable;
  logic [3:0] bank_write_enable;
  logic [4*8-1:0] bank_address;
  logic [4*128-1:0] bank_read_data;

  // dispatch to crossbar
  logic [3:0] grant_valid;
  logic [4*4-1:0] grant_lane;
  logic [4*2-1:0] grant_buffer;
  logic [3:0] grant_stale;
  logic [4*8-1:0] grant_address;

  // bank buses
  logic [3:0] bus_valid;
  logic [4*4-1:0] bus_lane;
  logic [4*2-1:0] bus_buffer;
  logic [3:0] bus_stale;
  logic [3:0] bus_mark;
  logic [4*128-1:0] bus_data;

  // lanes to results
  logic [LANES-1:0] result_valid;
  logic [LANES*64-1:0] result_data;
  logic [LANES*9-1:0] result_number;
  logic [LANES-1:0] result_take;

  assign root_wake = writer_busy | queue_busy | dispatch_busy | crossbar_busy
                   | results_busy | config_busy | (|lane_busy);

  assign scan_out = '0;

  mor_clock_reset u_clock_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .root_wake  (root_wake),
    .clk_root   (clk_root),
    .core_reset (core_reset),
    .gate_open  (gate_open),
    .clk_apb    (clk_apb),
    .apb_reset  (apb_reset)
  );

  mor_apb u_apb (
    .clk_apb         (clk_apb),
    .apb_reset       (apb_reset),
    .apb_paddr       (apb_paddr),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .request         (request),
    .request_address (request_address),
    .request_write   (request_write),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .response_rdata  (response_rdata),
    .response_error  (response_error),
    .reset_notice    (reset_notice),
    .notice_acknowledge (notice_acknowledge)
  );

  mor_config #(
    .LANES (LANES)
  ) u_config (
    .clk             (clk),
    .clk_root        (clk_root),
    .core_reset      (core_reset),
    .gate_open       (gate_open),
    .request         (request),
    .request_address (request_address),
    .request_write   (request_write),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .response_rdata  (response_rdata),
    .response_error  (response_error),
    .reset_notice    (reset_notice),
    .notice_acknowledge (notice_acknowledge),
    .config_busy     (config_busy),
    .lane_enable     (lane_enable),
    .lane_idle       (lane_idle),
    .ring_limit      (ring_limit),
    .queue_empty     (queue_empty),
    .result_flagged  (result_flagged),
    .event_mismatch  (event_mismatch),
    .table_write     (table_write),
    .table_read      (table_read),
    .table_row       (table_row),
    .table_word      (table_word),
    .table_wdata     (table_wdata),
    .table_rdata     (table_rdata)
  );

  mor_history_writer #(
    .F (F)
  ) u_writer (
    .clk           (clk),
    .clk_root      (clk_root),
    .core_reset    (core_reset),
    .gate_open     (gate_open),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .writer_busy   (writer_busy),
    .write_valid   (write_valid),
    .write_row     (write_row),
    .write_data    (write_data),
    .write_mark    (write_mark),
    .rows_written  (rows_written),
    .lookup_row    (lookup_row),
    .lookup_known  (lookup_known),
    .lookup_tag    (lookup_tag)
  );

  mor_event_queue #(
    .LANES (LANES),
    .G     (G),
    .F     (F)
  ) u_queue (
    .clk            (clk),
    .clk_root       (clk_root),
    .core_reset     (core_reset),
    .gate_open      (gate_open),
    .test_mode      (test_mode),
    .ev_valid       (ev_valid),
    .ev_ready       (ev_ready),
    .ev_rule        (ev_rule),
    .ev_group       (ev_group),
    .ev_end         (ev_end),
    .ev_flow        (ev_flow),
    .write_row      (write_row),
    .rows_written   (rows_written),
    .lookup_row     (lookup_row),
    .lookup_known   (lookup_known),
    .lookup_tag     (lookup_tag),
    .ring_limit     (ring_limit),
    .slot_free      (slot_free),
    .slot_load      (slot_load),
    .slot_event     (slot_event),
    .queue_busy     (queue_busy),
    .queue_empty    (queue_empty),
    .event_mismatch (event_mismatch)
  );

  mor_dispatch #(
    .LANES (LANES)
  ) u_dispatch (
    .clk_root          (clk_root),
    .core_reset        (core_reset),
    .gate_open         (gate_open),
    .row_request       (row_request),
    .request_row       (request_row),
    .request_buffer    (request_buffer),
    .row_grant         (row_grant),
    .write_valid       (write_valid),
    .write_row         (write_row),
    .rows_written      (rows_written),
    .bank_chip_enable  (bank_chip_enable),
    .bank_write_enable (bank_write_enable),
    .bank_address      (bank_address),
    .grant_valid       (grant_valid),
    .grant_lane        (grant_lane),
    .grant_buffer      (grant_buffer),
    .grant_stale       (grant_stale),
    .grant_address     (grant_address),
    .dispatch_busy     (dispatch_busy)
  );

  for (genvar b = 0; b < 4; b++) begin : g_bank
    mor_sram_256x128 u_bank (
      .clk          (clk_root),
      .chip_enable  (bank_chip_enable[b]),
      .write_enable (bank_write_enable[b]),
      .address      (bank_address[8*b +: 8]),
      .write_data   (write_data),
      .read_data    (bank_read_data[128*b +: 128])
    );

    mor_observe u_bank_observe (
      .clk          (clk_root),
      .test_mode    (test_mode),
      .gate_open    (gate_open),
      .address      (bank_address[8*b +: 8]),
      .chip_enable  (bank_chip_enable[b]),
      .write_enable (bank_write_enable[b])
    );
  end

  mor_crossbar #(
    .LANES (LANES)
  ) u_crossbar (
    .clk_root       (clk_root),
    .core_reset     (core_reset),
    .gate_open      (gate_open),
    .bank_read_data (bank_read_data),
    .grant_valid    (grant_valid),
    .grant_lane     (grant_lane),
    .grant_buffer   (grant_buffer),
    .grant_stale    (grant_stale),
    .grant_address  (grant_address),
    .write_valid    (write_valid),
    .write_row      (write_row),
    .write_mark     (write_mark),
    .bus_valid      (bus_valid),
    .bus_lane       (bus_lane),
    .bus_buffer     (bus_buffer),
    .bus_stale      (bus_stale),
    .bus_mark       (bus_mark),
    .bus_data       (bus_data),
    .crossbar_busy  (crossbar_busy)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    mor_lane #(
      .LANE (l)
    ) u_lane (
      .clk_root       (clk_root),
      .core_reset     (core_reset),
      .gate_open      (gate_open),
      .lane_enable    (lane_enable[l]),
      .lane_idle      (lane_idle[l]),
      .slot_free      (slot_free[l]),
      .slot_load      (slot_load[l]),
      .slot_event     (slot_event),
      .row_request    (row_request[l]),
      .request_row    (request_row[20*l +: 20]),
      .request_buffer (request_buffer[2*l +: 2]),
      .row_grant      (row_grant[l]),
      .bus_valid      (bus_valid),
      .bus_lane       (bus_lane),
      .bus_buffer     (bus_buffer),
      .bus_stale      (bus_stale),
      .bus_mark       (bus_mark),
      .bus_data       (bus_data),
      .result_valid   (result_valid[l]),
      .result_data    (result_data[64*l +: 64]),
      .result_number  (result_number[9*l +: 9]),
      .result_take    (result_take[l]),
      .table_write    (table_write[l]),
      .table_read     (table_read[l]),
      .table_row      (table_row),
      .table_word     (table_word),
      .table_wdata    (table_wdata),
      .table_rdata    (table_rdata[32*l +: 32]),
      .lane_busy      (lane_busy[l])
    );
  end

  mor_results #(
    .LANES (LANES)
  ) u_results (
    .clk_root            (clk_root),
    .core_reset          (core_reset),
    .gate_open           (gate_open),
    .result_valid        (result_valid),
    .result_data         (result_data),
    .result_number       (result_number),
    .result_take         (result_take),
    .res_valid           (res_valid),
    .res_ready           (res_ready),
    .res_rule            (res_rule),
    .res_start           (res_start),
    .res_end             (res_end),
    .res_window_exceeded (res_window_exceeded),
    .result_flagged      (result_flagged),
    .results_busy        (results_busy)
  );

endmodule
