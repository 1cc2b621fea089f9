`timescale 1ns/1ps

module vse_tb;

  localparam int STIMULUS_DEPTH = 1 << 17;
  localparam int EXPECTED_DEPTH = 1 << 19;
  localparam int INITIAL_RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 16;           // status_idle samples that make a quiet point
  localparam int STUCK_LIMIT = 20000;        // cycles without a transfer while the bench waits on the block

  localparam logic [3:0] KIND_BEAT = 4'd0;
  localparam logic [3:0] KIND_RESET = 4'd1;
  localparam logic [3:0] KIND_GAP = 4'd2;
  localparam logic [3:0] KIND_STATUS = 4'd2;
  localparam logic [3:0] KIND_QUIET = 4'd3;
  localparam logic [3:0] KIND_END = 4'd15;

  // DUT PORTS
  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b0;
  logic [39:0] s_axis_tdata = '0;
  logic [1:0]  s_axis_tuser = '0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic [1:0]  m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  logic        status_pass_active;
  logic [2:0]  status_view;
  logic        status_idle;
  logic        status_tap_dropped;
  logic        status_off_line;
  logic        status_bad_line;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  vse dut (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tuser       (s_axis_tuser),
    .s_axis_tlast       (s_axis_tlast),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tready      (s_axis_tready),
    .m_axis_tdata       (m_axis_tdata),
    .m_axis_tuser       (m_axis_tuser),
    .m_axis_tlast       (m_axis_tlast),
    .m_axis_tvalid      (m_axis_tvalid),
    .m_axis_tready      (m_axis_tready),
    .status_pass_active (status_pass_active),
    .status_view        (status_view),
    .status_idle        (status_idle),
    .status_tap_dropped (status_tap_dropped),
    .status_off_line    (status_off_line),
    .status_bad_line    (status_bad_line),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // RUN OPTIONS
  string test_list = "";                     // case folders played in turn, separated by commas
  string test_name = "";
  string case_names [$];
  string ready_mode = "always";
  string valid_mode = "always";
  string cases_dir = "tests/cases";
  string run_name;
  int unsigned seed = 1;
  int error_limit = 10;
  real period_ns = 0.941;
  bit throughput_run;

  // CASE FILES
  logic [47:0] stimulus [STIMULUS_DEPTH];
  logic [47:0] expected [EXPECTED_DEPTH];
  int stimulus_count;
  int expected_count;
  longint max_cycles;

  // STATE SHARED BY DRIVER AND MONITOR
  // The driver changes inputs only at falling edges and the monitor samples
  // only at rising edges, so neither reads a value in the cycle it changes.
  longint cycle = 0;
  int errors = 0;
  bit finished = 1'b0;
  bit checking = 1'b0;                       // set once the first reset has acted
  bit source_taken;
  bit offer_real = 1'b0;                     // the offered source beat is a stimulus beat, not junk
  bit driver_waiting = 1'b0;
  bit idle_sample;
  int expected_index = 0;

  // RANDOM SOURCE
  logic [31:0] random_state;

  function automatic logic [31:0] random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // REPORTING
  function automatic string beat_text(logic [31:0] data, logic [1:0] user, logic last);
    return $sformatf("value %0d column %0d row %0d off_panel %0d zero 0x%02h tuser %0d tlast %0d (tdata 0x%08h)",
                     data[9:0], data[23:10], data[24], data[25], data[31:26], user, last, data);
  endfunction

  // The calling process runs on to its next wait after $finish, so every
  // report is muted once the verdict is out.
  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%s: %0d errors", run_name, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic report_error(string message);
    if (finished)
      return;
    errors++;
    $display("ERROR %s cycle %0d: %s", run_name, cycle, message);
    if (errors >= error_limit) begin
      $display("%s: stopped after %0d errors", run_name, errors);
      finish_run();
    end
  endtask

  task automatic report_fatal(string message);
    if (finished)
      return;
    errors++;
    $display("ERROR %s cycle %0d: %s", run_name, cycle, message);
    finish_run();
  endtask

  // CLOCK
  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk_core = 1'b1;
      #(high_ns) clk_core = 1'b0;
    end
  end

  // OUTPUT READY PATTERN
  bit ready_hold_low = 1'b0;                 // stall before a reset
  bit ready_force_high = 1'b0;               // around reset assertion
  int ready_force_count = 0;                 // edges R0 to R3 after a release
  bit pattern_level = 1'b1;
  int pattern_left = 0;

  function automatic bit pattern_next();
    case (ready_mode)
      "random": pattern_level = (random_next() % 8) < 5;
      "toggle": pattern_level = ~pattern_level;
      "long": begin
        if (pattern_left == 0) begin
          pattern_level = ~pattern_level;
          pattern_left = pattern_level ? 1 + random_next() % 200 : 20 + random_next() % 300;
        end
        pattern_left--;
      end
      "single": begin
        if (pattern_left == 0) begin
          pattern_level = 1'b0;
          pattern_left = 2 + random_next() % 16;
        end else begin
          pattern_level = 1'b1;
          pattern_left--;
        end
      end
      default: pattern_level = 1'b1;
    endcase
    return pattern_level;
  endfunction

  bit pattern_ready = 1'b1;

  task automatic drive_ready();
    if (ready_hold_low)
      m_axis_tready = 1'b0;
    else if (ready_force_high || ready_force_count > 0 || !rst_core_n)
      m_axis_tready = 1'b1;
    else
      m_axis_tready = pattern_ready;
  endtask

  task automatic step();
    @(negedge clk_core);
    pattern_ready = pattern_next();
    if (ready_force_count > 0)
      ready_force_count--;
    drive_ready();
  endtask

  // SOURCE DRIVER
  logic [63:0] junk;
  bit beat_presented = 1'b0;
  int source_beats = 0;
  int reset_count = 0;

  task automatic present_junk();
    junk = {random_next(), random_next()};
    s_axis_tdata = junk[39:0];
    s_axis_tuser = junk[41:40];
    s_axis_tlast = junk[42];
    s_axis_tvalid = 1'b1;
    offer_real = 1'b0;
  endtask

  task automatic present_beat(logic [47:0] record);
    s_axis_tdata = record[39:0];
    s_axis_tuser = record[41:40];
    s_axis_tlast = record[42];
    s_axis_tvalid = 1'b1;
    offer_real = 1'b1;
  endtask

  task automatic withdraw_source();
    s_axis_tvalid = 1'b0;
    offer_real = 1'b0;
  endtask

  task automatic send_beat(logic [47:0] record);
    if (!beat_presented) begin
      if (valid_mode == "random" && random_next() % 3 == 0) begin
        withdraw_source();
        repeat (1 + random_next() % 4)
          step();
      end
      present_beat(record);
    end
    beat_presented = 1'b0;
    driver_waiting = 1'b1;
    do
      step();
    while (!source_taken);
    driver_waiting = 1'b0;
    source_beats++;
  endtask

  // Junk is offered in every cycle of the reset. A junk beat changes only
  // after it was taken, since the stream rules still hold at the source.
  task automatic assert_reset(int length);
    rst_core_n = 1'b0;
    present_junk();
    drive_ready();
    repeat (length) begin
      step();
      if (source_taken)
        present_junk();
    end
  endtask

  task automatic release_reset(logic [47:0] next_record);
    rst_core_n = 1'b1;
    ready_force_high = 1'b0;
    ready_force_count = 4;
    if (next_record[47:44] == KIND_BEAT) begin
      present_beat(next_record);
      beat_presented = 1'b1;
    end else begin
      withdraw_source();
    end
    drive_ready();
  endtask

  task automatic apply_reset(logic [47:0] record, logic [47:0] next_record, int line);
    int length = int'(record[15:0]);
    int delay = int'(record[31:16]);
    if (length < 3)
      report_fatal($sformatf("stimulus.hex line %0d: reset of %0d cycles, at least 3 are needed", line, length));
    withdraw_source();
    ready_hold_low = record[32];
    drive_ready();
    repeat (delay)
      step();
    ready_hold_low = 1'b0;
    ready_force_high = 1'b1;
    reset_count++;
    assert_reset(length);
    release_reset(next_record);
  endtask

  task automatic wait_idle();
    int idle_run = 0;
    withdraw_source();
    driver_waiting = 1'b1;
    while (idle_run < IDLE_CYCLES) begin
      step();
      idle_run = idle_sample ? idle_run + 1 : 0;
    end
    driver_waiting = 1'b0;
  endtask

  // FINAL STATUS
  task automatic check_final_status();
    logic [47:0] record;
    logic [2:0] flags;

    wait_idle();
    record = expected[expected_index];
    if (record[47:44] == KIND_BEAT) begin
      int missing = 0;
      for (int index = expected_index; expected[index][47:44] == KIND_BEAT; index++)
        missing++;
      report_error($sformatf("block idle with %0d expected beats missing, from expected.hex line %0d: %s",
                             missing, expected_index + 1,
                             beat_text(record[31:0], record[33:32], record[34])));
      while (expected[expected_index][47:44] == KIND_BEAT)
        expected_index++;
      record = expected[expected_index];
    end
    flags = {status_bad_line, status_off_line, status_tap_dropped};
    if (record[47:44] == KIND_STATUS) begin
      if (flags != record[2:0])
        report_error($sformatf("final flags bad_line %0d off_line %0d tap_dropped %0d, expected %0d %0d %0d",
                               flags[2], flags[1], flags[0], record[2], record[1], record[0]));
      expected_index++;
      record = expected[expected_index];
    end
    if (record[47:44] != KIND_END)
      report_error($sformatf("expected.hex line %0d: kind %0d left over at the end of the stimulus",
                             expected_index + 1, record[47:44]));
  endtask

  // CASE LOADING
  task automatic load_case();
    int handle;
    string stimulus_file;
    string expected_file;
    longint budget = 0;

    stimulus_file = {cases_dir, "/", test_name, "/stimulus.hex"};
    expected_file = {cases_dir, "/", test_name, "/expected.hex"};
    foreach (stimulus[index])
      stimulus[index] = {KIND_END, 44'h0};
    foreach (expected[index])
      expected[index] = {KIND_END, 44'h0};
    handle = $fopen(stimulus_file, "r");
    if (handle == 0) begin
      report_fatal($sformatf("cannot read %s", stimulus_file));
      return;
    end
    $fclose(handle);
    handle = $fopen(expected_file, "r");
    if (handle == 0) begin
      report_fatal($sformatf("cannot read %s", expected_file));
      return;
    end
    $fclose(handle);
    $readmemh(stimulus_file, stimulus);
    $readmemh(expected_file, expected);

    stimulus_count = 0;
    while (stimulus_count < STIMULUS_DEPTH && stimulus[stimulus_count][47:44] != KIND_END) begin
      if (stimulus[stimulus_count][47:44] == KIND_RESET)
        budget += longint'(stimulus[stimulus_count][31:16]) + longint'(stimulus[stimulus_count][15:0]);
      if (stimulus[stimulus_count][47:44] == KIND_GAP)
        budget += longint'(stimulus[stimulus_count][15:0]);
      stimulus_count++;
    end
    expected_count = 0;
    while (expected_count < EXPECTED_DEPTH && expected[expected_count][47:44] != KIND_END)
      expected_count++;
    if (stimulus_count == STIMULUS_DEPTH || expected_count == EXPECTED_DEPTH) begin
      report_fatal("a case file has no end record within the bench's arrays");
      return;
    end
    max_cycles = cycle + 50000 + budget + 16 * (longint'(stimulus_count) + longint'(expected_count));
    $display("%s: %0d stimulus records, %0d expected records, %.3f ns clock",
             run_name, stimulus_count, expected_count, period_ns);
  endtask

  // MAIN SEQUENCE
  task automatic split_test_list();
    int start = 0;
    for (int index = 0; index <= test_list.len(); index++)
      if (index == test_list.len() || test_list[index] == ",") begin
        case_names.push_back(index > start ? test_list.substr(start, index - 1) : "");
        start = index + 1;
      end
  endtask

  task automatic start_case(string name);
    test_name = name;
    run_name = $sformatf("test=%s ready=%s valid=%s seed=%0d", test_name, ready_mode, valid_mode, seed);
    throughput_run = test_name == "workload";
    if (test_name == "")
      report_fatal("no +test=NAME given, or an empty name in its list");
    else if (throughput_run && ready_mode != "always")
      report_fatal("the workload run measures throughput and needs +ready=always");
    else
      load_case();
  endtask

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_list));
    void'($value$plusargs("ready=%s", ready_mode));
    void'($value$plusargs("valid=%s", valid_mode));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("max_errors=%d", error_limit));
    run_name = $sformatf("test=%s ready=%s valid=%s seed=%0d", test_list, ready_mode, valid_mode, seed);
    random_state = 32'h9e3779b9 ^ (seed * 32'h01000193);
    if (random_state == 0)
      random_state = 32'h1;
    split_test_list();

    if (!(ready_mode inside {"always", "random", "toggle", "long", "single"}))
      report_fatal($sformatf("unknown +ready=%s", ready_mode));
    else if (!(valid_mode inside {"always", "random"}))
      report_fatal($sformatf("unknown +valid=%s", valid_mode));

    // Each case starts from its own initial reset, with the monitor back at the start of expected.hex
    foreach (case_names[number]) begin
      if (!finished)
        start_case(case_names[number]);
      if (finished)
        $finish;
      checking = 1'b0;
      expected_index = 0;

      // Initial reset
      ready_force_high = 1'b1;
      assert_reset(INITIAL_RESET_CYCLES);
      release_reset(stimulus[0]);

      // Stimulus replay
      for (int index = 0; index < stimulus_count; index++) begin
        logic [47:0] record;
        logic [47:0] next_record;
        record = stimulus[index];
        next_record = stimulus[index + 1];
        case (record[47:44])
          KIND_BEAT: begin
            if (next_record[47:44] == KIND_RESET && !next_record[32])
              ready_force_high = 1'b1;
            send_beat(record);
          end
          KIND_RESET:
            apply_reset(record, next_record, index + 1);
          KIND_GAP: begin
            withdraw_source();
            repeat (int'(record[15:0]))
              step();
          end
          KIND_QUIET:
            wait_idle();
          default:
            report_fatal($sformatf("stimulus.hex line %0d: unknown kind %0d", index + 1, record[47:44]));
        endcase
      end

      check_final_status();
      report_throughput();
    end

    run_name = $sformatf("test=%s ready=%s valid=%s seed=%0d", test_list, ready_mode, valid_mode, seed);
    if (!finished)
      $display("%s: %0d source beats, %0d output beats, %0d resets, %0d cycles",
               run_name, source_beats, output_beats, reset_count, cycle);
    finish_run();
  end

  // MONITOR STATE
  bit rst_sampled = 1'b1;
  int low_edges = 0;                         // E0 is the first
  int high_edges = 0;                        // R0 is the first
  int stuck_cycles = 0;
  int output_beats = 0;
  int pass_count = 0;                        // passes begun since the last reset
  int pass_beat = 0;
  bit beat_waiting = 1'b0;
  logic [34:0] waiting_beat;
  int active_passes = 0;                     // rises of status_pass_active since the last reset
  bit active_previous = 1'b0;
  logic [1:0] valid_history = '0;
  logic [1:0] active_history = '0;
  logic [2:0] flags_previous = '0;
  bit packet_start = 1'b1;
  bit packet_config = 1'b0;
  int clears_accepted = 0;                   // STATUS_CLEAR writes taken since the last reset
  bit line_received = 1'b0;                  // a pixel packet has ended since the last reset
  bit early_valid_reported = 1'b0;

  // Throughput
  longint active_cycles = 0;
  longint rendered_pixels = 0;
  int active_run = 0;
  int run_lengths [$];
  int pass_lengths [$];
  int checked_passes = 0;
  longint view0_cycle = -1;
  longint line_cycles = -1;
  bit drop_reported = 1'b0;

  task automatic report_throughput();
    if (!throughput_run)
      return;
    if (run_lengths.size() != 0 || pass_lengths.size() != 0 || active_run != 0)
      report_error($sformatf("%0d status_pass_active intervals and %0d output passes left unpaired",
                             run_lengths.size() + (active_run != 0), pass_lengths.size()));
    if (active_cycles == 0 || line_cycles < 0) begin
      report_error("the workload rendered fewer than two lines");
      return;
    end
    $display("FIGURE pixels_per_kcycle %0d", (1000 * rendered_pixels) / active_cycles);
    $display("FIGURE line_cycles %0d", line_cycles);
  endtask

  // Pass k of status_pass_active must last exactly as many cycles as pass k has beats
  task automatic pair_passes();
    while (run_lengths.size() > 0 && pass_lengths.size() > 0) begin
      int active = run_lengths.pop_front();
      int width = pass_lengths.pop_front();
      if (active != width)
        report_error($sformatf("pass %0d held status_pass_active for %0d cycles, W = %0d",
                               checked_passes, active, width));
      checked_passes++;
    end
  endtask

  task automatic receive_beat();
    logic [47:0] record = expected[expected_index];
    logic [34:0] received = {m_axis_tlast, m_axis_tuser, m_axis_tdata};

    if (m_axis_tuser[1]) begin
      if (throughput_run && pass_count % 6 == 0) begin
        if (view0_cycle >= 0 && !m_axis_tuser[0] && cycle - view0_cycle > line_cycles)
          line_cycles = cycle - view0_cycle;
        view0_cycle = cycle;
      end
      pass_count++;
      pass_beat = 0;
    end

    if (record[47:44] != KIND_BEAT) begin
      report_error($sformatf("beat %0d (pass %0d, beat %0d of the pass) has no expected beat, expected.hex line %0d holds kind %0d: received %s",
                             output_beats, pass_count - 1, pass_beat, expected_index + 1, record[47:44],
                             beat_text(m_axis_tdata, m_axis_tuser, m_axis_tlast)));
    end else begin
      if (received != record[34:0])
        report_error($sformatf("beat %0d (pass %0d, beat %0d of the pass, expected.hex line %0d)\n  expected %s\n  received %s",
                               output_beats, pass_count - 1, pass_beat, expected_index + 1,
                               beat_text(record[31:0], record[33:32], record[34]),
                               beat_text(m_axis_tdata, m_axis_tuser, m_axis_tlast)));
      expected_index++;
    end

    output_beats++;
    pass_beat++;
    if (m_axis_tlast && throughput_run) begin
      pass_lengths.push_back(pass_beat);
      rendered_pixels += longint'(pass_beat);
      pair_passes();
    end
  endtask

  // Output beats that arrived before a reset form a prefix of the segment,
  // which is skipped up to its boundary record.
  task automatic skip_to_boundary();
    int first = expected_index;
    while (expected[expected_index][47:44] == KIND_BEAT)
      expected_index++;
    if (expected[expected_index][47:44] != KIND_RESET)
      report_fatal($sformatf("reset %0d has no boundary record in expected.hex (line %0d holds kind %0d)",
                             reset_count, expected_index + 1, expected[expected_index][47:44]));
    if (!finished)
      $display("%s cycle %0d: reset %0d acted, %0d beats of the segment were not emitted",
             run_name, cycle, reset_count, expected_index - first);
    expected_index++;
  endtask

  // MONITOR
  always @(posedge clk_core) begin
    bit output_taken;
    bit reset_quiet;

    cycle++;
    source_taken = s_axis_tvalid && s_axis_tready;
    output_taken = m_axis_tvalid && m_axis_tready;
    idle_sample = status_idle;

    // Reset edges
    if (!rst_core_n) begin
      low_edges = rst_sampled ? 1 : low_edges + 1;
      high_edges = 0;
    end else begin
      high_edges = !rst_sampled ? 1 : (high_edges < 1000 ? high_edges + 1 : high_edges);
    end
    rst_sampled = rst_core_n;

    // Neither port moves from E2 until s_axis_tready rises at R2
    reset_quiet = (!rst_core_n && low_edges >= 3) || (rst_core_n && high_edges >= 1 && high_edges <= 4);
    if (!rst_core_n && low_edges == 3) begin
      if (checking)
        skip_to_boundary();
      checking = 1'b1;
      beat_waiting = 1'b0;
      pass_count = 0;
      pass_beat = 0;
      active_passes = 0;
      active_previous = 1'b0;
      valid_history = '0;
      active_history = '0;
      flags_previous = '0;
      packet_start = 1'b1;
      clears_accepted = 0;
      line_received = 1'b0;
      early_valid_reported = 1'b0;
    end
    if (reset_quiet) begin
      string edge_name;
      edge_name = !rst_core_n ? $sformatf("E%0d", low_edges - 1) : $sformatf("R%0d", high_edges - 1);
      if (s_axis_tready && high_edges != 4)
        report_error($sformatf("reset %0d: s_axis_tready high at %s", reset_count, edge_name));
      if (m_axis_tvalid)
        report_error($sformatf("reset %0d: m_axis_tvalid high at %s", reset_count, edge_name));
      if (high_edges == 4 && !s_axis_tready)
        report_error($sformatf("reset %0d: s_axis_tready low at R3, so the first beat is not accepted there", reset_count));
      if ((!rst_core_n && low_edges >= 4) || rst_core_n)
        if (status_view != 0 || status_pass_active || status_tap_dropped || status_off_line || status_bad_line)
          report_error($sformatf("reset %0d: status view %0d pass_active %0d flags %0d%0d%0d at %s, all zero expected",
                                 reset_count, status_view, status_pass_active,
                                 status_bad_line, status_off_line, status_tap_dropped, edge_name));
    end

    if (checking && !reset_quiet) begin

      // Stream rules at m_axis
      if (beat_waiting) begin
        if (!m_axis_tvalid)
          report_error($sformatf("m_axis_tvalid fell while beat %0d waited", output_beats));
        else if ({m_axis_tlast, m_axis_tuser, m_axis_tdata} != waiting_beat)
          report_error($sformatf("beat %0d changed while it waited\n  before %s\n  now    %s", output_beats,
                                 beat_text(waiting_beat[31:0], waiting_beat[33:32], waiting_beat[34]),
                                 beat_text(m_axis_tdata, m_axis_tuser, m_axis_tlast)));
      end
      beat_waiting = m_axis_tvalid && !m_axis_tready;
      waiting_beat = {m_axis_tlast, m_axis_tuser, m_axis_tdata};

      // Nothing is rendered after a reset before a whole line has arrived
      if (m_axis_tvalid && !line_received && !early_valid_reported) begin
        early_valid_reported = 1'b1;
        report_error($sformatf("reset %0d: m_axis_tvalid high before any line was received after it",
                               reset_count));
      end

      if (output_taken)
        receive_beat();

      // Source packets
      if (source_taken && offer_real) begin
        if (packet_start)
          packet_config = s_axis_tuser[0];
        if (packet_config && s_axis_tdata[39:32] == 8'h04)
          clears_accepted++;
        if (!packet_config && s_axis_tlast)
          line_received = 1'b1;
        packet_start = s_axis_tlast;
      end

      // Status outputs
      if (status_pass_active && !active_previous)
        active_passes++;
      active_previous = status_pass_active;
      if (status_pass_active && status_view != 3'((active_passes - 1) % 6))
        report_error($sformatf("status_view %0d during pass %0d, view %0d expected",
                               status_view, active_passes - 1, (active_passes - 1) % 6));
      // status_idle follows its condition a cycle late, so only a beat or a
      // pass seen at three edges in a row must already hold it low.
      if (status_idle && m_axis_tvalid && valid_history == 2'b11)
        report_error("status_idle high while m_axis_tvalid has been high for three cycles");
      if (status_idle && status_pass_active && active_history == 2'b11)
        report_error("status_idle high while status_pass_active has been high for three cycles");
      valid_history = {valid_history[0], m_axis_tvalid};
      active_history = {active_history[0], status_pass_active};
      if ((flags_previous & ~{status_bad_line, status_off_line, status_tap_dropped}) != 0 && clears_accepted == 0)
        report_error($sformatf("a sticky flag fell with no reset or STATUS_CLEAR: bad_line %0d off_line %0d tap_dropped %0d, before %03b",
                               status_bad_line, status_off_line, status_tap_dropped, flags_previous));
      flags_previous = {status_bad_line, status_off_line, status_tap_dropped};

      // Throughput and drop flags
      if (throughput_run && rst_core_n) begin
        if (status_pass_active) begin
          active_cycles++;
          active_run++;
        end else if (active_run > 0) begin
          run_lengths.push_back(active_run);
          active_run = 0;
          pair_passes();
        end
        if ((status_tap_dropped || status_off_line) && !drop_reported) begin
          drop_reported = 1'b1;
          report_error($sformatf("drop flag set in pass %0d after %0d beats: tap_dropped %0d off_line %0d",
                                 pass_count - 1, output_beats, status_tap_dropped, status_off_line));
        end
      end
    end

    // Watchdog
    if (source_taken || output_taken || !driver_waiting)
      stuck_cycles = 0;
    else
      stuck_cycles++;
    if (stuck_cycles > STUCK_LIMIT)
      report_fatal($sformatf("watchdog: no transfer for %0d cycles; s_axis_tvalid %0d tready %0d, m_axis_tvalid %0d tready %0d, idle %0d, %0d source beats sent, next expected.hex line %0d",
                             STUCK_LIMIT, s_axis_tvalid, s_axis_tready, m_axis_tvalid, m_axis_tready,
                             status_idle, source_beats, expected_index + 1));
    if (cycle > max_cycles && max_cycles > 0)
      report_fatal($sformatf("watchdog: run exceeded %0d cycles", max_cycles));
  end

endmodule
