`timescale 1ns/1ps

module four_state_tb;

  localparam real PERIOD_NS = 0.941;
  localparam int RESET_CYCLES = 4;
  localparam int WIDTH = 24;
  localparam int VIEWS = 6;
  localparam int MATRIX_WORDS = 48;
  localparam int CYCLE_LIMIT = 20000;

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

  // CLOCK
  always #(PERIOD_NS / 2.0) clk_core = ~clk_core;

  // CONTROL OUTPUTS
  localparam int SIGNALS = 10;

  function automatic string signal_name(int index);
    case (index)
      0: return "s_axis_tready";
      1: return "m_axis_tvalid";
      2: return "m_axis_tuser";
      3: return "m_axis_tlast";
      4: return "status_pass_active";
      5: return "status_view";
      6: return "status_idle";
      7: return "status_tap_dropped";
      8: return "status_off_line";
      default: return "status_bad_line";
    endcase
  endfunction

  logic [SIGNALS-1:0] unknown;

  // MONITOR
  // The reset acts at the third rising edge with rst_core_n low (E2). Every falling edge after
  // it samples the control outputs, once they have settled.
  int low_edges = 0;
  int cycle = 0;
  int reset_cycle = 0;
  int release_cycle = 0;
  int samples = 0;
  int source_beats = 0;
  int output_beats = 0;
  bit checking = 1'b0;
  int unknown_samples [SIGNALS];
  int first_unknown [SIGNALS];
  int last_unknown [SIGNALS];

  always @(posedge clk_core) begin
    cycle++;
    if (!rst_core_n)
      low_edges++;
    if (low_edges == 3 && !checking) begin
      checking = 1'b1;
      reset_cycle = cycle;
    end
    if (rst_core_n && release_cycle == 0)
      release_cycle = cycle;
    if (checking && s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1)
      source_beats++;
    if (checking && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1)
      output_beats++;
  end

  always @(negedge clk_core) begin
    if (checking) begin
      samples++;
      unknown = {$isunknown(status_bad_line), $isunknown(status_off_line), $isunknown(status_tap_dropped),
                 $isunknown(status_idle), $isunknown(status_view), $isunknown(status_pass_active),
                 $isunknown(m_axis_tlast), $isunknown(m_axis_tuser), $isunknown(m_axis_tvalid),
                 $isunknown(s_axis_tready)};
      for (int index = 0; index < SIGNALS; index++) begin
        if (unknown[index]) begin
          if (unknown_samples[index] == 0) begin
            first_unknown[index] = cycle;
            $display("FOUR-STATE ERROR cycle %0d: %s is unknown or floating", cycle, signal_name(index));
          end
          unknown_samples[index]++;
          last_unknown[index] = cycle;
        end
      end
    end
  end

  // STIMULUS
  logic [31:0] random_state = 32'h2545f491;

  function automatic logic [31:0] random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic send(logic [39:0] data, logic [1:0] user, logic last);
    s_axis_tdata <= data;
    s_axis_tuser <= user;
    s_axis_tlast <= last;
    s_axis_tvalid <= 1'b1;
    do
      @(posedge clk_core);
    while (s_axis_tready !== 1'b1);
    s_axis_tvalid <= 1'b0;
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] data, logic last);
    send({address, data}, 2'b01, last);
  endtask

  // Identity warp in every word, one pixel to one source position, so the lead of -4 keeps
  // every tap inside the window.
  task automatic send_configuration();
    write_register(8'h00, WIDTH, 1'b0);
    write_register(8'h01, 32'd8, 1'b0);
    for (int phase = 0; phase < 16; phase++) begin
      write_register(8'h10 + 8'(phase), ((8 - phase / 2) << 4) | ((phase / 2) << 8), 1'b0);
      write_register(8'h20 + 8'(phase), 32'h0000_4000, 1'b0);
      write_register(8'h30 + 8'(phase), 32'h4000_0000, 1'b0);
    end
    for (int view = 0; view < VIEWS; view++)
      write_register(8'h40 + 8'(8 * view), 32'h0000_00fc, 1'b0);
    write_register(8'h02, 32'd0, 1'b0);
    for (int word = 0; word < MATRIX_WORDS; word++)
      for (int pair = 0; pair < 8; pair++)
        write_register(8'h03, (pair == 0 || pair == 2) ? 32'h0000_4000 : 32'h0,
                       word == MATRIX_WORDS - 1 && pair == 7);
  endtask

  task automatic send_line();
    for (int x = 0; x < WIDTH; x++) begin
      logic [31:0] pixel = random_next();
      send({2'b00, pixel[7:0], pixel[29:0]}, x == 0 ? 2'b10 : 2'b00, x == WIDTH - 1);
    end
  endtask

  // Output ready drops for one cycle in four, so the stall path runs too
  always @(negedge clk_core)
    m_axis_tready <= (random_next() & 32'h3) != 0;

  initial begin
    int errors;

    repeat (RESET_CYCLES)
      @(posedge clk_core);
    rst_core_n <= 1'b1;

    send_configuration();
    send_line();

    while (output_beats < VIEWS * WIDTH && cycle < CYCLE_LIMIT)
      @(posedge clk_core);
    repeat (50)
      @(posedge clk_core);

    errors = 0;
    for (int index = 0; index < SIGNALS; index++) begin
      if (unknown_samples[index] != 0) begin
        $display("FOUR-STATE ERROR %s unknown in %0d samples, cycles %0d to %0d",
                 signal_name(index), unknown_samples[index], first_unknown[index], last_unknown[index]);
        errors++;
      end
    end
    if (output_beats != VIEWS * WIDTH) begin
      $display("FOUR-STATE ERROR %0d output beats after %0d cycles, %0d expected", output_beats, cycle, VIEWS * WIDTH);
      errors++;
    end
    $display("FOUR-STATE reset acts at cycle %0d (E2) and is released at cycle %0d (R0)", reset_cycle, release_cycle);
    $display("FOUR-STATE %0d cycles, %0d samples from the cycle after E2, %0d source beats, %0d output beats",
             cycle, samples, source_beats, output_beats);
    if (errors == 0)
      $display("FOUR-STATE PASS");
    else
      $display("FOUR-STATE FAIL");
    $finish;
  end

endmodule
