`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 256;               // pattern bits beyond the longest chain
  localparam int PATTERN_LIMIT = 1 << 16;

  // DUT PORTS
  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b1;
  logic [39:0] s_axis_tdata = '0;
  logic [1:0]  s_axis_tuser = '0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic [1:0]  m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  logic        status_pass_active;
  logic [2:0]  status_view;
  logic        status_idle;
  logic        status_tap_dropped;
  logic        status_off_line;
  logic        status_bad_line;
  logic        scan_en = 1'b1;
  logic        scan_mode = 1'b1;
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

  // CHAIN RECORD
  // +length<i> is the number of flops on chain i, and +invert<i> is 1 when the chain inverts.
  int length [CHAINS];
  bit invert [CHAINS];
  int longest = 0;
  int pattern_length;

  // PATTERNS
  // Each chain gets a pattern of its own, so crossed chains of equal length are caught too.
  bit pattern [CHAINS][PATTERN_LIMIT];
  logic [31:0] random_state;

  function automatic logic [31:0] random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // RESULTS
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];

  // SHIFT CLOCK
  always #5 clk_core = ~clk_core;

  initial begin
    int value;
    int cycles;
    int index;
    int failed;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("SCAN ERROR no +length%0d given", chain);
        $display("SCAN FAIL");
        $finish;
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        $display("SCAN ERROR no +invert%0d given", chain);
        $display("SCAN FAIL");
        $finish;
      end
      invert[chain] = value[0];
      if (length[chain] > longest)
        longest = length[chain];
    end
    pattern_length = longest + MARGIN;
    if (pattern_length > PATTERN_LIMIT) begin
      $display("SCAN ERROR chain of %0d flops is longer than the bench's pattern store", longest);
      $display("SCAN FAIL");
      $finish;
    end

    random_state = 32'h6a09e667;
    for (int chain = 0; chain < CHAINS; chain++)
      for (int bit_index = 0; bit_index < pattern_length; bit_index++)
        pattern[chain][bit_index] = random_next() >= 32'h8000_0000;

    // SHIFT
    // Inputs change at the falling edge, where the outputs are also sampled. Bit t enters at the
    // rising edge after it and shows at scan_out at falling edge t + length.
    cycles = pattern_length + longest;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        index = cycle - length[chain];
        if (index >= 0 && index < pattern_length) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[chain][index] ^ invert[chain])) begin
            if (mismatches[chain] == 0)
              first_mismatch[chain] = index;
            mismatches[chain]++;
          end
        end
        scan_in[chain] <= cycle < pattern_length ? pattern[chain][cycle] : random_next() >= 32'h8000_0000;
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (compared[chain] != pattern_length) begin
        $display("SCAN ERROR chain %0d: %0d bits compared, %0d expected", chain, compared[chain], pattern_length);
        failed++;
      end else if (mismatches[chain] != 0) begin
        $display("SCAN ERROR chain %0d: %0d of %0d bits differ at scan_out[%0d], the first is bit %0d (%0d flops, inversion %0d)",
                 chain, mismatches[chain], pattern_length, chain, first_mismatch[chain], length[chain], invert[chain]);
        failed++;
      end else begin
        $display("SCAN chain %0d: %0d flops, inversion %0d, %0d bits returned", chain, length[chain],
                 invert[chain], compared[chain]);
      end
    end
    $display("SCAN %0d shift cycles at 10 ns", cycles);
    if (failed == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

endmodule
