`timescale 1ns/1ps

// Self-checking bench for kenilworth_mor.
// Each run replays four programs from tests/cases/NAME.*.hex, written by
// model/gen_cases.py: stream rows, events, the expected results in order, and a
// control program of APB accesses, waits and resets. All drive and sampling
// happens on falling edges, so the bench works the same on RTL and netlists.
module kenilworth_mor_tb;

  localparam int STREAM_DEPTH = 16384;
  localparam int EVENT_DEPTH = 1024;
  localparam int RESULT_DEPTH = 1024;
  localparam int CTRL_DEPTH = 16384;

  localparam int S_ROW = 0, S_FILL = 1, S_WAIT = 2, S_IDLE = 3, S_EPOCH = 4;
  localparam int E_EVENT = 0, E_IDLE = 1, E_SETTLED = 2, E_EPOCH = 4;
  localparam int SETTLE_CYCLES = 16;
  localparam int R_RESULT = 0, R_EPOCH = 4;
  localparam int C_EITHER = 1, C_LATENCY = 2, C_INTERVAL = 4, C_STOPPED = 8;

  localparam int OP_END = 'h00, OP_WAIT_ROWS = 'h01, OP_WAIT_RESULTS = 'h02;
  localparam int OP_WAIT_EVENTS = 'h03, OP_WAIT_CYCLES = 'h04, OP_START_TRAFFIC = 'h05;
  localparam int OP_RES_READY = 'h06;
  localparam int OP_APB_WRITE = 'h10, OP_APB_READ = 'h11, OP_APB_READ_EITHER = 'h12;
  localparam int OP_APB_POLL = 'h13, OP_APB_SETTLE = 'h14;
  localparam int OP_CORE_RESET = 'h20, OP_APB_RESET = 'h21, OP_TABLE_RESET = 'h22;
  localparam int OP_RESET_TRIAL = 'h23;
  localparam int OP_CHECK_EVENTS = 'h30, OP_CHECK_RESULTS = 'h31, OP_CHECK_QUIET = 'h33;

  localparam int LATENCY_LIMIT = 140;
  localparam int STOPPED_LATENCY = 136;
  localparam real INTERVAL_LIMIT = 16.0;
  localparam int WATCHDOG_CYCLES = 150000;
  localparam real SETTLE_PCLK = 10.0;

  // where an access started relative to a core reset
  localparam int T_BEFORE = 0, T_LOW = 1, T_ACROSS = 2, T_AFTER = 3;

  // ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic [13:0]  s_axis_tuser = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         ev_valid = 1'b0;
  logic         ev_ready;
  logic [14:0]  ev_rule = '0;
  logic [2:0]   ev_group = '0;
  logic [23:0]  ev_end = '0;
  logic [13:0]  ev_flow = '0;
  logic         res_valid;
  logic         res_ready = 1'b0;
  logic [14:0]  res_rule;
  logic [23:0]  res_start;
  logic [23:0]  res_end;
  logic         res_window_exceeded;
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_out;

  // the APB domain runs on clk in test mode
  wire          apb_clk = test_mode ? clk : pclk;

  kenilworth_mor dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .s_axis_tdata        (s_axis_tdata),
    .s_axis_tuser        (s_axis_tuser),
    .s_axis_tvalid       (s_axis_tvalid),
    .s_axis_tready       (s_axis_tready),
    .ev_valid            (ev_valid),
    .ev_ready            (ev_ready),
    .ev_rule             (ev_rule),
    .ev_group            (ev_group),
    .ev_end              (ev_end),
    .ev_flow             (ev_flow),
    .res_valid           (res_valid),
    .res_ready           (res_ready),
    .res_rule            (res_rule),
    .res_start           (res_start),
    .res_end             (res_end),
    .res_window_exceeded (res_window_exceeded),
    .pclk                (pclk),
    .presetn             (presetn),
    .apb_paddr           (apb_paddr),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .test_mode           (test_mode),
    .scan_en             (1'b0),
    .scan_in             (8'h00),
    .scan_out            (scan_out)
  );

  // programs
  logic [199:0] stream_mem [STREAM_DEPTH];
  logic [103:0] event_mem [EVENT_DEPTH];
  logic [75:0]  result_mem [RESULT_DEPTH];
  logic [127:0] ctrl_mem [CTRL_DEPTH];

  string test = "";
  real   clk_period_ns = 0.888;
  real   pclk_period_ns = 10.0;
  int    max_errors = 1;
  bit    verbose = 1'b0;

  // traffic state, all cleared in the main initial block
  bit          bench_started = 1'b0;
  bit          traffic_go;
  int unsigned cycle;
  int unsigned last_progress;
  int unsigned max_cycles;
  int          errors;
  int          stream_pos, stream_sub, event_pos, event_sub, result_pos;
  int unsigned rows_accepted, events_accepted, results_seen;
  int unsigned last_row_cycle;
  int unsigned accept_cycle [RESULT_DEPTH];
  int          core_reset_left;
  bit          core_reset_epoch;
  bit          core_in_reset;
  bit          core_reset_seen;
  int          reset_age, since_release;
  int          res_ready_mode;
  int unsigned res_ready_threshold;
  logic [15:0] lfsr;
  bit          holding;
  logic [63:0] held_result;
  int unsigned appear;
  int unsigned stream_stalls, stream_held, event_stalls;

  // figures
  int unsigned max_latency, latency_count;
  int unsigned interval_first, interval_last, interval_count;
  int unsigned either_exact, either_flagged;
  int unsigned max_apb_cycles;
  int unsigned max_poll_cycles, poll_count;
  int unsigned trials_refused, trials_before, trials_across;
  int unsigned early_count, early_refused, early_first;
  real         early_least, early_most;
  int unsigned sweep_count [2][4][2];
  int unsigned sweep_trials, sweep_answered_low, sweep_refused_written;

  // APB state
  bit          apb_now;
  realtime     apb_done_time;
  realtime     setup_time, ready_time;

  // core reset edges, and the outcome of the last trial and of the last early access
  realtime     fall_time, release_time;
  bit          trial_error, early_error, trial_written;
  int          trial_class;

  task automatic fail(input string reason);
    errors++;
    $display("BENCH FAIL %s (test %s, cycle %0d, %0.1f ns)", reason, test, cycle, $realtime);
    if (errors >= max_errors) $finish;
  endtask

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 0.888;
    clk = 1'b0;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // pclk is asynchronous to clk, so we start it off any clk edge, and hold it in test mode
  initial begin
    if (!$value$plusargs("pclk_ns=%f", pclk_period_ns)) pclk_period_ns = 10.0;
    test_mode = $test$plusargs("test_mode");
    pclk = 1'b0;
    #(0.3);
    if (test_mode) pclk_period_ns = clk_period_ns;
    else forever #(pclk_period_ns / 2.0) pclk = ~pclk;
  end

  // stream rows
  task automatic stream_step();
    logic [199:0] entry;
    int kind;
    bit present, stop;
    present = 1'b0;
    stop = 1'b0;
    while (!present && !stop) begin
      entry = stream_mem[stream_pos];
      kind = int'(entry[199:196]);
      case (kind)
        S_ROW, S_FILL: present = 1'b1;
        S_WAIT:
          if (results_seen >= entry[171:148] && events_accepted >= entry[195:172]) begin
            stream_pos++;
          end else begin
            stream_held++;
            stop = 1'b1;
          end
        S_IDLE:
          if (stream_sub < int'(entry[171:148])) begin
            stream_sub++;
            stop = 1'b1;
          end else begin
            stream_sub = 0;
            stream_pos++;
          end
        default: stop = 1'b1;
      endcase
    end
    s_axis_tvalid = present;
    if (present) begin
      s_axis_tdata = entry[127:0];
      s_axis_tuser = entry[141:128];
      if (s_axis_tready) begin
        rows_accepted++;
        last_row_cycle = cycle;
        last_progress = cycle;
        if (kind == S_FILL) begin
          stream_sub++;
          if (stream_sub == int'(entry[171:148])) begin
            stream_sub = 0;
            stream_pos++;
          end
        end else begin
          stream_pos++;
        end
      end else begin
        stream_stalls++;
        // the writer takes a row every cycle, so the input skid never fills
        if (since_release > 4)
          fail("s_axis_tready low with the core out of reset");
      end
    end
  endtask

  // events
  task automatic event_step();
    logic [103:0] entry;
    int kind;
    bit present, stop;
    present = 1'b0;
    stop = 1'b0;
    while (!present && !stop) begin
      entry = event_mem[event_pos];
      kind = int'(entry[103:100]);
      case (kind)
        E_EVENT, E_SETTLED:
          // a settled event also waits until the input skid has surely drained
          if (rows_accepted >= entry[83:60] && results_seen >= entry[99:84] &&
              (kind == E_EVENT || cycle - last_row_cycle > SETTLE_CYCLES))
            present = 1'b1;
          else
            stop = 1'b1;
        E_IDLE:
          if (event_sub < int'(entry[83:60])) begin
            event_sub++;
            stop = 1'b1;
          end else begin
            event_sub = 0;
            event_pos++;
          end
        default: stop = 1'b1;
      endcase
    end
    ev_valid = present;
    if (present) begin
      ev_rule = entry[14:0];
      ev_group = entry[18:16];
      ev_end = entry[43:20];
      ev_flow = entry[57:44];
      if (ev_ready) begin
        if (verbose)
          $display("%0d: event %0d accepted, group %0d end %h, %0d rows", cycle, events_accepted,
                   ev_group, ev_end, rows_accepted);
        accept_cycle[events_accepted] = cycle;
        events_accepted++;
        event_pos++;
        last_progress = cycle;
      end else begin
        event_stalls++;
      end
    end
  endtask

  // results, checked in acceptance order
  task automatic result_step();
    logic [75:0] expect_entry;
    logic [63:0] seen;
    int kind, result_class;
    bit exact, flagged_at_end;
    int unsigned latency;
    case (res_ready_mode)
      0: res_ready = 1'b0;
      1: res_ready = 1'b1;
      default: begin
        lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        res_ready = lfsr[7:0] < res_ready_threshold;
      end
    endcase
    seen = {res_window_exceeded, res_rule, res_start, res_end};
    if (!res_valid) begin
      if (holding) fail("res_valid fell before res_ready was seen");
      holding = 1'b0;
      return;
    end
    if (holding) begin
      if (seen != held_result) fail("result changed while res_ready was low");
    end else begin
      appear = cycle - 1;
    end
    if (!res_ready) begin
      holding = 1'b1;
      held_result = seen;
      return;
    end
    holding = 1'b0;
    last_progress = cycle;
    if (verbose)
      $display("%0d: result %0d rule %h start %h end %h flag %0d, %0d rows", cycle, results_seen,
               res_rule, res_start, res_end, res_window_exceeded, rows_accepted);
    expect_entry = result_mem[result_pos];
    kind = int'(expect_entry[75:72]);
    if (kind != R_RESULT) begin
      fail($sformatf("unexpected result %0d: rule %h start %h end %h flag %0d", results_seen,
                     res_rule, res_start, res_end, res_window_exceeded));
      return;
    end
    result_class = int'(expect_entry[71:68]);
    exact = res_rule == expect_entry[62:48] && res_start == expect_entry[47:24] &&
            res_end == expect_entry[23:0] && res_window_exceeded == expect_entry[64];
    flagged_at_end = res_rule == expect_entry[62:48] && res_start == expect_entry[23:0] &&
                     res_end == expect_entry[23:0] && res_window_exceeded;
    if ((result_class & C_EITHER) != 0) begin
      if (exact) either_exact++;
      else if (flagged_at_end) either_flagged++;
    end
    if (!exact && !((result_class & C_EITHER) != 0 && flagged_at_end))
      fail($sformatf("result %0d: expected rule %h start %h end %h flag %0d, seen rule %h start %h end %h flag %0d",
                     results_seen, expect_entry[62:48], expect_entry[47:24], expect_entry[23:0],
                     expect_entry[64], res_rule, res_start, res_end, res_window_exceeded));
    if ((result_class & C_LATENCY) != 0) begin
      latency = appear - accept_cycle[results_seen];
      latency_count++;
      if (latency > max_latency) max_latency = latency;
      // DR-12: 64-byte match, lane free, nothing older pending
      if (latency > LATENCY_LIMIT)
        fail($sformatf("DR-12 result %0d took %0d cycles from acceptance", results_seen, latency));
      // with no row writes no grant is lost, so the event must take the slot bypass
      if ((result_class & C_STOPPED) != 0 && latency > STOPPED_LATENCY)
        fail($sformatf("DR-12 result %0d took %0d cycles with the stream stopped, expected %0d",
                       results_seen, latency, STOPPED_LATENCY));
    end
    if ((result_class & C_INTERVAL) != 0) begin
      if (interval_count == 0) interval_first = appear;
      interval_last = appear;
      interval_count++;
    end
    results_seen++;
    result_pos++;
  endtask

  // skip every program to the entry after its next epoch mark
  // DR-1: results left over from before the core reset are dropped here, so a
  // stale result or acceptance number afterwards fails the compare
  task automatic jump_epoch();
    while (int'(stream_mem[stream_pos][199:196]) != S_EPOCH) begin
      if (int'(stream_mem[stream_pos][199:196]) == 15) begin
        fail("core reset with no stream epoch left");
        return;
      end
      stream_pos++;
    end
    stream_pos++;
    while (int'(event_mem[event_pos][103:100]) != E_EPOCH) begin
      if (int'(event_mem[event_pos][103:100]) == 15) begin
        fail("core reset with no event epoch left");
        return;
      end
      event_pos++;
    end
    event_pos++;
    while (int'(result_mem[result_pos][75:72]) != R_EPOCH) begin
      if (int'(result_mem[result_pos][75:72]) == 15) begin
        fail("core reset with no result epoch left");
        return;
      end
      result_pos++;
    end
    result_pos++;
    stream_sub = 0;
    event_sub = 0;
    rows_accepted = 0;
    events_accepted = 0;
    results_seen = 0;
  endtask

  // core reset requests from the control program
  task automatic reset_step();
    if (core_reset_left > 0) begin
      if (!core_in_reset) begin
        core_in_reset = 1'b1;
        reset_age = 0;
        fall_time = $realtime;
        if (core_reset_epoch) jump_epoch();
      end
      rst_n = 1'b0;
      core_reset_left--;
      reset_age++;
      core_reset_seen = 1'b1;
      since_release = 0;
      holding = 1'b0;
      // the two-flop synchronizer lets outputs settle by the fourth edge
      if (reset_age > 3 && (s_axis_tready || ev_ready || res_valid))
        fail("s_axis_tready, ev_ready or res_valid high during the core reset");
    end else if (core_in_reset) begin
      rst_n = 1'b1;
      core_in_reset = 1'b0;
      since_release = 0;
      release_time = $realtime;
    end else begin
      since_release++;
      // low until the reset has been released for two cycles
      if (since_release <= 2 && (s_axis_tready || ev_ready || res_valid))
        fail("s_axis_tready, ev_ready or res_valid high within two cycles of the core reset");
    end
  endtask

  always @(negedge clk) begin
    if (bench_started) begin
      cycle++;
      reset_step();
      if (core_in_reset || !traffic_go) begin
        s_axis_tvalid = 1'b0;
        ev_valid = 1'b0;
        if (!core_in_reset) result_step();
      end else begin
        stream_step();
        event_step();
        result_step();
      end
      if (cycle - last_progress > WATCHDOG_CYCLES) begin
        fail("watchdog: nothing moved for too long");
        $finish;
      end
      if (cycle > max_cycles) begin
        fail("watchdog: run too long");
        $finish;
      end
    end
  end

  always @(posedge apb_pready) ready_time = $realtime;

  // APB master
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, input bit limited);
    int cycles;
    if (!apb_now) @(negedge apb_clk);
    apb_now = 1'b0;
    core_reset_seen = core_in_reset;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    setup_time = $realtime + pclk_period_ns / 2.0;
    cycles = 1;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    cycles++;
    while (!apb_pready) begin
      @(negedge apb_clk);
      cycles++;
      if (cycles > 20000) begin
        fail($sformatf("APB access to %h never completes", address));
        $finish;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    apb_done_time = $realtime + pclk_period_ns / 2.0;
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    last_progress = cycle;
    if (limited && !core_reset_seen && !test_mode && pclk_period_ns >= 9.99 &&
        setup_time - release_time >= SETTLE_PCLK * pclk_period_ns) begin
      if (cycles > max_apb_cycles) max_apb_cycles = cycles;
      if (cycles > 8)
        fail($sformatf("APB access to %h took %0d pclk cycles", address, cycles));
    end
  endtask

  task automatic apb_check(input logic [11:0] address, input bit error, input logic [23:0] arg);
    if (arg[17]) return;
    if (error != arg[16])
      fail($sformatf("APB access to %h: PSLVERR %0d, expected %0d", address, error, arg[16]));
  endtask

  // returns in the time step in which rst_n rises, so that an early access can take the
  // next falling edge of pclk
  task automatic wait_core_reset_done();
    @(negedge clk);
    wait (core_reset_left == 0 && !core_in_reset);
  endtask

  // presetn during an access, released with the next access in the same edge
  task automatic apb_reset_during(input logic [11:0] address, input logic [31:0] data,
                                  input int delay, input int hold);
    bit done;
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    done = 1'b0;
    for (int k = 0; k < delay; k++) begin
      if (!done && apb_pready) done = 1'b1;
      @(negedge apb_clk);
      if (done) begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
      end
    end
    presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (verbose)
      $display("%0d: presetn during an access, %0d rows, %0d events, %0d results", cycle,
               rows_accepted, events_accepted, results_seen);
    for (int k = 0; k < hold; k++) begin
      @(negedge apb_clk);
      if (k >= 2 && apb_pready) fail("apb_pready high during presetn");
    end
    presetn = 1'b1;
    apb_now = 1'b1;
  endtask

  // DR table write: core reset at a chosen stage of a TABLE_COMMAND write
  task automatic table_reset_trial(input int delay, input int hold, input bit strict);
    logic [31:0] read_data;
    bit error;
    realtime reset_time, done_time;
    fork
      begin
        apb_access(1'b1, 12'h014, 32'd1, read_data, error, 1'b0);
        done_time = apb_done_time;
      end
      begin
        wait (apb_psel);
        repeat (delay) @(negedge clk);
        reset_time = $realtime;
        core_reset_epoch = 1'b0;
        core_reset_left = hold;
      end
    join
    wait_core_reset_done();
    trial_error = error;
    trial_class = start_class(setup_time, ready_time);
    if (error) trials_refused++;
    else if (done_time < reset_time) trials_before++;
    else trials_across++;
    if (done_time < reset_time && error)
      fail($sformatf("table write done before the core reset (delay %0d) got PSLVERR", delay));
    if (strict && !error)
      fail($sformatf("table write pending over a core reset (delay %0d) got no PSLVERR", delay));
  endtask

  // an access is placed by its setup sample and the rise of apb_pready
  function automatic int start_class(input realtime setup, input realtime answer);
    if (answer < fall_time) return T_BEFORE;
    if (setup < fall_time) return T_ACROSS;
    if (setup <= release_time) return T_LOW;
    return T_AFTER;
  endfunction

  function automatic string class_name(input int start);
    case (start)
      T_BEFORE: return "answered before the reset";
      T_LOW:    return "started with rst_n low";
      T_ACROSS: return "in progress at the fall";
      default:  return "started after the rise";
    endcase
  endfunction

  function automatic real pclk_since_release(input realtime when);
    return (when - release_time) / pclk_period_ns;
  endfunction

  // setup driven on the first falling edge of pclk after rst_n rose
  function automatic bit first_pclk_cycle(input realtime setup);
    return setup > release_time && pclk_since_release(setup) <= 1.501;
  endfunction

  task automatic check_settled(input logic [11:0] address);
    if (core_in_reset || $realtime - release_time < SETTLE_PCLK * pclk_period_ns)
      fail($sformatf("program access to %h within %0.0f pclk cycles of the core reset", address,
                     SETTLE_PCLK));
  endtask

  task automatic settle_after_reset();
    while (core_in_reset || $realtime - release_time < SETTLE_PCLK * pclk_period_ns)
      @(negedge apb_clk);
  endtask

  // The first access after a core reset goes out at the first falling edge of pclk after
  // rst_n rises, unless the trial before it is still waiting for its answer. The core
  // refuses it in the first cycle, and may refuse it until the settling time is over.
  task automatic early_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [31:0] expect_data, input logic [31:0] mask);
    logic [31:0] read_data;
    bit error;
    real since;
    if (core_in_reset) begin
      fail($sformatf("early access to %h with rst_n low", address));
      return;
    end
    apb_access(write, address, data, read_data, error, 1'b0);
    since = pclk_since_release(setup_time);
    early_error = error;
    early_count++;
    if (error) early_refused++;
    if (early_count == 1 || since < early_least) early_least = since;
    if (early_count == 1 || since > early_most) early_most = since;
    if (verbose)
      $display("%0d: early access to %h %0.2f pclk cycles after the core reset, PSLVERR %0d", cycle,
               address, since, error);
    if (first_pclk_cycle(setup_time)) begin
      early_first++;
      if (!error)
        fail($sformatf("access to %h in the first pclk cycle after the core reset got no PSLVERR",
                       address));
    end else if (since >= SETTLE_PCLK && error) begin
      fail($sformatf("access to %h %0.1f pclk cycles after the core reset got PSLVERR", address,
                     since));
    end
    if (!write && !error && (read_data & mask) != expect_data)
      fail($sformatf("APB read of %h gave %h, expected %h under mask %h", address, read_data,
                     expect_data, mask));
  endtask

  // In a sweep trial rst_n falls `offset` clk cycles after the setup sample of one write and
  // stays low for `width` cycles. The write goes out LEAD pclk cycles after a falling edge of
  // pclk, so we know its setup sample in advance and can start the reset before it.
  task automatic reset_trial(input int offset, input int width, input logic [11:0] address,
                             input logic [31:0] data);
    localparam int LEAD = 4;
    logic [31:0] read_data;
    bit error, answered_low;
    int start, kind;
    realtime planned_setup, target;
    if (trial_written) sweep_refused_written++;
    trial_written = 1'b0;
    @(negedge apb_clk);
    planned_setup = $realtime + (LEAD + 0.5) * pclk_period_ns;
    target = planned_setup + offset * clk_period_ns;
    if (target - clk_period_ns < $realtime) begin
      fail($sformatf("reset trial offset %0d reaches before its lead", offset));
      return;
    end
    fork
      begin
        repeat (LEAD - 1) @(negedge apb_clk);
        apb_access(1'b1, address, data, read_data, error, 1'b0);
      end
      begin
        // rst_n falls on the first falling edge of clk after the rising edge we wait for
        #(target - clk_period_ns - $realtime);
        @(posedge clk);
        core_reset_epoch = 1'b0;
        core_reset_left = width;
      end
    join
    wait_core_reset_done();
    if (setup_time != planned_setup)
      fail($sformatf("reset trial setup at %0.3f ns, planned at %0.3f ns", setup_time, planned_setup));
    start = start_class(setup_time, ready_time);
    answered_low = ready_time >= fall_time && ready_time <= release_time;
    trial_error = error;
    trial_class = start;
    kind = address == 12'h014;
    sweep_trials++;
    sweep_count[kind][start][error]++;
    if (answered_low) sweep_answered_low++;
    $display("reset trial %0d: write %h, rst_n low %0d cycles from %0.2f to %0.2f ns, answer at %0.2f ns, %s, %s",
             sweep_trials, address, width, fall_time - setup_time, release_time - setup_time,
             ready_time - setup_time, class_name(start), error ? "PSLVERR" : "OKAY");
    case (start)
      T_BEFORE:
        if (error) fail($sformatf("write to %h answered before the core reset got PSLVERR", address));
      T_LOW:
        if (!error) fail($sformatf("write to %h started with rst_n low got no PSLVERR", address));
      T_AFTER:
        if (!error && first_pclk_cycle(setup_time))
          fail($sformatf("write to %h in the first pclk cycle after the core reset got no PSLVERR",
                         address));
        else if (error && pclk_since_release(setup_time) >= SETTLE_PCLK)
          fail($sformatf("write to %h %0.1f pclk cycles after the core reset got PSLVERR", address,
                         pclk_since_release(setup_time)));
      default: ;
    endcase
    // The APB half never sees rst_n, so an OKAY answer already on its way when rst_n falls
    // can arrive while it is low. Every other answer must wait for the end of the reset.
    if (answered_low && !(start == T_ACROSS && !error))
      fail($sformatf("write to %h %s answered with rst_n low", address, class_name(start)));
  endtask

  function automatic bit programs_loaded();
    bit stream_end, event_end, result_end, ctrl_end;
    stream_end = 1'b0;
    event_end = 1'b0;
    result_end = 1'b0;
    ctrl_end = 1'b0;
    foreach (stream_mem[i]) if (int'(stream_mem[i][199:196]) == 15) stream_end = 1'b1;
    foreach (event_mem[i]) if (int'(event_mem[i][103:100]) == 15) event_end = 1'b1;
    foreach (result_mem[i]) if (int'(result_mem[i][75:72]) == 15) result_end = 1'b1;
    ctrl_end = ctrl_mem[0] !== 'x && ctrl_mem[0] != '0;
    return stream_end && event_end && result_end && ctrl_end;
  endfunction

  task automatic run_control();
    logic [127:0] entry;
    logic [7:0] op;
    logic [23:0] arg;
    logic [31:0] d0, d1, d2, read_data;
    bit error, answer_error;
    int pc, answer_class;
    int unsigned poll_start;
    pc = 0;
    forever begin
      entry = ctrl_mem[pc];
      op = entry[127:120];
      arg = entry[119:96];
      d0 = entry[95:64];
      d1 = entry[63:32];
      d2 = entry[31:0];
      case (int'(op))
        OP_END: return;
        OP_WAIT_ROWS: wait (rows_accepted >= arg);
        OP_WAIT_RESULTS: wait (results_seen >= arg);
        OP_WAIT_EVENTS: wait (events_accepted >= arg);
        OP_WAIT_CYCLES: repeat (arg) @(negedge clk);
        OP_START_TRAFFIC: traffic_go = 1'b1;
        OP_RES_READY: begin
          res_ready_mode = int'(arg);
          res_ready_threshold = d0;
        end
        OP_APB_WRITE:
          if (arg[20]) begin
            early_access(1'b1, arg[11:0], d0, 32'h0, 32'h0);
          end else begin
            check_settled(arg[11:0]);
            apb_access(1'b1, arg[11:0], d0, read_data, error, 1'b1);
            apb_check(arg[11:0], error, arg);
          end
        OP_APB_READ:
          if (arg[20]) begin
            early_access(1'b0, arg[11:0], 32'h0, d0, d1);
          end else begin
            check_settled(arg[11:0]);
            apb_access(1'b0, arg[11:0], 32'h0, read_data, error, 1'b1);
            apb_check(arg[11:0], error, arg);
            if ((read_data & d1) != d0)
              fail($sformatf("APB read of %h gave %h, expected %h under mask %h", arg[11:0],
                             read_data, d0, d1));
          end
        OP_APB_READ_EITHER: begin
          // d0 is the value without the access under test, d1 the value with it
          answer_error = arg[20] ? early_error : trial_error;
          answer_class = arg[20] ? T_AFTER : trial_class;
          check_settled(arg[11:0]);
          apb_access(1'b0, arg[11:0], 32'h0, read_data, error, !arg[19]);
          apb_check(arg[11:0], error, arg);
          read_data &= d2;
          if (read_data != d0 && read_data != d1)
            fail($sformatf("APB read of %h gave %h, expected %h or %h", arg[11:0], read_data,
                           d0, d1));
          else if (arg[18] && !answer_error && read_data != d1)
            fail($sformatf("write answered without PSLVERR left %h at %h, expected %h",
                           read_data, arg[11:0], d1));
          else if (arg[21] && answer_error && answer_class != T_ACROSS && read_data != d0)
            fail($sformatf("write refused with PSLVERR, %s, left %h at %h, expected %h",
                           class_name(answer_class), read_data, arg[11:0], d0));
          else if (arg[22] && read_data != (answer_class == T_AFTER && !answer_error ? d1 : d0))
            fail($sformatf("%h reads %h after a write %s answered with %s",
                           arg[11:0], read_data, class_name(answer_class),
                           answer_error ? "PSLVERR" : "OKAY"));
          if (arg[21] && answer_error && d0 != d1 && read_data == d1) trial_written = 1'b1;
        end
        OP_APB_POLL: begin
          check_settled(arg[11:0]);
          poll_start = cycle;
          do begin
            apb_access(1'b0, arg[11:0], 32'h0, read_data, error, 1'b1);
            apb_check(arg[11:0], error, arg);
          end while ((read_data & d1) != d0 && cycle - poll_start <= d2);
          if ((read_data & d1) != d0 || cycle - poll_start > d2)
            fail($sformatf("poll of %h read %h after %0d cycles, expected %h under mask %h within %0d",
                           arg[11:0], read_data, cycle - poll_start, d0, d1, d2));
          poll_count++;
          if (cycle - poll_start > max_poll_cycles) max_poll_cycles = cycle - poll_start;
        end
        OP_CORE_RESET: begin
          core_reset_epoch = arg[23];
          core_reset_left = int'(arg[15:0]);
          wait_core_reset_done();
        end
        OP_APB_SETTLE: settle_after_reset();
        OP_APB_RESET: begin
          check_settled(arg[11:0]);
          apb_reset_during(arg[11:0], d0, int'(d1), int'(d2));
        end
        OP_TABLE_RESET: begin
          check_settled(12'h014);
          table_reset_trial(int'(arg[15:0]), int'(d0), arg[23]);
        end
        OP_RESET_TRIAL: begin
          check_settled(d0[11:0]);
          reset_trial(int'($signed(arg[15:0])), int'(arg[23:16]), d0[11:0], d1);
        end
        OP_CHECK_EVENTS:
          if (events_accepted < d0 || events_accepted > d1)
            fail($sformatf("%0d events accepted, expected %0d to %0d", events_accepted, d0, d1));
        OP_CHECK_RESULTS:
          if (results_seen != d0)
            fail($sformatf("%0d results seen, expected %0d", results_seen, d0));
        OP_CHECK_QUIET:
          repeat (arg) begin
            @(negedge clk);
            if (res_valid || !s_axis_tready || !ev_ready)
              fail("idle block is not quiet");
            last_progress = cycle;
          end
        default: begin
          fail($sformatf("unknown control operation %h at %0d", op, pc));
          return;
        end
      endcase
      last_progress = cycle;
      pc++;
    end
  endtask

  initial begin
    real interval;
    traffic_go = 1'b0;
    cycle = 0;
    last_progress = 0;
    errors = 0;
    stream_pos = 0;
    stream_sub = 0;
    event_pos = 0;
    event_sub = 0;
    result_pos = 0;
    rows_accepted = 0;
    events_accepted = 0;
    results_seen = 0;
    last_row_cycle = 0;
    core_reset_left = 0;
    core_reset_epoch = 1'b0;
    core_in_reset = 1'b0;
    core_reset_seen = 1'b0;
    reset_age = 0;
    since_release = 100;
    res_ready_mode = 1;
    res_ready_threshold = 0;
    lfsr = 16'hACE1;
    holding = 1'b0;
    held_result = '0;
    appear = 0;
    stream_stalls = 0;
    stream_held = 0;
    event_stalls = 0;
    max_latency = 0;
    latency_count = 0;
    interval_first = 0;
    interval_last = 0;
    interval_count = 0;
    either_exact = 0;
    either_flagged = 0;
    max_apb_cycles = 0;
    max_poll_cycles = 0;
    poll_count = 0;
    trials_refused = 0;
    trials_before = 0;
    trials_across = 0;
    early_count = 0;
    early_refused = 0;
    early_first = 0;
    early_least = 0.0;
    early_most = 0.0;
    foreach (sweep_count[kind, start, error]) sweep_count[kind][start][error] = 0;
    sweep_trials = 0;
    sweep_answered_low = 0;
    sweep_refused_written = 0;
    trial_written = 1'b0;
    apb_now = 1'b0;
    apb_done_time = 0;
    setup_time = 0;
    ready_time = 0;
    fall_time = 0;
    release_time = 0;
    trial_error = 1'b0;
    early_error = 1'b0;
    trial_class = T_BEFORE;
    rst_n = 1'b0;
    presetn = 1'b0;
    s_axis_tvalid = 1'b0;
    ev_valid = 1'b0;
    res_ready = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;

    if (!$value$plusargs("test=%s", test)) begin
      $display("BENCH FAIL no +test=NAME given");
      $finish;
    end
    if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 1;
    test_mode = $test$plusargs("test_mode");
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("max_cycles=%d", max_cycles)) max_cycles = 3000000;
    $readmemh($sformatf("tests/cases/%s.stream.hex", test), stream_mem);
    $readmemh($sformatf("tests/cases/%s.event.hex", test), event_mem);
    $readmemh($sformatf("tests/cases/%s.result.hex", test), result_mem);
    $readmemh($sformatf("tests/cases/%s.ctrl.hex", test), ctrl_mem);
    if (!programs_loaded()) begin
      $display("BENCH FAIL case files for %s are missing or cut short", test);
      $finish;
    end
    if (test_mode) $display("run %s: clk %0.3f ns, APB on clk in test mode", test, clk_period_ns);
    else $display("run %s: clk %0.3f ns, pclk %0.3f ns", test, clk_period_ns, pclk_period_ns);

    // both resets together, each released on its own clock
    // The core reset ends last, so that the first access of the program meets a running APB
    // slave in the first pclk cycle after rst_n rises.
    core_reset_left = 1 << 30;
    bench_started = 1'b1;
    repeat (4) @(negedge apb_clk);
    presetn = 1'b1;
    repeat (4) @(negedge apb_clk);
    @(posedge clk);
    core_reset_left = 1;
    wait_core_reset_done();

    run_control();

    // every program must run out, and nothing more may come
    wait (int'(stream_mem[stream_pos][199:196]) == 15 && int'(event_mem[event_pos][103:100]) == 15
          && int'(result_mem[result_pos][75:72]) == 15);
    repeat (200) @(negedge clk);

    if (latency_count > 0) begin
      $display("FIGURE latency_cycles %0d", max_latency);
    end
    if (interval_count > 1) begin
      interval = real'(interval_last - interval_first) / real'(interval_count - 1);
      if (test == "workload") begin
        $display("FIGURE match_interval_cycles %0.3f", interval);
        $display("FIGURE steady_start_ns %0.1f", interval_first * clk_period_ns);
        $display("FIGURE steady_end_ns %0.1f", interval_last * clk_period_ns);
      end else begin
        $display("FIGURE burst_interval_cycles %0.3f", interval);
      end
      // DR-5 and the workload: one 64-byte match every 16 cycles
      if (interval > INTERVAL_LIMIT)
        fail($sformatf("mean interval %0.3f cycles over %0d results", interval, interval_count));
    end
    if (test == "stale") begin
      $display("stale sweep: %0d resolved, %0d flagged at their end", either_exact, either_flagged);
      // the sweep must cross the window edge, or it proved nothing
      if (either_exact == 0 || either_flagged == 0)
        fail("stale sweep did not cross the window edge");
    end
    if (trials_refused + trials_before + trials_across > 0)
      $display("table writes under core reset: %0d refused, %0d done before it, %0d done across it",
               trials_refused, trials_before, trials_across);
    if (early_count > 0)
      $display("first access after a core reset: %0d of %0d refused, %0d in the first pclk cycle, setup %0.2f to %0.2f pclk cycles after rst_n rose",
               early_refused, early_count, early_first, early_least, early_most);
    for (int kind = 0; kind < 2; kind++)
      if (sweep_trials > 0)
        $display("reset sweep of %s, refused/served: %0d/%0d started with rst_n low, %0d/%0d in progress at the fall, %0d/%0d started after the rise, %0d/%0d answered before the reset",
                 kind ? "TABLE_COMMAND" : "RING_LIMIT",
                 sweep_count[kind][T_LOW][1], sweep_count[kind][T_LOW][0],
                 sweep_count[kind][T_ACROSS][1], sweep_count[kind][T_ACROSS][0],
                 sweep_count[kind][T_AFTER][1], sweep_count[kind][T_AFTER][0],
                 sweep_count[kind][T_BEFORE][1], sweep_count[kind][T_BEFORE][0]);
    if (trial_written) sweep_refused_written++;
    if (sweep_trials > 0)
      $display("reset sweep: %0d trials, %0d answered while rst_n was low, %0d refused table writes already performed",
               sweep_trials, sweep_answered_low, sweep_refused_written);
    $display("rows %0d, events %0d, results %0d, last result at cycle %0d", rows_accepted,
             events_accepted, results_seen, appear);
    $display("stream refused %0d, stream held by its gates %0d, events refused %0d cycles",
             stream_stalls, stream_held, event_stalls);
    $display("longest APB access %0d pclk cycles", max_apb_cycles);
    if (poll_count > 0) $display("longest register poll %0d cycles", max_poll_cycles);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
