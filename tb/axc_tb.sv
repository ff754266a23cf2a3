// Self-checking top-level testbench of the canceller.
module axc_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // REGISTER MAP
  localparam int ADDR_ID = 'h000;
  localparam int ADDR_CONTROL = 'h001;
  localparam int ADDR_COMMAND = 'h002;
  localparam int ADDR_STATUS = 'h003;
  localparam int ADDR_UPDATE_CYCLES = 'h004;
  localparam int ADDR_SWAP_COUNT = 'h005;
  localparam int ADDR_CAPTURE_ROW = 'h008;
  localparam int ADDR_CAPTURE_DATA = 'h010;
  localparam int ADDR_SHADOW = 'h040;
  localparam int ADDR_ACTIVE = 'h080;

  localparam int CANCEL_ENABLE = 1;
  localparam int OVERRIDE = 2;
  localparam int SWAP_HOLD = 4;
  localparam int START_UPDATE = 1;
  localparam int ARM_SWAP = 2;

  localparam int BUSY = 'h01;
  localparam int DONE = 'h10;
  localparam int ABORTED = 'h20;
  localparam int DROPPED = 'h40;
  localparam int SWAP_ARMED = 'h80;

  localparam int READ_REQUEST = 0;
  localparam int WRITE_REQUEST = 1;
  localparam int READ_RESPONSE = 2;
  localparam int WRITE_RESPONSE = 3;

  localparam int MAX_WORDS = 64;
  localparam int MAX_LAG = 16;
  localparam int CAPTURE_ROWS = 4096;
  localparam real RING_PERIOD = 4.0;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        smp_valid = 1'b0;
  logic        smp_frame = 1'b0;
  logic [47:0] smp_data = '0;
  logic        fb_valid;
  logic [15:0] fb_decision;
  logic [47:0] fb_error;
  logic        dm_valid;
  logic        dm_frame;
  logic [47:0] dm_soft;
  logic [15:0] dm_decision;
  logic        ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  axc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .smp_valid      (smp_valid),
    .smp_frame      (smp_frame),
    .smp_data       (smp_data),
    .fb_valid       (fb_valid),
    .fb_decision    (fb_decision),
    .fb_error       (fb_error),
    .dm_valid       (dm_valid),
    .dm_frame       (dm_frame),
    .dm_soft        (dm_soft),
    .dm_decision    (dm_decision),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CLOCKS
  real clk_period = 0.889;
  real clk_high;
  real clk_low;

  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 0.889;
    period_ps = int'(clk_period * 1000.0);
    clk_high = real'(period_ps / 2) / 1000.0;
    clk_low = real'(period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(clk_low) clk = 1'b1;
      #(clk_high) clk = 1'b0;
    end
  end

  // The ring clock starts 1.3 ns late, and its edges then meet those of clk
  // only twice in every 2,000 clk cycles. A stop holds it low on its own grid,
  // so that it restarts in phase.
  bit ring_clock_stop = 1'b0;

  initial begin
    #1.3;
    forever begin
      #(RING_PERIOD / 2.0);
      if (!ring_clock_stop || ring_clk) ring_clk = ~ring_clk;
    end
  end

  // RUN CONTROL
  string test_name = "";
  int errors = 0;
  bit keep_going = 1'b0;
  bit finished = 1'b0;

  // figures
  bit measure = 1'b0;
  longint measure_first = -1;
  longint measure_last = -1;
  longint measure_count = 0;
  int west_latency_max = 0;
  int east_latency_max = 0;
  int decision_loop_min = 0;
  real update_ns = -1.0;
  real workload_start_ns = -1.0;
  real workload_end_ns = -1.0;
  longint update_register_cycles = -1;

  function automatic void end_run();
    if (finished) return;
    finished = 1'b1;
    if (measure_count > 1)
      $display("FIGURE cycles_per_vector %0.3f",
               real'(measure_last - measure_first) / real'(measure_count - 1));
    if (decision_loop_min > 0) $display("FIGURE decision_loop_cycles %0d", decision_loop_min);
    if (west_latency_max > 0) $display("FIGURE west_latency_cycles %0d", west_latency_max);
    if (east_latency_max > 0) $display("FIGURE east_latency_cycles %0d", east_latency_max);
    if (workload_start_ns >= 0.0) $display("FIGURE workload_start_ns %0.1f", workload_start_ns);
    if (workload_end_ns >= 0.0) $display("FIGURE workload_end_ns %0.1f", workload_end_ns);
    if (update_ns >= 0.0) $display("FIGURE update_ns %0.1f", update_ns);
    if (update_register_cycles >= 0)
      $display("FIGURE update_register_cycles %0d", update_register_cycles);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("[%0.3f ns] MISMATCH %s", $realtime, message);
    if (!keep_going || errors >= 20) end_run();
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  // PSEUDO-RANDOM DATA
  // Stimulus and idle noise draw from separate generators, so that two passes
  // of a test see the same stimulus whatever the noise did in between.
  logic [63:0] data_state = 64'h2545_f491_4f6c_dd1d;
  logic [63:0] noise_state = 64'h9e37_79b9_7f4a_7c15;
  bit idle_noise = 1'b1;

  function automatic logic [63:0] step_state(logic [63:0] state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  function automatic logic [63:0] next_data();
    data_state = step_state(data_state);
    return data_state;
  endfunction

  function automatic logic [63:0] next_noise();
    noise_state = step_state(noise_state);
    return noise_state;
  endfunction

  function automatic int sext12(logic [11:0] value);
    return int'($signed(value));
  endfunction

  // COEFFICIENT SETS
  int taps = 3;
  int words = 28;

  class Setting;
    bit cancel = 1'b0;
    int word [MAX_WORDS];

    function Setting copy();
      Setting result = new;
      result.cancel = cancel;
      result.word = word;
      return result;
    endfunction

    function bit loop_active();
      for (int i = 0; i < 16; i++)
        if (word[i] != 0) return cancel;
      return 1'b0;
    endfunction
  endclass

  function automatic Setting zero_setting(bit cancel);
    Setting result = new;
    result.cancel = cancel;
    foreach (result.word[i]) result.word[i] = 0;
    return result;
  endfunction

  function automatic Setting random_setting(int magnitude);
    Setting result = zero_setting(1'b1);
    for (int i = 0; i < words; i++) begin
      result.word[i] = int'(next_data() % (2 * magnitude)) - magnitude;
      if (result.word[i] == 0) result.word[i] = 1;
    end
    return result;
  endfunction

  // VECTORS
  class Vector;
    logic [47:0] data = '0;
    bit          frame = 1'b0;
    int          gap = 1;
    longint      earliest = 0;
    int          index = 0;
    bit          reference = 1'b0;
    logic [15:0] reference_decision = '0;
    logic [47:0] reference_error = '0;
    logic [47:0] reference_soft = '0;
    bit          accepted = 1'b0;
    longint      sent = 0;
    realtime     sent_time = 0.0;
    bit          fb_seen = 1'b0;
    logic [15:0] fb_decision = '0;
    logic [47:0] fb_error = '0;
    bit          dm_seen = 1'b0;
    bit          dm_frame = 1'b0;
    logic [15:0] dm_decision = '0;
    logic [47:0] dm_soft = '0;
    bit          checked = 1'b0;
    bit          correct = 1'b0;
    bit          loop_active = 1'b0;
    int          hold = 0;           // SWAP_HOLD as the vector may see it
  endclass

  function automatic Vector random_vector(bit frame, int gap);
    Vector v = new;
    v.data = next_data();
    v.frame = frame;
    v.gap = gap;
    return v;
  endfunction

  // REFERENCE PREDICTOR
  localparam int HOLD_CLEAR = 0;
  localparam int HOLD_SET = 1;
  localparam int HOLD_EITHER = 2;

  int history [MAX_LAG + 2][4];
  Setting current_setting;
  Setting next_setting;
  bit change_after_frame;
  realtime change_deadline;
  Vector change_vector;
  Vector last_checked;
  bit previous_frame;
  int previous_hold;
  int swap_hold = HOLD_CLEAR;
  realtime previous_sent_time;
  int checked_count = 0;

  function automatic void predict(Setting s, logic [47:0] data, output logic [47:0] soft_value,
                                  output logic [15:0] decision, output logic [47:0] error);
    for (int p = 0; p < 4; p++) begin
      longint y;
      longint sum;
      longint total;
      logic [11:0] z;
      logic [3:0] d;
      y = longint'(sext12(data[12*p +: 12]));
      sum = 0;
      if (s.cancel) begin
        for (int q = 0; q < 4; q++) sum += longint'(s.word[4*p + q]) * longint'(history[1][q]);
        for (int l = 2; l <= taps + 1; l++)
          sum += longint'(s.word[16 + taps*p + l - 2]) * longint'(history[l][p]);
      end
      total = 1024 * y - sum + 512;
      z = total[21:10];
      d = {~z[11], z[10:8]};
      soft_value[12*p +: 12] = z;
      decision[4*p +: 4] = d;
      error[12*p +: 12] = 12'(y - (256 * longint'(d) - 1920));
    end
  endfunction

  function automatic void push_history(logic [47:0] error);
    for (int m = MAX_LAG + 1; m > 1; m--)
      for (int p = 0; p < 4; p++) history[m][p] = history[m-1][p];
    for (int p = 0; p < 4; p++) history[1][p] = sext12(error[12*p +: 12]);
  endfunction

  function automatic void model_reset();
    foreach (history[m, p]) history[m][p] = 0;
    current_setting = zero_setting(1'b0);
    next_setting = null;
    change_vector = null;
    last_checked = null;
    previous_frame = 1'b0;
    previous_hold = HOLD_CLEAR;
    swap_hold = HOLD_CLEAR;
  endfunction

  // The next setting may take over at any vector (a CONTROL write) or only
  // after a flagged vector (a swap). Once the deadline has passed, it must.
  // A flagged vector that sees SWAP_HOLD set swaps nothing.
  function automatic void expect_change(Setting s, bit after_frame);
    next_setting = s;
    change_after_frame = after_frame;
    change_deadline = 1.0e18;
    change_vector = null;
  endfunction

  function automatic void settle_change();
    change_deadline = $realtime;
  endfunction

  function automatic string show(logic [15:0] decision, logic [47:0] error, logic [47:0] soft_value);
    return $sformatf("fb_decision %h fb_error %h dm_soft %h", decision, error, soft_value);
  endfunction

  function automatic void evaluate(Vector v);
    logic [47:0] soft_now;
    logic [47:0] error_now;
    logic [15:0] decision_now;
    logic [47:0] soft_next;
    logic [47:0] error_next;
    logic [15:0] decision_next;
    bit match_now;
    bit match_next;
    bit may_change;
    bit must_change;
    bit held;
    bit match_reference;
    string seen;

    predict(current_setting, v.data, soft_now, decision_now, error_now);
    match_now = v.fb_decision == decision_now && v.fb_error == error_now &&
                v.dm_soft == soft_now && v.dm_decision == decision_now;
    held = next_setting != null && change_after_frame && previous_frame && previous_hold == HOLD_SET;
    may_change = next_setting != null && (!change_after_frame || previous_frame) && !held;
    must_change = may_change &&
                  (change_after_frame ? previous_sent_time > change_deadline && previous_hold == HOLD_CLEAR
                                      : v.sent_time > change_deadline);
    match_next = 1'b0;
    if (may_change || held) begin
      predict(next_setting, v.data, soft_next, decision_next, error_next);
      match_next = v.fb_decision == decision_next && v.fb_error == error_next &&
                   v.dm_soft == soft_next && v.dm_decision == decision_next;
    end
    seen = show(v.fb_decision, v.fb_error, v.dm_soft);
    v.checked = 1'b1;
    v.correct = 1'b1;
    checked_count++;

    if (v.dm_frame != v.frame)
      fail($sformatf("vector %0d (smp_valid in cycle %0d): dm_frame %0b, smp_frame was %0b",
                     v.index, v.sent, v.dm_frame, v.frame));

    if (v.reference) begin
      match_reference = v.fb_decision == v.reference_decision &&
                        v.fb_error == v.reference_error && v.dm_soft == v.reference_soft &&
                        v.dm_decision == v.reference_decision;
      if (!match_reference) begin
        v.correct = 1'b0;
        fail($sformatf("vector %0d (smp_valid in cycle %0d, data %h): expected %s, seen %s",
                       v.index, v.sent, v.data,
                       show(v.reference_decision, v.reference_error, v.reference_soft), seen));
      end
    end

    if (match_next && !held && (!match_now || must_change)) begin
      current_setting = next_setting;
      next_setting = null;
      change_vector = v;
      push_history(error_next);
    end else if (match_now) begin
      if (must_change && !match_next) begin
        v.correct = 1'b0;
        fail($sformatf("vector %0d (cycle %0d): still computed with the old set, expected %s",
                       v.index, v.sent, show(decision_next, error_next, soft_next)));
      end
      push_history(error_now);
    end else begin
      v.correct = 1'b0;
      if (held && match_next)
        fail($sformatf("vector %0d (cycle %0d): swapped after the flagged vector of cycle %0d with SWAP_HOLD set, expected the active set %s",
                       v.index, v.sent, last_checked.sent, show(decision_now, error_now, soft_now)));
      else if (may_change)
        fail($sformatf("vector %0d (cycle %0d, data %h): seen %s, expected with the old set %s or with the new set %s",
                       v.index, v.sent, v.data, seen, show(decision_now, error_now, soft_now),
                       show(decision_next, error_next, soft_next)));
      else if (!v.reference)
        fail($sformatf("vector %0d (cycle %0d, data %h): seen %s, expected %s",
                       v.index, v.sent, v.data, seen, show(decision_now, error_now, soft_now)));
      else if (match_reference)
        fail($sformatf("vector %0d: the bench predictor gives %s, the reference vectors agree with the design",
                       v.index, show(decision_now, error_now, soft_now)));
      push_history(error_now);
    end
    v.loop_active = current_setting.loop_active();

    if (measure && v.correct) begin
      if (measure_first < 0) measure_first = v.sent;
      measure_last = v.sent;
      measure_count++;
      if (last_checked != null && last_checked.correct && v.loop_active) begin
        int spacing = int'(v.sent - last_checked.sent);
        if (decision_loop_min == 0 || spacing < decision_loop_min) decision_loop_min = spacing;
      end
    end
    last_checked = v;
    previous_frame = v.frame;
    previous_hold = v.hold;
    previous_sent_time = v.sent_time;
  endfunction

  // Only the feedback half of a vector cut by a reset can be judged.
  function automatic void evaluate_cut(Vector v);
    logic [47:0] soft_now;
    logic [47:0] error_now;
    logic [15:0] decision_now;
    logic [47:0] soft_next;
    logic [47:0] error_next;
    logic [15:0] decision_next;
    bit match;
    predict(current_setting, v.data, soft_now, decision_now, error_now);
    match = v.fb_decision == decision_now && v.fb_error == error_now;
    if (next_setting != null) begin
      predict(next_setting, v.data, soft_next, decision_next, error_next);
      match |= v.fb_decision == decision_next && v.fb_error == error_next;
    end
    if (v.reference) match = v.fb_decision == v.reference_decision && v.fb_error == v.reference_error;
    if (!match)
      fail($sformatf("vector %0d (cycle %0d), last out before reset: fb_decision %h fb_error %h, expected %h %h",
                     v.index, v.sent, v.fb_decision, v.fb_error, decision_now, error_now));
  endfunction

  // CORE SIDE
  longint cycle = 0;
  longint core_fall = 0;
  longint core_ready = NEVER;
  bit core_fall_request = 1'b0;
  bit core_rise_request = 1'b0;
  bit core_watch = 1'b0;
  int idle_cycles = 1000;
  Vector send_queue[$];
  Vector fb_queue[$];
  Vector dm_queue[$];
  Vector accepted_log[$];
  bit fb_hold = 1'b0;
  bit dm_hold = 1'b0;
  logic [15:0] fb_decision_held;
  logic [47:0] fb_error_held;
  logic [15:0] dm_decision_held;
  logic [47:0] dm_soft_held;
  bit dm_frame_held;

  always @(negedge clk) begin
    cycle++;
    core_monitor();
    core_reset_step();
    core_drive();
  end

  // The core leaves reset in cycle rise + 4 and enters it in cycle fall + 2.
  // Outputs in cycles fall .. fall + 2 may still appear, later ones must not.
  function automatic void cut_in_flight();
    foreach (fb_queue[i])
      if (fb_queue[i].sent + 4 <= core_fall + 1)
        fail($sformatf("no fb_valid for the vector of cycle %0d before the reset of cycle %0d",
                       fb_queue[i].sent, core_fall));
    foreach (dm_queue[i]) begin
      if (dm_queue[i].sent + 6 <= core_fall + 1)
        fail($sformatf("no dm_valid for the vector of cycle %0d before the reset of cycle %0d",
                       dm_queue[i].sent, core_fall));
      if (dm_queue[i].fb_seen) evaluate_cut(dm_queue[i]);
    end
    fb_queue.delete();
    dm_queue.delete();
    model_reset();
  endfunction

  function automatic void core_monitor();
    Vector v;
    bit fb_quiet;
    bit dm_quiet;
    if (!core_watch) return;
    if (cycle == core_fall + 3) cut_in_flight();
    fb_quiet = cycle >= core_fall + 3 && cycle < core_ready + 4;
    dm_quiet = cycle >= core_fall + 3 && cycle < core_ready + 6;

    // A reset may clear the data outputs, so they must hold only from the
    // next valid on.
    if (cycle >= core_fall + 2 && cycle < core_ready + 4) fb_hold = 1'b0;
    if (cycle >= core_fall + 2 && cycle < core_ready + 6) dm_hold = 1'b0;

    // west outputs
    if (fb_quiet && fb_valid !== 1'b0) begin
      fail($sformatf("fb_valid high in cycle %0d, rst_n fell in cycle %0d", cycle, core_fall));
    end else if (fb_valid === 1'b1) begin
      while (fb_queue.size() > 1 && fb_queue[1].sent + 4 <= cycle) begin
        fail($sformatf("no fb_valid for the vector of cycle %0d", fb_queue[0].sent));
        void'(fb_queue.pop_front());
      end
      if (fb_queue.size() == 0) begin
        fail($sformatf("fb_valid high in cycle %0d with no vector in flight", cycle));
      end else begin
        v = fb_queue.pop_front();
        v.fb_seen = 1'b1;
        v.fb_decision = fb_decision;
        v.fb_error = fb_error;
        if (int'(cycle - v.sent) > west_latency_max) west_latency_max = int'(cycle - v.sent);
        if (cycle - v.sent != 4)
          fail($sformatf("fb_valid %0d cycles after smp_valid (cycle %0d), expected 4",
                         cycle - v.sent, v.sent));
      end
      fb_hold = 1'b1;
      fb_decision_held = fb_decision;
      fb_error_held = fb_error;
    end else if (fb_valid !== 1'b0) begin
      fail($sformatf("fb_valid unknown in cycle %0d", cycle));
    end else if (fb_hold && (fb_decision !== fb_decision_held || fb_error !== fb_error_held)) begin
      fail($sformatf("fb_decision or fb_error changed in cycle %0d without fb_valid", cycle));
    end
    if (fb_queue.size() > 0 && cycle - fb_queue[0].sent > 12) begin
      fail($sformatf("no fb_valid for the vector of cycle %0d", fb_queue[0].sent));
      void'(fb_queue.pop_front());
    end

    // east outputs
    if (dm_quiet && dm_valid !== 1'b0) begin
      fail($sformatf("dm_valid high in cycle %0d, rst_n fell in cycle %0d", cycle, core_fall));
    end else if (dm_valid === 1'b1) begin
      while (dm_queue.size() > 1 && dm_queue[1].sent + 6 <= cycle) begin
        fail($sformatf("no dm_valid for the vector of cycle %0d", dm_queue[0].sent));
        void'(dm_queue.pop_front());
      end
      if (dm_queue.size() == 0) begin
        fail($sformatf("dm_valid high in cycle %0d with no vector in flight", cycle));
      end else begin
        v = dm_queue.pop_front();
        v.dm_seen = 1'b1;
        v.dm_frame = dm_frame;
        v.dm_decision = dm_decision;
        v.dm_soft = dm_soft;
        if (int'(cycle - v.sent) > east_latency_max) east_latency_max = int'(cycle - v.sent);
        if (cycle - v.sent != 6)
          fail($sformatf("dm_valid %0d cycles after smp_valid (cycle %0d), expected 6",
                         cycle - v.sent, v.sent));
        if (!v.fb_seen) fail($sformatf("dm_valid for the vector of cycle %0d before its fb_valid", v.sent));
        else evaluate(v);
      end
      dm_hold = 1'b1;
      dm_frame_held = dm_frame;
      dm_decision_held = dm_decision;
      dm_soft_held = dm_soft;
    end else if (dm_valid !== 1'b0) begin
      fail($sformatf("dm_valid unknown in cycle %0d", cycle));
    end else if (dm_hold && (dm_frame !== dm_frame_held || dm_decision !== dm_decision_held ||
                             dm_soft !== dm_soft_held)) begin
      fail($sformatf("dm_frame, dm_decision or dm_soft changed in cycle %0d without dm_valid", cycle));
    end
    if (dm_queue.size() > 0 && cycle - dm_queue[0].sent > 14) begin
      fail($sformatf("no dm_valid for the vector of cycle %0d", dm_queue[0].sent));
      void'(dm_queue.pop_front());
    end
  endfunction

  function automatic void core_reset_step();
    if (core_fall_request) begin
      if (core_watch) note($sformatf("rst_n falls in cycle %0d", cycle));
      rst_n = 1'b0;
      core_fall = cycle;
      core_ready = NEVER;
      core_fall_request = 1'b0;
      fb_hold = 1'b0;
      dm_hold = 1'b0;
    end
    if (core_rise_request) begin
      if (core_watch) note($sformatf("rst_n rises in cycle %0d", cycle));
      rst_n = 1'b1;
      core_ready = cycle + 4;
      core_rise_request = 1'b0;
    end
  endfunction

  function automatic void core_drive();
    Vector v;
    logic [63:0] noise;
    if (send_queue.size() > 0 && idle_cycles >= send_queue[0].gap &&
        cycle >= send_queue[0].earliest) begin
      v = send_queue.pop_front();
      smp_valid = 1'b1;
      smp_frame = v.frame;
      smp_data = v.data;
      v.sent = cycle;
      v.sent_time = $realtime;
      v.hold = swap_hold;
      v.accepted = cycle >= core_ready;
      if (v.accepted) begin
        fb_queue.push_back(v);
        dm_queue.push_back(v);
        accepted_log.push_back(v);
      end
      idle_cycles = 0;
    end else begin
      smp_valid = 1'b0;
      if (idle_noise) begin
        noise = next_noise();
        smp_frame = noise[63];
        smp_data = noise[47:0];
      end
      idle_cycles++;
    end
  endfunction

  // RING SIDE
  class Flit;
    logic [31:0] data = '0;
    longint earliest = 0;
    longint ring_cycle = 0;
    longint core_cycle = 0;
    realtime seen_time = 0.0;

    function int kind();
      return int'(data[31:30]);
    endfunction

    function int hop();
      return int'(data[28:27]);
    endfunction

    function int address();
      return int'(data[26:16]);
    endfunction
  endclass

  // Constructor arguments that are function calls arrive as zero in the
  // simulator, so flits are made by this function instead.
  function automatic Flit flit_of(logic [31:0] value, longint first = 0);
    Flit f = new;
    f.data = value;
    f.earliest = first;
    return f;
  endfunction

  longint ring_cycle = 0;
  longint ring_fall = 0;
  longint ring_ready = NEVER;
  bit ring_fall_request = 1'b0;
  bit ring_rise_request = 1'b0;
  bit ring_watch = 1'b0;
  bit ring_busy = 1'b0;
  Flit ring_send_queue[$];
  Flit ring_received[$];

  function automatic logic [31:0] make_flit(int kind, bit error, int hop, int address, int data);
    return {2'(kind), error, 2'(hop), 11'(address), 16'(data)};
  endfunction

  function automatic string kind_name(int kind);
    string name;
    case (kind)
      READ_REQUEST: name = "read";
      WRITE_REQUEST: name = "write";
      READ_RESPONSE: name = "read response";
      default: name = "write response";
    endcase
    return name;
  endfunction

  function automatic string show_flit(logic [31:0] data);
    return $sformatf("kind %0d error %0b hop %0d address %03h data %04h", data[31:30], data[29],
                     data[28:27], data[26:16], data[15:0]);
  endfunction

  always @(negedge ring_clk) begin
    ring_cycle++;
    ring_monitor();
    ring_reset_step();
    ring_drive();
  end

  function automatic void ring_monitor();
    Flit f;
    if (!ring_watch) return;
    if (ring_cycle >= ring_fall + 3 && ring_cycle <= ring_ready) begin
      if (ring_out_valid !== 1'b0)
        fail($sformatf("ring_out_valid high in ring cycle %0d, ring_rst_n fell in ring cycle %0d",
                       ring_cycle, ring_fall));
    end else if (ring_out_valid === 1'b1) begin
      f = flit_of(ring_out_data);
      f.ring_cycle = ring_cycle;
      f.core_cycle = cycle;
      f.seen_time = $realtime;
      ring_received.push_back(f);
    end else if (ring_out_valid !== 1'b0) begin
      fail($sformatf("ring_out_valid unknown in ring cycle %0d", ring_cycle));
    end
  endfunction

  function automatic void ring_reset_step();
    if (ring_fall_request) begin
      if (ring_watch) note($sformatf("ring_rst_n falls in ring cycle %0d", ring_cycle));
      ring_rst_n = 1'b0;
      ring_fall = ring_cycle;
      ring_ready = NEVER;
      ring_fall_request = 1'b0;
    end
    if (ring_rise_request) begin
      if (ring_watch) note($sformatf("ring_rst_n rises in ring cycle %0d", ring_cycle));
      ring_rst_n = 1'b1;
      ring_ready = ring_cycle + 4;
      ring_rise_request = 1'b0;
    end
  endfunction

  function automatic void ring_drive();
    Flit f;
    if (ring_send_queue.size() > 0 && ring_cycle >= ring_send_queue[0].earliest) begin
      f = ring_send_queue.pop_front();
      ring_in_valid = 1'b1;
      ring_in_data = f.data;
      f.ring_cycle = ring_cycle;
      f.core_cycle = cycle;
      f.seen_time = $realtime;
    end else begin
      ring_in_valid = 1'b0;
      if (idle_noise) ring_in_data = next_noise();
    end
  endfunction

  // RING MASTER
  task automatic ring_claim();
    while (ring_busy) @(posedge ring_clk);
    ring_busy = 1'b1;
  endtask

  task automatic ring_await(output Flit f, input int limit);
    f = null;
    for (int i = 0; i < limit; i++) begin
      if (ring_received.size() > 0) begin
        f = ring_received.pop_front();
        return;
      end
      @(posedge ring_clk);
    end
  endtask

  // Register accesses go through one process that checks every response.
  // The simulator inlines every task call, so call sites are kept small.
  localparam int EXPECT_OK = 0;
  localparam int EXPECT_ERROR = 1;

  class Access;
    int kind = 0;
    int address = 0;
    int data = 0;
    int expect_error = 0;
    bit check_data = 1'b0;
    int expected_data = 0;
    string what = "";
    bit done = 1'b0;
    bit error = 1'b0;
    int read_data = 0;
    Flit request;
    Flit response;

    function new(int request_kind, int request_address, int request_data, int outcome);
      kind = request_kind;
      address = request_address;
      data = request_data;
      expect_error = outcome;
    endfunction
  endclass

  Access access_queue[$];
  Access serving;
  Flit serving_request;
  Flit served;

  initial begin
    forever begin
      while (access_queue.size() == 0) @(posedge ring_clk);
      serving = access_queue.pop_front();
      ring_claim();
      serving_request = flit_of(make_flit(serving.kind, 1'b0, 0, serving.address, serving.data));
      serving.request = serving_request;
      ring_send_queue.push_back(serving_request);
      ring_await(served, 500);
      ring_busy = 1'b0;
      serving.response = served;
      serving.error = 1'b1;
      if (served == null) begin
        fail($sformatf("no response to %s", show_flit(serving.request.data)));
      end else if (served.kind() != serving.kind + 2 || served.hop() != 0 ||
                   served.address() != serving.address) begin
        fail($sformatf("response %s to request %s", show_flit(served.data),
                       show_flit(serving.request.data)));
      end else begin
        serving.error = served.data[29];
        serving.read_data = int'(served.data[15:0]);
        if (serving.kind == WRITE_REQUEST && served.data[15:0] != 0)
          fail($sformatf("write response %s carries data", show_flit(served.data)));
        if (serving.expect_error == EXPECT_OK && serving.error)
          fail($sformatf("%s of %03h refused", kind_name(serving.kind),
                         serving.address));
        if (serving.expect_error == EXPECT_ERROR && !serving.error)
          fail($sformatf("%s of %03h accepted, expected an error response",
                         kind_name(serving.kind), serving.address));
        if (serving.check_data && !serving.error && serving.read_data != serving.expected_data)
          fail($sformatf("%s (%03h) reads %04h, expected %04h", serving.what, serving.address,
                         serving.read_data, serving.expected_data));
      end
      serving.done = 1'b1;
    end
  end

  task automatic ring_access(Access a);
    access_queue.push_back(a);
    while (!a.done) @(posedge ring_clk);
  endtask

  task automatic reg_read(input int address, output int data);
    Access a = new(READ_REQUEST, address, 0, EXPECT_OK);
    ring_access(a);
    data = a.read_data;
  endtask

  task automatic reg_write(input int address, input int data);
    Access a = new(WRITE_REQUEST, address, data, EXPECT_OK);
    ring_access(a);
  endtask

  task automatic reg_refused(input int kind, input int address, input int data);
    Access a = new(kind, address, data, EXPECT_ERROR);
    ring_access(a);
  endtask

  task automatic reg_expect(input int address, input int expected, input string what);
    Access a = new(READ_REQUEST, address, 0, EXPECT_OK);
    a.check_data = 1'b1;
    a.expected_data = expected & 'hffff;
    a.what = what;
    ring_access(a);
  endtask

  task automatic status_expect(input int expected, input string when);
    reg_expect(ADDR_STATUS, expected, {"STATUS ", when});
  endtask

  task automatic write_shadow(Setting s);
    for (int i = 0; i < words; i++) reg_write(ADDR_SHADOW + i, s.word[i] & 'hfff);
  endtask

  task automatic words_expect(input int base, Setting s, input string what);
    for (int i = 0; i < words; i++) reg_expect(base + i, s.word[i], $sformatf("%s[%0d]", what, i));
  endtask

  // Nothing may come out of the ring that no test asked for.
  task automatic ring_quiet(input int wait_cycles);
    repeat (wait_cycles) @(posedge ring_clk);
    while (ring_received.size() > 0)
      fail($sformatf("unexpected flit %s in ring cycle %0d", show_flit(ring_received[0].data),
                     ring_received.pop_front().ring_cycle));
  endtask

  // RESETS
  task automatic core_reset_fall();
    @(posedge clk);
    core_fall_request = 1'b1;
    @(posedge clk);
  endtask

  task automatic core_reset_rise();
    @(posedge clk);
    core_rise_request = 1'b1;
    @(posedge clk);
  endtask

  task automatic ring_reset_fall();
    @(posedge ring_clk);
    ring_fall_request = 1'b1;
    @(posedge ring_clk);
  endtask

  task automatic ring_reset_rise();
    @(posedge ring_clk);
    ring_rise_request = 1'b1;
    @(posedge ring_clk);
  endtask

  // Both resets start every test. The wait after the release lets the core's
  // release reach the ring side before the first request.
  task automatic reset_all();
    core_reset_fall();
    ring_reset_fall();
    repeat (8) @(posedge ring_clk);
    core_watch = 1'b1;
    ring_watch = 1'b1;
    core_reset_rise();
    ring_reset_rise();
    repeat (16) @(posedge ring_clk);
    send_queue.delete();
    accepted_log.delete();
    checked_count = 0;
    measure = 1'b0;
    model_reset();
  endtask

  task automatic read_taps();
    int id;
    reg_read(ADDR_ID, id);
    if (id[15:8] != 'hac || id[7:0] < 1 || id[7:0] > (MAX_WORDS - 16) / 4) begin
      fail($sformatf("ID reads %04h, expected ac00 + OLDER_TAPS", id));
      return;
    end
    taps = id[7:0];
    words = 16 + 4 * taps;
  endtask

  // STREAMS
  task automatic wait_stream(input int limit_cycles);
    for (int waited = 0; waited < limit_cycles; waited++) begin
      if (send_queue.size() == 0 && fb_queue.size() == 0 && dm_queue.size() == 0) return;
      @(posedge clk);
    end
    fail("vectors still in flight at the end of the wait");
  endtask

  task automatic send_random(input int count, input int gap, input bit frame_first, input bit frame_rest);
    Vector v;
    for (int i = 0; i < count; i++) begin
      v = random_vector(i == 0 ? frame_first : frame_rest, gap);
      v.index = i;
      send_queue.push_back(v);
    end
  endtask

  // A feeder keeps the stream going for as long as a test needs it.
  bit feeder_on = 1'b0;
  bit feeder_frame = 1'b0;
  int feeder_count = 0;
  Vector feeder_vector;

  initial begin
    forever begin
      @(posedge clk);
      if (feeder_on && send_queue.size() < 4) begin
        feeder_vector = random_vector(feeder_frame, 1);
        feeder_vector.index = feeder_count++;
        send_queue.push_back(feeder_vector);
      end
    end
  end

  task automatic feeder_stop();
    feeder_on = 1'b0;
    wait_stream(200);
  endtask

  // CASE FILES
  function automatic bit blank(string line);
    for (int i = 0; i < line.len(); i++)
      if (line[i] != " " && line[i] != "\n" && line[i] != "\r" && line[i] != "\t") return 1'b0;
    return 1'b1;
  endfunction

  // A line must hold exactly the given fields, each either decimal (width 0)
  // or that many lower-case hex digits.
  function automatic bit well_formed(string line, int widths[$]);
    int field = 0;
    int length = 0;
    bit decimal;
    for (int i = 0; i <= line.len(); i++) begin
      bit space = i == line.len() || line[i] == " " || line[i] == "\n" || line[i] == "\r" ||
                  line[i] == "\t";
      if (!space) begin
        if (field >= widths.size()) return 1'b0;
        decimal = widths[field] == 0;
        if (!(line[i] inside {["0":"9"]}) && (decimal || !(line[i] inside {["a":"f"]}))) return 1'b0;
        length++;
      end else if (length > 0) begin
        if (widths[field] != 0 && length != widths[field]) return 1'b0;
        field++;
        length = 0;
      end
    end
    return field == widths.size();
  endfunction

  function automatic int open_case(string name, string suffix);
    int handle = $fopen({"tests/cases/", name, suffix}, "r");
    if (handle == 0) fail({"cannot open tests/cases/", name, suffix});
    return handle;
  endfunction

  function automatic void read_vectors(string name, ref Vector list[$]);
    int in_file;
    int out_file;
    int line_number = 0;
    string line;
    string out_line;
    int got;
    int gap;
    int frame;
    logic [47:0] data;
    logic [15:0] decision;
    logic [47:0] error;
    logic [47:0] soft_value;
    Vector v;
    list.delete();
    in_file = open_case(name, ".in");
    out_file = open_case(name, ".out");
    if (in_file == 0 || out_file == 0) return;
    while ($fgets(line, in_file)) begin
      line_number++;
      if (blank(line)) continue;
      if (!well_formed(line, '{0, 0, 12}) || $sscanf(line, "%d %d %h", gap, frame, data) != 3 ||
          gap < 1 || frame > 1) begin
        fail($sformatf("%s.in line %0d unparsed: %s", name, line_number, line));
        break;
      end
      do got = $fgets(out_line, out_file);
      while (got != 0 && blank(out_line));
      if (got == 0 || !well_formed(out_line, '{4, 12, 12}) ||
          $sscanf(out_line, "%h %h %h", decision, error, soft_value) != 3) begin
        fail($sformatf("%s.out line for vector %0d missing or unparsed", name, list.size()));
        break;
      end
      v = new;
      v.data = data;
      v.frame = frame[0];
      v.gap = gap;
      v.index = list.size();
      v.reference = 1'b1;
      v.reference_decision = decision;
      v.reference_error = error;
      v.reference_soft = soft_value;
      list.push_back(v);
    end
    while ($fgets(out_line, out_file))
      if (!blank(out_line)) begin
        fail($sformatf("%s.out is longer than %s.in", name, name));
        break;
      end
    $fclose(in_file);
    $fclose(out_file);
    if (list.size() == 0) fail($sformatf("%s.in holds no vector", name));
  endfunction

  // Reads a .coef or .words file. Returns 1 for a whole set, and 0 for the
  // line "abort" (with abort set) or a file that cannot be used.
  function automatic bit read_words(string name, string suffix, output Setting s,
                                    output bit abort);
    int handle;
    string line;
    int value;
    int count = 0;
    s = zero_setting(1'b1);
    abort = 1'b0;
    handle = open_case(name, suffix);
    if (handle == 0) return 1'b0;
    while ($fgets(line, handle)) begin
      if (blank(line)) continue;
      if (line.substr(0, 4) == "abort") begin
        abort = 1'b1;
        continue;
      end
      if (!well_formed(line, '{3}) || $sscanf(line, "%h", value) != 1 || count >= MAX_WORDS) begin
        fail($sformatf("%s%s line %0d unparsed: %s", name, suffix, count + 1, line));
        $fclose(handle);
        return 1'b0;
      end
      s.word[count++] = sext12(12'(value));
    end
    $fclose(handle);
    if (abort) return 1'b0;
    if (count != words) begin
      fail($sformatf("%s%s holds %0d words, the design has %0d (OLDER_TAPS %0d)", name, suffix,
                     count, words, taps));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  int stream_first_flag;

  // Stream-case protocol: CONTROL = 3, the whole shadow set, ARM_SWAP.
  task automatic stream_setup(Setting s);
    reg_write(ADDR_CONTROL, CANCEL_ENABLE | OVERRIDE);
    current_setting = zero_setting(1'b1);
    write_shadow(s);
    reg_write(ADDR_COMMAND, ARM_SWAP);
    expect_change(s.copy(), 1'b1);
    settle_change();
  endtask

  task automatic stream_case(string name, ref Setting coefficients, ref Vector list[$]);
    bit abort;
    bit usable;
    usable = read_words(name, ".coef", coefficients, abort);
    read_vectors(name, list);
    if (!usable || list.size() == 0) begin
      fail($sformatf("case %s cannot run", name));
      end_run();
    end
    stream_first_flag = -1;
    foreach (list[i])
      if (list[i].frame && stream_first_flag < 0) stream_first_flag = i;
    if (stream_first_flag < 0 || stream_first_flag + 1 >= list.size())
      fail($sformatf("%s has no flagged vector to swap at", name));
  endtask

  task automatic stream_swap_expect();
    if (change_vector == null || change_vector.index != stream_first_flag + 1)
      fail($sformatf("the case's set did not take over at vector %0d, after the first flag",
                     stream_first_flag + 1));
  endtask

  // TESTS
  task automatic test_stream(string name);
    Setting coefficients;
    Vector list[$];
    reset_all();
    read_taps();
    stream_case(name, coefficients, list);
    stream_setup(coefficients);
    foreach (list[i]) send_queue.push_back(list[i]);
    wait_stream(20 * list.size() + 100);
    stream_swap_expect();
    reg_expect(ADDR_SWAP_COUNT, 1, "SWAP_COUNT");
    status_expect(0, "after the stream");
    words_expect(ADDR_ACTIVE, coefficients, "ACTIVE");
    note($sformatf("%s: %0d vectors checked", name, checked_count));
    ring_quiet(20);
  endtask

  // The workload also starts an update, which OVERRIDE drops at its load,
  // so that the capture and the walk run under the stream.
  task automatic test_workload();
    Setting coefficients;
    Vector list[$];
    int status;
    idle_noise = 1'b0;
    reset_all();
    read_taps();
    stream_case("stream_workload", coefficients, list);
    stream_setup(coefficients);
    reg_write(ADDR_COMMAND, START_UPDATE);
    measure = 1'b1;
    foreach (list[i]) send_queue.push_back(list[i]);
    while (send_queue.size() > 0) begin
      repeat (100) @(posedge ring_clk);
      reg_read(ADDR_STATUS, status);
      if ((status & BUSY) ? (status & 'hf0) != 0 || !(status[3:1] inside {1, 2})
                          : status != DROPPED)
        fail($sformatf("STATUS %02h during the workload", status));
    end
    wait_stream(200);
    measure = 1'b0;
    workload_start_ns = list[0].sent_time - clk_high;
    workload_end_ns = $realtime;
    stream_swap_expect();
    if (measure_count != list.size())
      fail($sformatf("%0d of %0d vectors correct", measure_count, list.size()));
    reg_expect(ADDR_SWAP_COUNT, 1, "SWAP_COUNT");
    words_expect(ADDR_ACTIVE, coefficients, "ACTIVE");
    note($sformatf("workload: %0d vectors checked", checked_count));
    ring_quiet(20);
  endtask

  // Polls STATUS until BUSY falls and gives the time at which that response
  // was presented at ring_out.
  int poll_phase;
  int last_status;

  task automatic poll_until_idle(input realtime limit_ns, output realtime done_time);
    int status;
    realtime start = $realtime;
    Access a;
    poll_phase = 1;
    done_time = -1.0;
    while ($realtime - start < limit_ns) begin
      a = new(READ_REQUEST, ADDR_STATUS, 0, EXPECT_OK);
      ring_access(a);
      if (a.response == null || a.error) return;
      status = a.read_data;
      last_status = status;
      if (!(status & BUSY)) begin
        done_time = a.response.seen_time - RING_PERIOD / 2.0;
        if (status[3:1] != 0) fail($sformatf("STATUS %02h: PHASE not idle after the update", status));
        return;
      end
      if (status[3:1] < poll_phase || status[3:1] > 4)
        fail($sformatf("STATUS %02h: PHASE %0d after %0d", status, status[3:1], poll_phase));
      poll_phase = status[3:1];
    end
    fail("the update did not end");
  endtask

  task automatic start_update_and_wait_busy();
    int status;
    int tries = 0;
    reg_write(ADDR_COMMAND, START_UPDATE);
    do begin
      reg_read(ADDR_STATUS, status);
      tries++;
    end while (!(status & BUSY) && tries < 50);
    if (!(status & BUSY)) fail("STATUS.BUSY never rose after START_UPDATE");
    if (status[3:1] != 1 || (status & (DONE | ABORTED | DROPPED)))
      fail($sformatf("STATUS %02h at the start of an update", status));
  endtask

  task automatic capture_readback(ref Vector list[$]);
    int rows[$] = '{0, 1, 2, 255, 256, 511, 512, 1023, 1024, 1535, 1792, 2047, 2048, 2303,
                    2560, 2815, 3071, 3328, 3584, 3840, 3841, 4094, 4095};
    int data;
    foreach (rows[i]) begin
      reg_write(ADDR_CAPTURE_ROW, rows[i]);
      reg_expect(ADDR_CAPTURE_ROW, rows[i], "CAPTURE_ROW");
      for (int p = 0; p < 4; p++) begin
        reg_read(ADDR_CAPTURE_DATA + p, data);
        if (data != (sext12(list[rows[i]].fb_error[12*p +: 12]) & 'hffff))
          fail($sformatf("CAPTURE_DATA[%0d] of row %0d reads %04h, the error was %03h", p, rows[i],
                         data, list[rows[i]].fb_error[12*p +: 12]));
      end
    end
  endtask

  // Cases sent at the plan's rate write their rows in the same cycles, so every
  // one that loads must give the same UPDATE_CYCLES, and so must every one that
  // aborts (all aborting cases fail at the same solver operation).
  int plan_rate_cycles [2] = '{-1, -1};
  string plan_rate_case [2];

  function automatic void same_cycles_expect(string name, bit abort, int cycles);
    if (plan_rate_cycles[abort] < 0) begin
      plan_rate_cycles[abort] = cycles;
      plan_rate_case[abort] = name;
    end else if (cycles != plan_rate_cycles[abort]) begin
      fail($sformatf("%s: UPDATE_CYCLES %0d, %s gave %0d with its rows in the same cycles", name,
                     cycles, plan_rate_case[abort], plan_rate_cycles[abort]));
    end
  endfunction

  // Every update case starts from a random shadow set written over the ring,
  // which a load must replace and an abort must keep. Before an aborting case
  // the swap is also armed and the case's flags are cleared, so that the arm
  // must outlast the abort.
  //
  // With +again each case runs a second time straight after the first, without
  // a reset, so that the solver must start again after a finished solve. The
  // second pass clears CANCEL_ENABLE, which keeps every prediction zero with
  // the first pass's set active, so the case's errors and words still hold.
  Setting previous_active;
  int previous_swaps;
  int previous_result;

  task automatic run_update_case(string name, bit again);
    Setting expected;
    Setting preload;
    Vector list[$];
    bit abort;
    bit usable;
    bit at_plan_rate;
    longint span;
    realtime first_time;
    realtime done_time;
    int cycles;

    if (!again) begin
      reset_all();
      read_taps();
      previous_active = zero_setting(1'b1);
      previous_swaps = 0;
      previous_result = 0;
    end else begin
      send_queue.delete();
      accepted_log.delete();
      checked_count = 0;
      model_reset();
      note($sformatf("%s again, without a reset", name));
    end
    usable = read_words(name, ".words", expected, abort);
    read_vectors(name, list);
    if (!(usable || abort) || list.size() < CAPTURE_ROWS) begin
      fail($sformatf("case %s cannot run", name));
      end_run();
    end
    span = 0;
    for (int i = 1; i < CAPTURE_ROWS; i++) span += list[i].gap + 1;
    at_plan_rate = span <= 11520;   // 400 MBaud, as the figures assume

    // shadow set before the update
    reg_write(ADDR_CONTROL, CANCEL_ENABLE | OVERRIDE);
    preload = random_setting(600);
    write_shadow(preload);
    if (abort) begin
      reg_write(ADDR_COMMAND, ARM_SWAP);
      foreach (list[i]) list[i].frame = 1'b0;
    end
    reg_write(ADDR_CONTROL, again ? 0 : CANCEL_ENABLE);
    status_expect((abort ? SWAP_ARMED : 0) | previous_result, "before the update");

    // capture
    current_setting = zero_setting(!again);
    start_update_and_wait_busy();
    foreach (list[i]) send_queue.push_back(list[i]);
    while (accepted_log.size() == 0) @(posedge clk);
    first_time = accepted_log[0].sent_time - clk_high;

    // refused while the update runs
    while (accepted_log.size() < 100) @(posedge ring_clk);
    reg_refused(WRITE_REQUEST, ADDR_COMMAND, START_UPDATE);
    reg_refused(READ_REQUEST, ADDR_CAPTURE_DATA, 0);
    reg_refused(READ_REQUEST, ADDR_CAPTURE_DATA + 3, 0);

    poll_until_idle(200000.0, done_time);
    wait_stream(200);
    if (done_time < 0.0) end_run();
    if (abort) status_expect(ABORTED | SWAP_ARMED, "after an aborted update");
    else status_expect(DONE | SWAP_ARMED, "after the update");
    reg_read(ADDR_UPDATE_CYCLES, cycles);
    note($sformatf("%s: first row at %0.3f ns, BUSY low presented at %0.3f ns, UPDATE_CYCLES %0d",
                   name, first_time, done_time, cycles));
    if (cycles == 0 || real'(cycles) * clk_period > done_time - first_time)
      fail($sformatf("UPDATE_CYCLES %0d does not fit the %0.1f ns seen at the ports", cycles,
                     done_time - first_time));
    if (at_plan_rate) same_cycles_expect(name, abort, cycles);
    if (!abort && at_plan_rate) begin
      if (done_time - first_time > update_ns) update_ns = done_time - first_time;
      if (cycles > update_register_cycles) update_register_cycles = cycles;
    end

    // words, then the swap at the next flag
    if (abort) words_expect(ADDR_SHADOW, preload, "SHADOW after an abort");
    else words_expect(ADDR_SHADOW, expected, "SHADOW");
    words_expect(ADDR_ACTIVE, previous_active, "ACTIVE before the swap");
    previous_active = abort ? preload.copy() : expected.copy();
    previous_active.cancel = !again;
    expect_change(previous_active.copy(), 1'b1);
    settle_change();
    send_random(24, 1, 1'b1, 1'b0);
    wait_stream(400);
    if (change_vector == null) fail("no swap at the first flag after the update");
    previous_swaps++;
    previous_result = abort ? ABORTED : DONE;
    reg_expect(ADDR_SWAP_COUNT, previous_swaps, "SWAP_COUNT");
    status_expect(previous_result, "after the swap");
    words_expect(ADDR_ACTIVE, previous_active, "ACTIVE");

    capture_readback(list);
    note($sformatf("%s: %0d vectors checked", name, checked_count));
    ring_quiet(20);
  endtask

  // REGISTERS AND RING
  task automatic test_registers();
    int data;
    int unmapped[$];
    int read_only[$];
    int rows[$];
    Flit f;
    Flit burst[$];
    Setting s;

    reset_all();

    // reset values, read at once
    read_taps();
    reg_expect(ADDR_ID, 'hac00 + taps, "ID");
    reg_expect(ADDR_CONTROL, 0, "CONTROL");
    reg_expect(ADDR_COMMAND, 0, "COMMAND");
    reg_expect(ADDR_STATUS, 0, "STATUS");
    reg_expect(ADDR_UPDATE_CYCLES, 0, "UPDATE_CYCLES");
    reg_expect(ADDR_SWAP_COUNT, 0, "SWAP_COUNT");
    reg_expect(ADDR_CAPTURE_ROW, 0, "CAPTURE_ROW");
    for (int p = 0; p < 4; p++) reg_read(ADDR_CAPTURE_DATA + p, data);
    words_expect(ADDR_SHADOW, zero_setting(1'b1), "SHADOW");
    words_expect(ADDR_ACTIVE, zero_setting(1'b1), "ACTIVE");

    // unmapped addresses
    unmapped = '{'h006, 'h007, 'h009, 'h00a, 'h00f, 'h014, 'h018, 'h01f, 'h020, 'h03f,
                 ADDR_SHADOW + words, 'h07f, ADDR_ACTIVE + words, 'h0bf, 'h0c0, 'h0ff, 'h100,
                 'h101, 'h140, 'h180, 'h200, 'h203, 'h240, 'h400, 'h401, 'h440, 'h480, 'h7ff};
    foreach (unmapped[i]) begin
      reg_refused(READ_REQUEST, unmapped[i], 0);
      reg_refused(WRITE_REQUEST, unmapped[i], 'h0003);
    end

    // read-only registers
    read_only = '{ADDR_ID, ADDR_STATUS, ADDR_UPDATE_CYCLES, ADDR_SWAP_COUNT, ADDR_CAPTURE_DATA,
                  ADDR_CAPTURE_DATA + 1, ADDR_CAPTURE_DATA + 2, ADDR_CAPTURE_DATA + 3, ADDR_ACTIVE,
                  ADDR_ACTIVE + 1, ADDR_ACTIVE + words - 1};
    foreach (read_only[i]) reg_refused(WRITE_REQUEST, read_only[i], 'h0fff);
    reg_expect(ADDR_ID, 'hac00 + taps, "ID after a write");
    reg_expect(ADDR_STATUS, 0, "STATUS after a write");
    reg_expect(ADDR_UPDATE_CYCLES, 0, "UPDATE_CYCLES after a write");
    reg_expect(ADDR_SWAP_COUNT, 0, "SWAP_COUNT after a write");
    words_expect(ADDR_ACTIVE, zero_setting(1'b1), "ACTIVE after writes");
    reg_expect(ADDR_CONTROL, 0, "CONTROL after the refused writes");

    // read and write registers
    for (int value = 0; value < 4; value++) begin
      reg_write(ADDR_CONTROL, value);
      reg_expect(ADDR_CONTROL, value, "CONTROL");
    end
    rows = '{'habc, 'h555, 'hfff, 'h001, 'h000};
    foreach (rows[i]) begin
      reg_write(ADDR_CAPTURE_ROW, rows[i]);
      reg_expect(ADDR_CAPTURE_ROW, rows[i], "CAPTURE_ROW");
    end
    reg_write(ADDR_COMMAND, 0);
    reg_expect(ADDR_STATUS, 0, "STATUS after a COMMAND of 0");

    // shadow writes and sign extension
    reg_write(ADDR_CONTROL, CANCEL_ENABLE);
    reg_refused(WRITE_REQUEST, ADDR_SHADOW, 'h0123);
    reg_refused(WRITE_REQUEST, ADDR_SHADOW + words - 1, 'h0123);
    words_expect(ADDR_SHADOW, zero_setting(1'b1), "SHADOW after refused writes");
    reg_write(ADDR_CONTROL, CANCEL_ENABLE | OVERRIDE);
    s = zero_setting(1'b1);
    for (int i = 0; i < words; i++) begin
      logic [15:0] value = 16'(next_data());
      if (i == 0) value = 16'h0800;
      if (i == 1) value = 16'hf7ff;
      if (i == 2) value = 16'h07ff;
      if (i == 3) value = 16'h0fff;
      reg_write(ADDR_SHADOW + i, value);
      s.word[i] = sext12(value[11:0]);
    end
    words_expect(ADDR_SHADOW, s, "SHADOW");
    words_expect(ADDR_ACTIVE, zero_setting(1'b1), "ACTIVE after shadow writes");

    // arming and disarming
    status_expect(0, "before ARM_SWAP");
    reg_write(ADDR_COMMAND, ARM_SWAP);
    status_expect(SWAP_ARMED, "after ARM_SWAP");
    reg_read(ADDR_COMMAND, data);
    if (data != 0) fail($sformatf("COMMAND reads %04h", data));
    reg_write(ADDR_SHADOW + 5, s.word[5] & 'hfff);
    status_expect(0, "after a shadow write");
    reg_write(ADDR_CONTROL, CANCEL_ENABLE);
    reg_write(ADDR_COMMAND, ARM_SWAP);
    status_expect(SWAP_ARMED, "after ARM_SWAP with OVERRIDE clear");
    reg_write(ADDR_CONTROL, CANCEL_ENABLE | OVERRIDE);
    status_expect(0, "after OVERRIDE was set");
    reg_expect(ADDR_SWAP_COUNT, 0, "SWAP_COUNT");

    // forwarded write not executed
    reg_write(ADDR_CONTROL, 0);
    ring_claim();
    f = flit_of(make_flit(WRITE_REQUEST, 1'b0, 1, ADDR_CONTROL, 3));
    ring_send_queue.push_back(f);
    ring_await(f, 10);
    if (f == null || f.data != make_flit(WRITE_REQUEST, 1'b0, 0, ADDR_CONTROL, 3))
      fail("write with hop 1 not forwarded with hop 0");
    ring_busy = 1'b0;
    ring_quiet(10);
    reg_expect(ADDR_CONTROL, 0, "CONTROL after a forwarded write");

    // forwarding of every kind and hop
    ring_claim();
    burst.delete();
    for (int i = 0; i < 64; i++) begin
      logic [31:0] value = next_data();
      int kind = i % 4;
      if (kind < 2 && value[28:27] == 0) value[28:27] = 2'(1 + i % 3);
      value[31:30] = 2'(kind);
      f = flit_of(value);
      burst.push_back(f);
      ring_send_queue.push_back(f);
    end
    foreach (burst[i]) begin
      Flit out;
      logic [31:0] expected = burst[i].data;
      ring_await(out, 10);
      if (expected[31]) expected[28:27] = expected[28:27] + 2'd1;
      else expected[28:27] = expected[28:27] - 2'd1;
      if (out == null) begin
        fail($sformatf("flit %s not forwarded", show_flit(burst[i].data)));
        break;
      end
      if (out.data != expected || out.ring_cycle != burst[i].ring_cycle + 1)
        fail($sformatf("flit %s of ring cycle %0d came out as %s in ring cycle %0d",
                       show_flit(burst[i].data), burst[i].ring_cycle, show_flit(out.data),
                       out.ring_cycle));
    end
    ring_busy = 1'b0;
    ring_quiet(10);

    // own response in the first free slot
    ring_claim();
    f = flit_of(make_flit(READ_REQUEST, 1'b0, 0, ADDR_ID, 0));
    ring_send_queue.push_back(f);
    burst.delete();
    for (int i = 0; i < 40; i++) begin
      Flit forward = flit_of(make_flit(READ_RESPONSE, 1'b0, i % 4, i, i));
      burst.push_back(forward);
      ring_send_queue.push_back(forward);
    end
    foreach (burst[i]) begin
      Flit out;
      ring_await(out, 10);
      if (out == null || out.ring_cycle != burst[i].ring_cycle + 1 ||
          out.data != make_flit(READ_RESPONSE, 1'b0, (i + 1) % 4, i, i)) begin
        fail($sformatf("forwarded flit %0d lost or moved while a response waited", i));
        break;
      end
    end
    ring_await(f, 20);
    if (f == null || f.data != make_flit(READ_RESPONSE, 1'b0, 0, ADDR_ID, 'hac00 + taps))
      fail("no ID response after the forwarded run");
    else if (f.ring_cycle != burst[burst.size() - 1].ring_cycle + 2)
      fail($sformatf("response in ring cycle %0d, the first free slot was %0d", f.ring_cycle,
                     burst[burst.size() - 1].ring_cycle + 2));
    ring_busy = 1'b0;
    ring_quiet(10);

    // second request refused in place
    reg_write(ADDR_CONTROL, OVERRIDE);
    reg_write(ADDR_CAPTURE_ROW, 'hfff);
    for (int k = 0; k < 2; k++) begin
      Flit first;
      Flit second;
      Flit out;
      logic [31:0] refusal;
      ring_claim();
      if (k == 0) begin
        first = flit_of(make_flit(READ_REQUEST, 1'b0, 0, ADDR_CAPTURE_DATA + 3, 0));
        second = flit_of(make_flit(READ_REQUEST, 1'b0, 0, ADDR_ID, 0));
      end else begin
        first = flit_of(make_flit(READ_REQUEST, 1'b0, 0, ADDR_SHADOW, 0));
        second = flit_of(make_flit(WRITE_REQUEST, 1'b0, 0, ADDR_CONTROL, 1));
      end
      refusal = make_flit(second.kind() + 2, 1'b1, 0, second.address(), 0);
      ring_send_queue.push_back(first);
      ring_send_queue.push_back(second);
      ring_await(out, 10);
      if (out == null || out.ring_cycle != second.ring_cycle + 1 ||
          out.data[31:16] != refusal[31:16] || (k == 1 && out.data != refusal))
        fail($sformatf("second request %s: got %s, expected %s in ring cycle %0d",
                       show_flit(second.data), out == null ? "nothing" : show_flit(out.data),
                       show_flit(refusal), second.ring_cycle + 1));
      ring_await(out, 100);
      if (out == null || out.data[31:27] != {2'(READ_RESPONSE), 3'b000} ||
          out.address() != first.address())
        fail($sformatf("first request %s: got %s", show_flit(first.data),
                       out == null ? "nothing" : show_flit(out.data)));
      else
        note($sformatf("read of %03h answered after %0d ring cycles", first.address(),
                       out.ring_cycle - first.ring_cycle));
      ring_busy = 1'b0;
      ring_quiet(10);
    end
    reg_expect(ADDR_CONTROL, OVERRIDE, "CONTROL after a refused second request");

    ring_on_clk();
  endtask

  // TEST MODE
  // With test_mode high the ring side runs on clk, so these flits are driven
  // and sampled on clk while ring_clk is stopped.
  task automatic clk_flit(input logic [31:0] request, input int limit, output logic [31:0] seen,
                          output int delay);
    delay = -1;
    seen = '0;
    @(negedge clk);
    ring_in_valid = 1'b1;
    ring_in_data = request;
    for (int i = 1; i <= limit; i++) begin
      @(negedge clk);
      ring_in_valid = 1'b0;
      ring_in_data = next_noise();
      if (ring_out_valid === 1'b1) begin
        seen = ring_out_data;
        delay = i;
        return;
      end
    end
  endtask

  task automatic clk_access(input logic [31:0] request, input logic [31:0] expected);
    logic [31:0] seen;
    int delay;
    clk_flit(request, 100, seen, delay);
    if (delay < 0 || seen != expected)
      fail($sformatf("test mode: request %s answered with %s, expected %s", show_flit(request),
                     delay < 0 ? "nothing" : show_flit(seen), show_flit(expected)));
    else
      note($sformatf("test mode: %s answered after %0d clk cycles", show_flit(request), delay));
    repeat (20) begin
      @(negedge clk);
      if (ring_out_valid !== 1'b0)
        fail($sformatf("test mode: ring_out_valid %b after the response", ring_out_valid));
    end
  endtask

  // The switch is made under ring reset with ring_clk held low, so that the
  // ring side's clock sees no glitch.
  task automatic test_mode_enter();
    ring_claim();
    ring_reset_fall();
    repeat (4) @(posedge ring_clk);
    ring_clock_stop = 1'b1;
    #(RING_PERIOD);
    ring_watch = 1'b0;
    @(negedge clk);
    test_mode = 1'b1;
    repeat (8) @(negedge clk);
    ring_rst_n = 1'b1;
    repeat (8) @(negedge clk);
  endtask

  task automatic test_mode_leave();
    @(negedge clk);
    ring_rst_n = 1'b0;
    ring_fall = ring_cycle;
    ring_ready = NEVER;
    repeat (8) @(negedge clk);
    test_mode = 1'b0;
    ring_clock_stop = 1'b0;
    ring_watch = 1'b1;
    repeat (8) @(posedge ring_clk);
    ring_reset_rise();
    repeat (16) @(posedge ring_clk);
    ring_busy = 1'b0;
  endtask

  task automatic ring_on_clk();
    logic [31:0] seen;
    int delay;

    test_mode_enter();

    // forwarding, a read, a write and its read-back
    clk_flit(make_flit(READ_RESPONSE, 1'b0, 1, ADDR_ID, 'h1234), 4, seen, delay);
    if (delay != 1 || seen != make_flit(READ_RESPONSE, 1'b0, 2, ADDR_ID, 'h1234))
      fail($sformatf("test mode: forwarded flit came out as %s after %0d clk cycles",
                     delay < 0 ? "nothing" : show_flit(seen), delay));
    clk_access(make_flit(READ_REQUEST, 1'b0, 0, ADDR_ID, 0),
               make_flit(READ_RESPONSE, 1'b0, 0, ADDR_ID, 'hac00 + taps));
    clk_access(make_flit(WRITE_REQUEST, 1'b0, 0, ADDR_CAPTURE_ROW, 'h2a5),
               make_flit(WRITE_RESPONSE, 1'b0, 0, ADDR_CAPTURE_ROW, 0));
    clk_access(make_flit(READ_REQUEST, 1'b0, 0, ADDR_CAPTURE_ROW, 0),
               make_flit(READ_RESPONSE, 1'b0, 0, ADDR_CAPTURE_ROW, 'h2a5));

    test_mode_leave();
    reg_expect(ADDR_CAPTURE_ROW, 'h2a5, "CAPTURE_ROW written in test mode");
    reg_expect(ADDR_ID, 'hac00 + taps, "ID after test mode");
    ring_quiet(10);
  endtask

  // ARMING, SWAPS AND A DROPPED UPDATE
  task automatic swap_now(Setting s, input int count);
    expect_change(s.copy(), 1'b1);
    settle_change();
    send_random(count, 1, 1'b1, 1'b0);
    wait_stream(20 * count + 100);
    if (change_vector == null || change_vector.index != 1) fail("no swap at the flagged vector");
  endtask

  task automatic test_meeting();
    Setting x;
    Setting y;
    Setting z;
    Setting p;
    realtime done_time;

    reset_all();
    read_taps();
    x = random_setting(600);
    y = random_setting(600);
    z = random_setting(600);
    p = random_setting(600);

    // flags without an arm
    reg_write(ADDR_CONTROL, CANCEL_ENABLE | OVERRIDE);
    current_setting = zero_setting(1'b1);
    write_shadow(x);
    send_random(16, 1, 1'b1, 1'b1);
    wait_stream(200);
    reg_expect(ADDR_SWAP_COUNT, 0, "SWAP_COUNT after unarmed flags");
    reg_write(ADDR_COMMAND, ARM_SWAP);
    status_expect(SWAP_ARMED, "after ARM_SWAP");
    swap_now(x, 16);
    reg_expect(ADDR_SWAP_COUNT, 1, "SWAP_COUNT");
    status_expect(0, "after the swap");
    words_expect(ADDR_ACTIVE, x, "ACTIVE");

    // flags during ring shadow writes
    write_shadow(y);
    reg_write(ADDR_COMMAND, ARM_SWAP);
    reg_write(ADDR_SHADOW, z.word[0] & 'hfff);
    feeder_frame = 1'b1;
    feeder_on = 1'b1;
    for (int i = 1; i < words; i++) reg_write(ADDR_SHADOW + i, z.word[i] & 'hfff);
    status_expect(0, "after shadow writes");
    feeder_stop();
    reg_expect(ADDR_SWAP_COUNT, 1, "SWAP_COUNT after flags during shadow writes");
    reg_write(ADDR_COMMAND, ARM_SWAP);
    swap_now(z, 16);
    reg_expect(ADDR_SWAP_COUNT, 2, "SWAP_COUNT");
    words_expect(ADDR_ACTIVE, z, "ACTIVE");

    // setting OVERRIDE disarms
    reg_write(ADDR_CONTROL, CANCEL_ENABLE);
    reg_write(ADDR_COMMAND, ARM_SWAP);
    reg_write(ADDR_CONTROL, CANCEL_ENABLE | OVERRIDE);
    status_expect(0, "after OVERRIDE was set");
    send_random(16, 1, 1'b1, 1'b1);
    wait_stream(200);
    reg_expect(ADDR_SWAP_COUNT, 2, "SWAP_COUNT after OVERRIDE disarmed");

    // shadow writes without OVERRIDE
    reg_write(ADDR_CONTROL, CANCEL_ENABLE);
    reg_refused(WRITE_REQUEST, ADDR_SHADOW + 3, (z.word[3] + 1) & 'hfff);
    reg_expect(ADDR_SHADOW + 3, z.word[3], "SHADOW[3] after a refused write");

    // update dropped under OVERRIDE
    reg_write(ADDR_CONTROL, CANCEL_ENABLE | OVERRIDE);
    write_shadow(p);
    reg_write(ADDR_COMMAND, ARM_SWAP);
    status_expect(SWAP_ARMED, "armed before the update");
    start_update_and_wait_busy();
    send_random(CAPTURE_ROWS + 8, 1, 1'b0, 1'b0);
    while (send_queue.size() > CAPTURE_ROWS / 2) @(posedge ring_clk);
    reg_refused(WRITE_REQUEST, ADDR_COMMAND, START_UPDATE);
    reg_refused(READ_REQUEST, ADDR_CAPTURE_DATA + 1, 0);
    reg_refused(WRITE_REQUEST, ADDR_COMMAND, START_UPDATE | ARM_SWAP);
    poll_until_idle(200000.0, done_time);
    wait_stream(200);
    status_expect(DROPPED | SWAP_ARMED, "after an update under OVERRIDE");
    words_expect(ADDR_SHADOW, p, "SHADOW after a dropped update");
    words_expect(ADDR_ACTIVE, z, "ACTIVE after a dropped update");
    begin
      int cycles;
      reg_read(ADDR_UPDATE_CYCLES, cycles);
      if (cycles == 0) fail("UPDATE_CYCLES is 0 after a dropped update");
    end
    swap_now(p, 16);
    reg_expect(ADDR_SWAP_COUNT, 3, "SWAP_COUNT");
    words_expect(ADDR_ACTIVE, p, "ACTIVE");

    // flags cleared by the next start
    start_update_and_wait_busy();
    ring_quiet(20);
  endtask

  // REQUESTS DURING A LOAD
  // A first pass finds the end of the load from the swap that follows it when
  // every vector is flagged. Later passes repeat the stimulus exactly and aim
  // a request at the load, using the delay of a CONTROL write measured first.
  int aim_latency = 0;

  task automatic measure_request_latency();
    Setting x;
    int samples[$];
    Flit request;
    Flit response;
    reset_all();
    read_taps();
    x = random_setting(600);
    reg_write(ADDR_CONTROL, CANCEL_ENABLE | OVERRIDE);
    current_setting = zero_setting(1'b1);
    write_shadow(x);
    reg_write(ADDR_COMMAND, ARM_SWAP);
    swap_now(x, 8);
    feeder_frame = 1'b0;
    feeder_on = 1'b1;
    for (int i = 0; i < 6; i++) begin
      Setting next = current_setting.copy();
      next.cancel = !next.cancel;
      repeat (10 + i) @(posedge ring_clk);
      expect_change(next, 1'b0);
      ring_claim();
      request = flit_of(make_flit(WRITE_REQUEST, 1'b0, 0, ADDR_CONTROL,
                                  next.cancel ? CANCEL_ENABLE | OVERRIDE : OVERRIDE));
      ring_send_queue.push_back(request);
      ring_await(response, 200);
      ring_busy = 1'b0;
      if (response == null || response.data[29]) fail("CONTROL write failed");
      settle_change();
      repeat (20) @(posedge clk);
      if (change_vector == null) begin
        fail("CANCEL_ENABLE change not seen");
        break;
      end
      samples.push_back(int'(change_vector.sent - request.core_cycle));
    end
    feeder_stop();
    samples.sort();
    aim_latency = samples[samples.size() / 2];
    note($sformatf("CONTROL write to first changed vector: %0d to %0d cycles, aiming with %0d",
                   samples[0], samples[samples.size() - 1], aim_latency));
  endtask

  longint load_reference;

  // One update of update_coupled with a flag on every vector after the
  // capture. Pass 0 records where the swap happens, and later passes aim a
  // request at the load just before it.
  task automatic load_pass(input int pass, input Setting expected, ref Vector list[$],
                           input int aim_offset, input bit aim_override);
    realtime done_time;
    longint first_cycle;
    Flit request;
    Flit response;
    int swap_index;

    reset_all();
    read_taps();
    data_state = 64'h2545_f491_4f6c_dd1d;
    reg_write(ADDR_CONTROL, CANCEL_ENABLE);
    current_setting = zero_setting(1'b1);
    start_update_and_wait_busy();
    foreach (list[i]) begin
      Vector v = new;
      v.data = list[i].data;
      v.frame = 1'b0;
      v.gap = list[i].gap;
      v.index = i;
      v.reference = 1'b1;
      v.reference_decision = list[i].reference_decision;
      v.reference_error = list[i].reference_error;
      v.reference_soft = list[i].reference_soft;
      send_queue.push_back(v);
    end
    for (int i = 0; i < 20000; i++) begin
      Vector v = random_vector(1'b1, 1);
      v.index = list.size() + i;
      send_queue.push_back(v);
    end
    while (accepted_log.size() == 0) @(posedge clk);
    first_cycle = accepted_log[0].sent;
    if (!aim_override) expect_change(expected.copy(), 1'b1);

    if (pass > 0) begin
      longint target = first_cycle + load_reference + aim_offset;
      Flit second;
      logic [31:0] aimed;
      if (aim_override) aimed = make_flit(WRITE_REQUEST, 1'b0, 0, ADDR_CONTROL, CANCEL_ENABLE | OVERRIDE);
      else aimed = make_flit(WRITE_REQUEST, 1'b0, 0, ADDR_COMMAND, ARM_SWAP);

      // A flit queued now is driven about two cycles later.
      while (cycle + 2 < target - aim_latency) @(posedge ring_clk);
      ring_claim();
      request = flit_of(aimed);
      ring_send_queue.push_back(request);
      ring_await(response, 200);
      if (response == null || response.data[29] || response.address() != request.address())
        fail($sformatf("aimed request %s answered with %s", show_flit(request.data),
                       response == null ? "nothing" : show_flit(response.data)));
      note($sformatf("pass %0d: %s reached the core near cycle %0d of the stream, the swap of the first pass followed cycle %0d",
                     pass, show_flit(request.data), request.core_cycle + aim_latency - first_cycle,
                     load_reference));
      if (aim_override) begin
        second = flit_of(make_flit(WRITE_REQUEST, 1'b0, 0, ADDR_SHADOW + words - 1,
                                   (expected.word[words - 1] ^ 'h5a5) & 'hfff));
        ring_send_queue.push_back(second);
        ring_await(response, 200);
        if (response == null || response.data[29] || response.address() != second.address())
          fail($sformatf("shadow write %s answered with %s", show_flit(second.data),
                         response == null ? "nothing" : show_flit(response.data)));
        note($sformatf("pass %0d: the shadow write reached the core near cycle %0d of the stream",
                       pass, second.core_cycle + aim_latency - first_cycle));
      end
      ring_busy = 1'b0;
    end

    poll_until_idle(200000.0, done_time);
    if (done_time < 0.0) end_run();
    if (!aim_override) begin
      if (last_status != (DONE | SWAP_ARMED) && last_status != DONE)
        fail($sformatf("STATUS %02h after the update", last_status));
      settle_change();
    end else if (last_status != DONE) begin
      fail($sformatf("STATUS %02h after an update with OVERRIDE set during its load, expected DONE only (DROPPED means OVERRIDE came before the load)",
                     last_status));
    end
    repeat (400) @(posedge clk);
    send_queue.delete();
    wait_stream(200);

    swap_index = -1;
    if (change_vector != null) begin
      swap_index = change_vector.index - 1;
      if (pass == 0) load_reference = accepted_log[swap_index].sent - first_cycle;
      note($sformatf("pass %0d: swap at vector %0d, %0d cycles after the first row", pass,
                     swap_index, accepted_log[swap_index].sent - first_cycle));
    end
    if (!aim_override) begin
      if (swap_index < 0) fail("no swap after the load");
      else if (pass > 0 && accepted_log[swap_index].sent - first_cycle != load_reference)
        fail($sformatf("pass %0d swapped %0d cycles after the first row, the first pass %0d", pass,
                       accepted_log[swap_index].sent - first_cycle, load_reference));
      reg_expect(ADDR_SWAP_COUNT, 1, "SWAP_COUNT");
      words_expect(ADDR_SHADOW, expected, "SHADOW");
      words_expect(ADDR_ACTIVE, expected, "ACTIVE");
    end else begin
      Setting loaded = expected.copy();
      reg_expect(ADDR_SWAP_COUNT, 0, "SWAP_COUNT after a load under OVERRIDE");
      status_expect(DONE, "after the load under OVERRIDE");
      loaded.word[words - 1] = sext12(12'((expected.word[words - 1] ^ 'h5a5) & 'hfff));
      words_expect(ADDR_SHADOW, loaded, "SHADOW");
      words_expect(ADDR_ACTIVE, zero_setting(1'b1), "ACTIVE");
      reg_write(ADDR_COMMAND, ARM_SWAP);
      swap_now(loaded, 16);
      words_expect(ADDR_ACTIVE, loaded, "ACTIVE");
    end
    ring_quiet(20);
  endtask

  // On ring_clk two requests reach the core about 31 cycles apart, more than a
  // load lasts, so a shadow write after a CONTROL write that sets OVERRIDE
  // inside the load always comes too late. With the ring side on clk (test
  // mode, scan_en low) they are about 12 cycles apart, and the shadow write
  // lands in the load. It must be held until the load ends, answered after
  // that, and then written.
  task automatic load_pass_on_clk(input Setting expected, ref Vector list[$]);
    logic [31:0] seen;
    logic [31:0] shadow_request;
    int normal_delay;
    int control_delay;
    int shadow_delay;
    int shadow_value;
    longint first_cycle;
    longint load_start;
    longint control_sent;
    longint shadow_sent;
    Setting loaded;

    reset_all();
    read_taps();
    data_state = 64'h2545_f491_4f6c_dd1d;
    reg_write(ADDR_CONTROL, CANCEL_ENABLE);
    current_setting = zero_setting(1'b1);
    test_mode_enter();

    // The second of two requests sent back to back waits for the handshake of
    // the first to return, so the time of a shadow write outside a load is
    // measured the same way.
    clk_flit(make_flit(WRITE_REQUEST, 1'b0, 0, ADDR_CONTROL, CANCEL_ENABLE | OVERRIDE), 100, seen,
             control_delay);
    if (control_delay < 0 || seen != make_flit(WRITE_RESPONSE, 1'b0, 0, ADDR_CONTROL, 0))
      fail($sformatf("test mode: CONTROL write answered with %s",
                     control_delay < 0 ? "nothing" : show_flit(seen)));
    clk_flit(make_flit(WRITE_REQUEST, 1'b0, 0, ADDR_SHADOW + words - 1, 0), 100, seen, normal_delay);
    if (normal_delay < 0 || seen != make_flit(WRITE_RESPONSE, 1'b0, 0, ADDR_SHADOW + words - 1, 0))
      fail($sformatf("test mode: shadow write outside a load answered with %s",
                     normal_delay < 0 ? "nothing" : show_flit(seen)));
    repeat (20) @(negedge clk);
    clk_access(make_flit(WRITE_REQUEST, 1'b0, 0, ADDR_CONTROL, CANCEL_ENABLE),
               make_flit(WRITE_RESPONSE, 1'b0, 0, ADDR_CONTROL, 0));

    // the update
    clk_access(make_flit(WRITE_REQUEST, 1'b0, 0, ADDR_COMMAND, START_UPDATE),
               make_flit(WRITE_RESPONSE, 1'b0, 0, ADDR_COMMAND, 0));
    clk_access(make_flit(READ_REQUEST, 1'b0, 0, ADDR_STATUS, 0),
               make_flit(READ_RESPONSE, 1'b0, 0, ADDR_STATUS, BUSY | 2));
    foreach (list[i]) begin
      Vector v = new;
      v.data = list[i].data;
      v.gap = list[i].gap;
      v.index = i;
      v.reference = 1'b1;
      v.reference_decision = list[i].reference_decision;
      v.reference_error = list[i].reference_error;
      v.reference_soft = list[i].reference_soft;
      send_queue.push_back(v);
    end
    for (int i = 0; i < 20000; i++) begin
      Vector v = random_vector(1'b1, 1);
      v.index = list.size() + i;
      send_queue.push_back(v);
    end
    while (accepted_log.size() == 0) @(posedge clk);
    first_cycle = accepted_log[0].sent;

    // OVERRIDE sent as the load starts, the shadow write right after its
    // response. The swap of the first pass follows the last word by about 3
    // cycles.
    load_start = first_cycle + load_reference - 3 - words;
    while (cycle < load_start) @(negedge clk);
    control_sent = cycle + 1;
    clk_flit(make_flit(WRITE_REQUEST, 1'b0, 0, ADDR_CONTROL, CANCEL_ENABLE | OVERRIDE), 100, seen,
             control_delay);
    if (control_delay < 0 || seen != make_flit(WRITE_RESPONSE, 1'b0, 0, ADDR_CONTROL, 0))
      fail($sformatf("test mode: CONTROL write during the load answered with %s",
                     control_delay < 0 ? "nothing" : show_flit(seen)));
    shadow_value = (expected.word[words - 1] ^ 'h3c3) & 'hfff;
    shadow_request = make_flit(WRITE_REQUEST, 1'b0, 0, ADDR_SHADOW + words - 1, shadow_value);
    shadow_sent = cycle + 1;
    clk_flit(shadow_request, 200, seen, shadow_delay);
    note($sformatf("test mode: CONTROL sent %0d cycles after the estimated load start and answered after %0d cycles, SHADOW[%0d] sent %0d cycles after that start and answered after %0d cycles (%0d outside a load)",
                   control_sent - load_start, control_delay, words - 1, shadow_sent - load_start,
                   shadow_delay, normal_delay));
    if (shadow_delay < 0 || seen != make_flit(WRITE_RESPONSE, 1'b0, 0, ADDR_SHADOW + words - 1, 0))
      fail($sformatf("test mode: shadow write during the load answered with %s",
                     shadow_delay < 0 ? "nothing" : show_flit(seen)));
    else if (shadow_delay <= normal_delay)
      fail($sformatf("test mode: shadow write sent %0d cycles into the load answered after %0d cycles, not held (%0d outside a load)",
                     shadow_sent - load_start, shadow_delay, normal_delay));

    // back on ring_clk: loaded, not armed, the ring's word on top
    repeat (400) @(posedge clk);
    send_queue.delete();
    wait_stream(200);
    test_mode_leave();
    status_expect(DONE, "after the load with a shadow write held");
    reg_expect(ADDR_SWAP_COUNT, 0, "SWAP_COUNT after a load under OVERRIDE");
    loaded = expected.copy();
    loaded.word[words - 1] = sext12(12'(shadow_value));
    words_expect(ADDR_SHADOW, loaded, "SHADOW after a held write");
    words_expect(ADDR_ACTIVE, zero_setting(1'b1), "ACTIVE");
    reg_write(ADDR_COMMAND, ARM_SWAP);
    swap_now(loaded, 16);
    words_expect(ADDR_ACTIVE, loaded, "ACTIVE");
    ring_quiet(20);
  endtask

  task automatic test_load();
    Setting expected;
    Vector list[$];
    bit abort;
    bit usable;
    measure_request_latency();
    usable = read_words("update_coupled", ".words", expected, abort);
    read_vectors("update_coupled", list);
    if (!usable || list.size() < CAPTURE_ROWS) begin
      fail("update_coupled cannot run");
      end_run();
    end
    load_pass(0, expected, list, 0, 1'b0);
    load_pass(1, expected, list, -words / 2 - 2, 1'b0);
    load_pass(2, expected, list, -words + 6, 1'b1);
    load_pass_on_clk(expected, list);
  endtask

  // RESETS IN TRAFFIC
  task automatic test_core_reset();
    Setting coefficients;
    Setting x;
    Vector list[$];
    Flit request;
    Flit out;
    Flit forward[$];
    Vector first;
    int status;

    reset_all();
    read_taps();
    stream_case("stream_gaps", coefficients, list);
    stream_setup(coefficients);
    reg_write(ADDR_COMMAND, START_UPDATE);
    reg_read(ADDR_STATUS, status);
    if (!(status & BUSY)) fail($sformatf("STATUS %02h after START_UPDATE", status));
    for (int i = 0; i < 400; i++) send_queue.push_back(list[i]);
    while (send_queue.size() > 150) @(posedge clk);

    // reset cuts a CONTROL write
    ring_claim();
    @(posedge ring_clk);
    request = flit_of(make_flit(WRITE_REQUEST, 1'b0, 0, ADDR_CONTROL, CANCEL_ENABLE));
    ring_send_queue.push_back(request);
    @(negedge ring_clk);
    core_fall_request = 1'b1;
    ring_await(out, 100);
    if (out == null || out.data != make_flit(WRITE_RESPONSE, 1'b1, 0, ADDR_CONTROL, 0))
      fail($sformatf("write cut by the core reset answered with %s, expected %s",
                     out == null ? "nothing" : show_flit(out.data),
                     show_flit(make_flit(WRITE_RESPONSE, 1'b1, 0, ADDR_CONTROL, 0))));
    else
      note($sformatf("CONTROL write of ring cycle %0d refused in ring cycle %0d", request.ring_cycle,
                     out.ring_cycle));

    // forwarding during the reset
    repeat (3) @(posedge ring_clk);
    forward.delete();
    out = flit_of(make_flit(WRITE_REQUEST, 1'b0, 2, ADDR_CONTROL, 3));
    forward.push_back(out);
    out = flit_of(make_flit(READ_RESPONSE, 1'b0, 1, ADDR_ID, 'h1234));
    forward.push_back(out);
    out = flit_of(make_flit(READ_REQUEST, 1'b0, 0, ADDR_ID, 0));
    forward.push_back(out);
    foreach (forward[i]) ring_send_queue.push_back(forward[i]);
    foreach (forward[i]) begin
      logic [31:0] expected;
      expected = i == 0 ? make_flit(WRITE_REQUEST, 1'b0, 1, ADDR_CONTROL, 3)
               : i == 1 ? make_flit(READ_RESPONSE, 1'b0, 2, ADDR_ID, 'h1234)
                        : make_flit(READ_RESPONSE, 1'b1, 0, ADDR_ID, 0);
      ring_await(out, 10);
      if (out == null || out.ring_cycle != forward[i].ring_cycle + 1 ||
          out.data[31:16] != expected[31:16] || (i < 2 && out.data != expected))
        fail($sformatf("flit %s during the core reset: got %s in ring cycle %0d, expected %s in %0d",
                       show_flit(forward[i].data), out == null ? "nothing" : show_flit(out.data),
                       out == null ? 0 : out.ring_cycle, show_flit(expected), forward[i].ring_cycle + 1));
    end
    ring_busy = 1'b0;
    repeat (10) @(posedge ring_clk);
    send_queue.delete();

    // vector in the first cycle out of reset
    @(posedge clk);
    core_rise_request = 1'b1;
    @(posedge clk);
    first = random_vector(1'b0, 1);
    first.earliest = core_ready;
    first.index = 0;
    send_queue.push_back(first);
    send_random(20, 1, 1'b0, 1'b0);
    wait_stream(200);
    if (!first.accepted || first.sent != core_ready || !first.checked)
      fail($sformatf("vector offered in cycle %0d, the first out of reset (%0d), not accepted",
                     first.sent, core_ready));
    note($sformatf("first vector after the core reset sent in cycle %0d, core left reset in cycle %0d",
                   first.sent, core_ready));

    // registers cleared, nothing replayed
    repeat (16) @(posedge ring_clk);
    reg_expect(ADDR_CONTROL, 0, "CONTROL after the core reset");
    reg_expect(ADDR_STATUS, 0, "STATUS after the core reset");
    reg_expect(ADDR_UPDATE_CYCLES, 0, "UPDATE_CYCLES after the core reset");
    reg_expect(ADDR_SWAP_COUNT, 0, "SWAP_COUNT after the core reset");
    reg_expect(ADDR_CAPTURE_ROW, 0, "CAPTURE_ROW after the core reset");
    words_expect(ADDR_SHADOW, zero_setting(1'b1), "SHADOW after the core reset");
    words_expect(ADDR_ACTIVE, zero_setting(1'b1), "ACTIVE after the core reset");
    ring_quiet(10);

    // reset cuts a capture read
    x = random_setting(600);
    stream_setup(x);
    send_random(300, 2, 1'b1, 1'b0);
    reg_write(ADDR_CAPTURE_ROW, 'hfff);
    while (send_queue.size() > 100) @(posedge clk);
    ring_claim();
    @(posedge ring_clk);
    request = flit_of(make_flit(READ_REQUEST, 1'b0, 0, ADDR_CAPTURE_DATA + 3, 0));
    ring_send_queue.push_back(request);
    @(posedge ring_clk);
    @(posedge ring_clk);
    @(negedge ring_clk);
    core_fall_request = 1'b1;
    ring_await(out, 100);
    if (out == null || out.data[31:16] != make_flit(READ_RESPONSE, 1'b1, 0, ADDR_CAPTURE_DATA + 3, 0) >> 16)
      fail($sformatf("capture read cut by the core reset answered with %s",
                     out == null ? "nothing" : show_flit(out.data)));
    else
      note($sformatf("capture read of ring cycle %0d refused in ring cycle %0d", request.ring_cycle,
                     out.ring_cycle));
    ring_busy = 1'b0;
    repeat (8) @(posedge ring_clk);
    send_queue.delete();
    core_reset_rise();
    repeat (16) @(posedge ring_clk);
    ring_quiet(10);
    reg_expect(ADDR_CAPTURE_ROW, 0, "CAPTURE_ROW after the second core reset");
    reg_expect(ADDR_SWAP_COUNT, 0, "SWAP_COUNT after the second core reset");

    // stream case from a clean history
    stream_setup(coefficients);
    foreach (list[i]) send_queue.push_back(list[i]);
    wait_stream(20 * list.size() + 100);
    stream_swap_expect();
    reg_expect(ADDR_SWAP_COUNT, 1, "SWAP_COUNT");
    ring_quiet(20);

    // release of the core reset as the ring side sees it
    core_release_probe(3, 1'b1);
    core_release_probe(4, 1'b0);
  endtask

  // The core's reset reaches the ring side through a synchronizer and two
  // registers, as the ring reset does. rst_n rises early in ring cycle 0, so
  // a request offered in ring cycle 3 is refused in place and one offered in
  // ring cycle 4 is served.
  task automatic core_release_probe(input int offset, input bit refused);
    Flit request;
    Flit out;
    longint rise_cycle;
    realtime ring_edge_time;

    ring_claim();
    core_reset_fall();
    repeat (6) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_edge_time = $realtime;
    core_rise_request = 1'b1;
    wait (rst_n === 1'b1);
    rise_cycle = ring_cycle;
    if ($realtime - ring_edge_time > RING_PERIOD / 4.0)
      fail($sformatf("rst_n rose %0.3f ns into its ring cycle, too late to count from it",
                     $realtime - ring_edge_time));
    request = flit_of(make_flit(READ_REQUEST, 1'b0, 0, ADDR_ID, 0), rise_cycle + offset);
    ring_send_queue.push_back(request);
    ring_await(out, 100);
    if (out == null) begin
      fail($sformatf("no response to the ID read of ring cycle %0d after rst_n rose", offset));
    end else if (refused) begin
      if (out.data[31:16] != make_flit(READ_RESPONSE, 1'b1, 0, ADDR_ID, 0) >> 16 ||
          out.ring_cycle != request.ring_cycle + 1)
        fail($sformatf("ID read of ring cycle %0d after rst_n rose: got %s in ring cycle %0d, expected an error response in %0d",
                       request.ring_cycle - rise_cycle, show_flit(out.data),
                       out.ring_cycle - rise_cycle, request.ring_cycle + 1 - rise_cycle));
    end else if (out.data != make_flit(READ_RESPONSE, 1'b0, 0, ADDR_ID, 'hac00 + taps)) begin
      fail($sformatf("ID read of ring cycle %0d after rst_n rose: got %s",
                     request.ring_cycle - rise_cycle, show_flit(out.data)));
    end
    if (out != null)
      note($sformatf("ID read of ring cycle %0d after rst_n rose answered in ring cycle %0d: %s",
                     request.ring_cycle - rise_cycle, out.ring_cycle - rise_cycle, show_flit(out.data)));
    ring_busy = 1'b0;
    ring_quiet(20);
  endtask

  task automatic test_ring_reset();
    Setting coefficients;
    Vector list[$];
    Flit request;
    Flit out;
    Flit dropped[$];
    Flit forward;
    int status;
    int row;

    reset_all();
    read_taps();
    stream_case("stream_workload", coefficients, list);
    stream_setup(coefficients);
    reg_write(ADDR_COMMAND, START_UPDATE);
    foreach (list[i]) send_queue.push_back(list[i]);
    while (send_queue.size() > list.size() * 3 / 4) @(posedge clk);

    // ring reset loses a CAPTURE_ROW write
    ring_claim();
    @(posedge ring_clk);
    request = flit_of(make_flit(WRITE_REQUEST, 1'b0, 0, ADDR_CAPTURE_ROW, 'h5a5));
    ring_send_queue.push_back(request);
    @(posedge ring_clk);
    ring_fall_request = 1'b1;
    @(posedge ring_clk);
    repeat (3) @(posedge ring_clk);
    out = flit_of(make_flit(READ_REQUEST, 1'b0, 0, ADDR_ID, 0));
    dropped.push_back(out);
    out = flit_of(make_flit(WRITE_REQUEST, 1'b0, 1, ADDR_CONTROL, 0));
    dropped.push_back(out);
    out = flit_of(make_flit(READ_RESPONSE, 1'b0, 2, ADDR_ID, 'h4321));
    dropped.push_back(out);
    foreach (dropped[i]) ring_send_queue.push_back(dropped[i]);
    repeat (6) @(posedge ring_clk);

    // flits in the first ring cycles out of reset
    ring_rise_request = 1'b1;
    @(posedge ring_clk);
    request = flit_of(make_flit(READ_REQUEST, 1'b0, 0, ADDR_ID, 0), ring_ready);
    forward = flit_of(make_flit(WRITE_REQUEST, 1'b0, 3, ADDR_CONTROL, 7), ring_ready + 1);
    ring_send_queue.push_back(request);
    ring_send_queue.push_back(forward);
    ring_await(out, 20);
    if (out == null || out.data != make_flit(WRITE_REQUEST, 1'b0, 2, ADDR_CONTROL, 7) ||
        out.ring_cycle != forward.ring_cycle + 1)
      fail($sformatf("flit %s after the ring reset: got %s", show_flit(forward.data),
                     out == null ? "nothing" : show_flit(out.data)));
    ring_await(out, 100);
    if (out == null || out.data != make_flit(READ_RESPONSE, 1'b0, 0, ADDR_ID, 'hac00 + taps))
      fail($sformatf("ID read in ring cycle %0d, the first out of reset (%0d): got %s",
                     request.ring_cycle, ring_ready, out == null ? "nothing" : show_flit(out.data)));
    if (request.ring_cycle != ring_ready)
      fail($sformatf("the first flit left in ring cycle %0d, not %0d", request.ring_cycle, ring_ready));
    ring_busy = 1'b0;
    ring_quiet(40);

    // core state after the ring reset
    reg_read(ADDR_CAPTURE_ROW, row);
    if (row != 0 && row != 'h5a5) fail($sformatf("CAPTURE_ROW reads %03h after the ring reset", row));
    note($sformatf("CAPTURE_ROW after the lost write: %03h", row));
    reg_read(ADDR_STATUS, status);
    if (!(status & BUSY)) fail($sformatf("STATUS %02h: the update stopped at the ring reset", status));
    reg_expect(ADDR_CONTROL, CANCEL_ENABLE | OVERRIDE, "CONTROL after the ring reset");

    wait_stream(20 * list.size() + 100);
    stream_swap_expect();
    if (checked_count != list.size())
      fail($sformatf("%0d of %0d vectors checked", checked_count, list.size()));
    reg_expect(ADDR_SWAP_COUNT, 1, "SWAP_COUNT");
    words_expect(ADDR_ACTIVE, coefficients, "ACTIVE");
    ring_quiet(20);
  endtask

  // SWAP HOLD
  // A write that changes SWAP_HOLD may or may not hold a flagged vector
  // accepted before its response, so the tests send none while it is in flight.
  task automatic control_write(input int value);
    int hold = (value & SWAP_HOLD) != 0 ? HOLD_SET : HOLD_CLEAR;
    if (hold != swap_hold) swap_hold = HOLD_EITHER;
    reg_write(ADDR_CONTROL, value);
    swap_hold = hold;
  endtask

  // Every vector flagged while the swap waits behind the hold, or while
  // nothing is armed (waiting null): no flag may swap.
  task automatic hold_flags(Setting waiting, input int count, input int status, input int swaps,
                            input string when);
    if (waiting != null) begin
      expect_change(waiting.copy(), 1'b1);
      settle_change();
    end else begin
      next_setting = null;
    end
    send_random(count, 1, 1'b1, 1'b1);
    wait_stream(20 * count + 100);
    if (waiting != null && next_setting == null) fail({"swap taken ", when});
    status_expect(status, when);
    reg_expect(ADDR_SWAP_COUNT, swaps, {"SWAP_COUNT ", when});
  endtask

  // The hold clears with no vector in flight. Four unflagged vectors follow,
  // then a flagged one, and the waiting set must serve from the vector after it.
  task automatic release_hold(Setting waiting, input int control);
    Vector v;
    control_write(control);
    expect_change(waiting.copy(), 1'b1);
    settle_change();
    for (int i = 0; i < 12; i++) begin
      v = random_vector(i == 4, 1);
      v.index = i;
      send_queue.push_back(v);
    end
    wait_stream(400);
    if (change_vector == null || change_vector.index != 5)
      fail("the held swap did not follow the first flag after SWAP_HOLD cleared");
  endtask

  // An update of update_coupled whose load arms a swap with SWAP_HOLD set,
  // either from before the update or by a CONTROL write aimed into the load.
  // The rows are sent in the cycles of the first pass of the load run, so its
  // swap (load_reference) marks the end of this load too. After the capture,
  // vectors are flagged only once the hold is known to be set.
  int hold_update_cycles = -1;

  task automatic hold_update(input bit aimed, input Setting expected, ref Vector list[$]);
    Setting old;
    Setting enabled;
    Vector v;
    Flit request;
    Flit response;
    realtime done_time;
    longint first_cycle;
    longint landed;
    int held;
    int cycles;
    string what;

    what = aimed ? "hold set in the load" : "hold set before the update";
    reset_all();
    read_taps();
    old = zero_setting(1'b1);
    if (aimed) begin
      // A nonzero active set with CANCEL_ENABLE clear during the capture: the
      // aimed write also sets CANCEL_ENABLE, which shows where it landed.
      old = random_setting(600);
      control_write(CANCEL_ENABLE | OVERRIDE);
      current_setting = zero_setting(1'b1);
      write_shadow(old);
      reg_write(ADDR_COMMAND, ARM_SWAP);
      swap_now(old, 8);
      control_write(0);
      current_setting = old.copy();
      current_setting.cancel = 1'b0;
    end else begin
      control_write(CANCEL_ENABLE | SWAP_HOLD);
      current_setting = zero_setting(1'b1);
    end

    start_update_and_wait_busy();
    if (!aimed) begin
      expect_change(expected.copy(), 1'b1);
      settle_change();
    end
    accepted_log.delete();
    foreach (list[i]) begin
      v = new;
      v.data = list[i].data;
      v.frame = list[i].frame;
      v.gap = list[i].gap;
      v.index = i;
      v.reference = 1'b1;
      v.reference_decision = list[i].reference_decision;
      v.reference_error = list[i].reference_error;
      v.reference_soft = list[i].reference_soft;
      send_queue.push_back(v);
    end
    for (int i = 0; i < 20000; i++) begin
      v = random_vector(!aimed, 1);
      v.index = list.size() + i;
      send_queue.push_back(v);
    end
    while (accepted_log.size() == 0) @(posedge clk);
    first_cycle = accepted_log[0].sent;

    if (aimed) begin
      longint target = first_cycle + load_reference - words / 2 - 2;
      enabled = old.copy();
      enabled.cancel = 1'b1;
      while (cycle + 2 < target - aim_latency) @(posedge ring_clk);
      expect_change(enabled, 1'b0);
      swap_hold = HOLD_EITHER;
      ring_claim();
      request = flit_of(make_flit(WRITE_REQUEST, 1'b0, 0, ADDR_CONTROL, CANCEL_ENABLE | SWAP_HOLD));
      ring_send_queue.push_back(request);
      ring_await(response, 200);
      ring_busy = 1'b0;
      if (response == null || response.data != make_flit(WRITE_RESPONSE, 1'b0, 0, ADDR_CONTROL, 0))
        fail($sformatf("CONTROL write aimed at the load answered with %s",
                       response == null ? "nothing" : show_flit(response.data)));
      swap_hold = HOLD_SET;
      settle_change();
      foreach (send_queue[i]) send_queue[i].frame = 1'b1;
      repeat (20) @(posedge clk);

      // The arm is first seen at load_reference, and the load writes its words
      // in the cycles before it.
      if (change_vector == null) begin
        fail("CANCEL_ENABLE set by the write aimed at the load not seen");
      end else begin
        landed = change_vector.sent - first_cycle;
        note($sformatf("%s: CONTROL write seen from the vector of cycle %0d of the stream, the load ends before cycle %0d and takes %0d cycles",
                       what, landed, load_reference, words));
        if (landed < load_reference - words + 2 || landed > load_reference - 2)
          fail($sformatf("the CONTROL write aimed at the load landed at cycle %0d, outside the load (%0d to %0d)",
                         landed, load_reference - words + 2, load_reference - 2));
      end
      expect_change(expected.copy(), 1'b1);
      settle_change();
    end

    poll_until_idle(200000.0, done_time);
    if (done_time < 0.0) end_run();
    if (last_status != (DONE | SWAP_ARMED))
      fail($sformatf("STATUS %02h after the update, %s, expected %02h", last_status, what,
                     DONE | SWAP_ARMED));
    repeat (400) @(posedge clk);
    send_queue.delete();
    wait_stream(200);
    held = 0;
    foreach (accepted_log[i])
      if (accepted_log[i].frame && accepted_log[i].hold == HOLD_SET &&
          accepted_log[i].sent - first_cycle >= load_reference) held++;
    note($sformatf("%s: %0d flagged vectors held after the load", what, held));
    if (held < 2) fail($sformatf("%s: only %0d flagged vectors after the load", what, held));
    if (next_setting == null) fail({"swap taken after the load, ", what});

    status_expect(DONE | SWAP_ARMED, {"with the swap held, ", what});
    reg_expect(ADDR_SWAP_COUNT, aimed ? 1 : 0, {"SWAP_COUNT with the swap held, ", what});
    reg_read(ADDR_UPDATE_CYCLES, cycles);
    if (hold_update_cycles < 0) hold_update_cycles = cycles;
    else if (cycles != hold_update_cycles)
      fail($sformatf("%s: UPDATE_CYCLES %0d, %0d in the pass before with its rows in the same cycles",
                     what, cycles, hold_update_cycles));
    words_expect(ADDR_SHADOW, expected, "SHADOW with the swap held");
    words_expect(ADDR_ACTIVE, old, "ACTIVE with the swap held");

    release_hold(expected, CANCEL_ENABLE);
    reg_expect(ADDR_SWAP_COUNT, aimed ? 2 : 1, {"SWAP_COUNT after the held swap, ", what});
    status_expect(DONE, {"after the held swap, ", what});
    words_expect(ADDR_ACTIVE, expected, "ACTIVE after the held swap");
    ring_quiet(20);
  endtask

  task automatic test_swap_hold();
    Setting expected;
    Setting armed;
    Setting overridden;
    Setting kept;
    Vector list[$];
    bit abort;
    bit usable;

    measure_request_latency();
    usable = read_words("update_coupled", ".words", expected, abort);
    read_vectors("update_coupled", list);
    if (!usable || list.size() < CAPTURE_ROWS) begin
      fail("update_coupled cannot run");
      end_run();
    end
    load_pass(0, expected, list, 0, 1'b0);
    hold_update(1'b0, expected, list);
    hold_update(1'b1, expected, list);

    // armed by ARM_SWAP with OVERRIDE clear
    armed = random_setting(600);
    control_write(CANCEL_ENABLE | OVERRIDE);
    write_shadow(armed);
    control_write(CANCEL_ENABLE | SWAP_HOLD);
    reg_write(ADDR_COMMAND, ARM_SWAP);
    status_expect(DONE | SWAP_ARMED, "after ARM_SWAP with SWAP_HOLD set");
    hold_flags(armed, 16, DONE | SWAP_ARMED, 2, "with SWAP_HOLD set after ARM_SWAP");
    words_expect(ADDR_ACTIVE, expected, "ACTIVE with the swap held");
    release_hold(armed, CANCEL_ENABLE);
    reg_expect(ADDR_SWAP_COUNT, 3, "SWAP_COUNT after the held swap");
    status_expect(DONE, "after the held swap");

    // OVERRIDE disarms whether it sets or clears the hold
    overridden = random_setting(600);
    control_write(CANCEL_ENABLE | OVERRIDE);
    write_shadow(overridden);
    reg_write(ADDR_COMMAND, ARM_SWAP);
    status_expect(DONE | SWAP_ARMED, "after ARM_SWAP with OVERRIDE set");
    control_write(CANCEL_ENABLE | OVERRIDE | SWAP_HOLD);
    hold_flags(null, 8, DONE, 3, "after SWAP_HOLD was set with OVERRIDE");
    reg_write(ADDR_COMMAND, ARM_SWAP);
    hold_flags(overridden, 16, DONE | SWAP_ARMED, 3, "after ARM_SWAP with OVERRIDE and SWAP_HOLD set");
    reg_write(ADDR_SHADOW + 1, overridden.word[1] & 'hfff);
    status_expect(DONE, "after a shadow write with SWAP_HOLD set");
    reg_write(ADDR_COMMAND, ARM_SWAP);
    status_expect(DONE | SWAP_ARMED, "after ARM_SWAP with OVERRIDE and SWAP_HOLD set");
    control_write(CANCEL_ENABLE | OVERRIDE);
    hold_flags(null, 16, DONE, 3, "after SWAP_HOLD was cleared with OVERRIDE");
    reg_write(ADDR_COMMAND, ARM_SWAP);
    status_expect(DONE | SWAP_ARMED, "after ARM_SWAP with the hold cleared");
    swap_now(overridden, 16);
    reg_expect(ADDR_SWAP_COUNT, 4, "SWAP_COUNT");
    words_expect(ADDR_ACTIVE, overridden, "ACTIVE");

    // a ring reset keeps the hold
    kept = random_setting(600);
    write_shadow(kept);
    control_write(CANCEL_ENABLE);
    reg_write(ADDR_COMMAND, ARM_SWAP);
    control_write(CANCEL_ENABLE | SWAP_HOLD);
    status_expect(DONE | SWAP_ARMED, "after SWAP_HOLD was set with the swap armed");
    expect_change(kept.copy(), 1'b1);
    settle_change();
    send_random(200, 1, 1'b1, 1'b1);
    ring_reset_fall();
    repeat (8) @(posedge ring_clk);
    ring_reset_rise();
    repeat (16) @(posedge ring_clk);
    wait_stream(1000);
    reg_expect(ADDR_CONTROL, CANCEL_ENABLE | SWAP_HOLD, "CONTROL after the ring reset");
    hold_flags(kept, 16, DONE | SWAP_ARMED, 4, "after the ring reset");
    words_expect(ADDR_ACTIVE, overridden, "ACTIVE after the ring reset");

    // the core reset clears the hold, so a swap armed after it is taken
    core_reset_fall();
    repeat (8) @(posedge ring_clk);
    core_reset_rise();
    repeat (16) @(posedge ring_clk);
    reg_expect(ADDR_CONTROL, 0, "CONTROL after the core reset");
    status_expect(0, "after the core reset");
    reg_expect(ADDR_SWAP_COUNT, 0, "SWAP_COUNT after the core reset");
    reg_write(ADDR_COMMAND, ARM_SWAP);
    status_expect(SWAP_ARMED, "after ARM_SWAP following the core reset");
    send_random(8, 1, 1'b1, 1'b1);
    wait_stream(200);
    reg_expect(ADDR_SWAP_COUNT, 1, "SWAP_COUNT after a flag following the core reset");
    status_expect(0, "after a flag following the core reset");

    // CONTROL read-back
    for (int value = 0; value < 8; value++) begin
      control_write(value);
      reg_expect(ADDR_CONTROL, value, "CONTROL");
    end
    control_write('hffff);
    reg_expect(ADDR_CONTROL, CANCEL_ENABLE | OVERRIDE | SWAP_HOLD, "CONTROL after a write of ffff");
    control_write('hfff8);
    reg_expect(ADDR_CONTROL, 0, "CONTROL after a write of fff8");
    ring_quiet(20);
  endtask

  // MAIN
  // Each test runs in a process of its own, which keeps the generated code
  // of every process small enough to compile quickly.
  realtime watchdog_ns = 0.0;
  int selected = 0;
  string test_names[$] = '{"workload", "stream", "update", "registers", "meeting", "load",
                           "core_reset", "ring_reset", "swap_hold"};
  string case_names[$];

  initial begin
    wait (selected == 1);
    test_workload();
    end_run();
  end

  initial begin
    wait (selected == 2);
    foreach (case_names[i]) test_stream(case_names[i]);
    end_run();
  end

  initial begin
    wait (selected == 3);
    foreach (case_names[i]) begin
      run_update_case(case_names[i], 1'b0);
      if ($test$plusargs("again")) run_update_case(case_names[i], 1'b1);
    end
    end_run();
  end

  initial begin
    wait (selected == 4);
    test_registers();
    end_run();
  end

  initial begin
    wait (selected == 5);
    test_meeting();
    end_run();
  end

  initial begin
    wait (selected == 6);
    test_load();
    end_run();
  end

  initial begin
    wait (selected == 7);
    test_core_reset();
    end_run();
  end

  initial begin
    wait (selected == 8);
    test_ring_reset();
    end_run();
  end

  initial begin
    wait (selected == 9);
    test_swap_hold();
    end_run();
  end

  initial begin
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
    end_run();
  end

  initial begin
    string cases;
    string names[$];
    realtime limit_ns;
    keep_going = $test$plusargs("keep_going");
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (!$value$plusargs("case=%s", cases)) cases = "";
    names.delete();
    begin
      int start;
      start = 0;
      for (int i = 0; i <= cases.len(); i++)
        if (i == cases.len() || cases[i] == ",") begin
          if (i > start) names.push_back(cases.substr(start, i - 1));
          start = i + 1;
        end
    end
    limit_ns = 100000.0 + 150000.0 * names.size() * ($test$plusargs("again") ? 2 : 1);
    if (test_name == "load") limit_ns = 500000.0;
    if (test_name == "meeting") limit_ns = 250000.0;
    if (test_name == "swap_hold") limit_ns = 400000.0;
    void'($value$plusargs("watchdog_ns=%f", limit_ns));
    model_reset();

    watchdog_ns = limit_ns;
    case_names = names;
    if ((test_name == "stream" || test_name == "update") && names.size() == 0) begin
      fail("no +case= given");
      end_run();
    end
    foreach (test_names[i]) if (test_names[i] == test_name) selected = i + 1;
    if (selected == 0) begin
      fail($sformatf("unknown test '%s'", test_name));
      end_run();
    end
  end

endmodule
