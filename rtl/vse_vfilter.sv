// Vertical polyphase filter over the view's three previous lines, held in its line memory.
module vse_vfilter (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         stall,

  input  logic         pass_start,
  input  logic [2:0]   pass_view,
  input  logic [1:0]   pass_slot,
  input  logic [1:0]   pass_held,
  input  logic [2:0]   pass_wrap,
  input  logic         pass_first_line,

  input  logic [511:0] cfg_vcoef,
  input  logic [71:0]  cfg_vphase,

  input  logic         hsub_valid,
  input  logic [10:0]  hsub_index,
  input  logic [9:0]   hsub_view_pixel,
  input  logic [1:0]   hsub_channel,
  input  logic [9:0]   hsub_value,
  input  logic [13:0]  hsub_column,
  input  logic         hsub_off_panel,
  input  logic         hsub_last,

  output logic         vsub_valid,
  output logic [1:0]   vsub_channel,
  output logic [9:0]   vsub_value,
  output logic [13:0]  vsub_column,
  output logic         vsub_off_panel,
  output logic         vsub_first,
  output logic         vsub_last
);

  localparam int VIEWS = 6;
  localparam int LINE_WORDS = 80;

  logic advance;
  logic accept;

  assign advance = ~stall;
  assign accept = hsub_valid & advance;

  // PASS CONTEXT
  // The slot steps once a line and restarts only at a frame's first line, not at the line
  // index's wrap. Lines before the frame's first line read line 0, whose slot is 0, so the
  // taps replicate it with no select. Stored line k of the contexts below is line n - 1 - k.
  logic [2:0]  line_held;       // line n - 1 - k exists
  logic [5:0]  view_select;     // one-hot
  logic        first_line;
  logic [2:0]  site_offset;     // o_1 to o_3
  logic [11:0] pass_vphase;
  logic [11:0] view_vphase;

  function automatic logic [7:0] slot_base(input logic [1:0] slot);
    case (slot)
      2'd0: return 8'd0;
      2'd1: return 8'(LINE_WORDS);
      default: return 8'(2 * LINE_WORDS);
    endcase
  endfunction

  always_comb begin
    case (pass_view)
      3'd0: pass_vphase = cfg_vphase[11:0];
      3'd1: pass_vphase = cfg_vphase[23:12];
      3'd2: pass_vphase = cfg_vphase[35:24];
      3'd3: pass_vphase = cfg_vphase[47:36];
      3'd4: pass_vphase = cfg_vphase[59:48];
      3'd5: pass_vphase = cfg_vphase[71:60];
      default: pass_vphase = 12'd0;
    endcase
  end

  assign line_held[0] = pass_held != 2'd0;
  assign line_held[1] = pass_held[1];
  assign line_held[2] = pass_held == 2'd3;

  always_ff @(posedge clk) begin
    if (pass_start) begin
      for (int v = 0; v < VIEWS; v++) begin
        view_select[v] <= pass_view == 3'(v);
      end
      first_line <= pass_first_line;
      site_offset[0] <= pass_wrap[2];
      site_offset[1] <= pass_wrap[2] | pass_wrap[1];
      site_offset[2] <= pass_wrap[2] | pass_wrap[1] | pass_wrap[0];
      view_vphase <= pass_vphase;
    end
  end

  // MEMORY SCHEDULE
  // Each stored line is read one word ahead: the word after the current one is fetched while
  // the last view pixel of the current word passes stage 0, one line per channel. The word
  // just finished is written the cycle after its last subpixel. That slot's old line was
  // read a whole word earlier, so the write never overtakes it.
  logic [2:0]  initial_read;    // one-hot line still to fetch word 0 after pass_start
  logic        stream_read;
  logic        read_issue;
  logic [1:0]  read_line;
  logic [7:0]  read_address [3];
  logic        write_due;
  logic [7:0]  write_address;
  logic        memory_enable;
  logic [7:0]  memory_address;
  logic [255:0] write_word;
  logic [255:0] read_data [VIEWS];

  assign stream_read = accept & (hsub_view_pixel[2:0] == 3'd7) & ~first_line;
  assign read_issue = (|initial_read) | stream_read;

  always_comb begin
    if (initial_read[0]) begin
      read_line = 2'd0;
    end else if (initial_read[1]) begin
      read_line = 2'd1;
    end else if (initial_read[2]) begin
      read_line = 2'd2;
    end else begin
      read_line = hsub_channel;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      initial_read <= 3'b000;
    end else if (pass_start) begin
      initial_read <= pass_first_line ? 3'b000 : 3'b001;
    end else begin
      initial_read <= {initial_read[1:0], 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      read_address[0] <= line_held[0] ? slot_base(pass_slot == 2'd0 ? 2'd2 : pass_slot - 2'd1) : 8'd0;
      read_address[1] <= line_held[1] ? slot_base(pass_slot == 2'd2 ? 2'd0 : pass_slot + 2'd1) : 8'd0;
      read_address[2] <= line_held[2] ? slot_base(pass_slot) : 8'd0;
      write_address <= slot_base(pass_slot);
    end else begin
      if (read_issue) begin
        read_address[read_line] <= read_address[read_line] + 8'd1;
      end
      if (write_due) begin
        write_address <= write_address + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_due <= 1'b0;
    end else begin
      write_due <= accept & (((hsub_view_pixel[2:0] == 3'd7) & (hsub_channel == 2'd2)) | hsub_last);
    end
  end

  // No macro is touched while the synchronised reset is high, so a subpixel taken just
  // before the reset acts writes nothing
  assign memory_enable = (read_issue | write_due) & ~reset;
  assign memory_address = write_due ? write_address : read_address[read_line];

  for (genvar v = 0; v < VIEWS; v++) begin : g_line_mem
    vse_sram_256x256 u_ram (
      .clk   (clk),
      .ce    (memory_enable & view_select[v]),
      .we    (write_due),
      .addr  (memory_address),
      .wdata (write_word),
      .rdata (read_data[v])
    );
  end

  // READ CAPTURE
  // Read data is taken in the cycle it returns, stalled or not. The two last view pixels of
  // the word it replaces stay in a tail, since subpixels already past stage 0 can still
  // need them.
  logic         return_valid;
  logic [1:0]   return_line;
  logic         return_parity;
  logic [239:0] returned_word;
  logic [239:0] current_word [3];
  logic [59:0]  tail_pixels [3];
  logic [2:0]   word_parity;    // low bit of the word index in current_word

  always_ff @(posedge clk) begin
    if (reset) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= read_issue;
    end
    return_line <= read_line;
    return_parity <= (initial_read == 3'b000) & ~hsub_view_pixel[3];
  end

  always_comb begin
    returned_word = 240'd0;
    for (int v = 0; v < VIEWS; v++) begin
      returned_word = returned_word | (read_data[v][239:0] & {240{view_select[v]}});
    end
  end

  for (genvar k = 0; k < 3; k++) begin : g_stored_line
    logic         capture_clock;
    logic [239:0] word;
    logic [59:0]  tail;
    logic         parity;

    vse_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      ((return_valid & (return_line == 2'(k))) | reset),
      .test_enable (scan_en),
      .gated_clk   (capture_clock)
    );

    always_ff @(posedge capture_clock) begin
      word <= returned_word;
      tail <= word[239:180];
      parity <= return_parity;
    end

    assign current_word[k] = word;
    assign tail_pixels[k] = tail;
    assign word_parity[k] = parity;
  end

  // WRITE STAGING
  // Subpixel c of view pixel j lands in bits 30 (j mod 8) + 10 c of the line's word j / 8.
  logic [7:0]  pixel_hit;
  logic [2:0]  channel_hit;

  for (genvar s = 0; s < 8; s++) begin : g_pixel_hit
    assign pixel_hit[s] = hsub_view_pixel[2:0] == 3'(s);
  end

  for (genvar c = 0; c < 3; c++) begin : g_channel_hit
    assign channel_hit[c] = hsub_channel == 2'(c);
  end

  for (genvar i = 0; i < 24; i++) begin : g_staging
    logic       staging_clock;
    logic [9:0] value;

    vse_clock_gate u_staging_gate (
      .clk         (clk),
      .enable      ((accept & pixel_hit[i/3] & channel_hit[i%3]) | reset),
      .test_enable (scan_en),
      .gated_clk   (staging_clock)
    );

    always_ff @(posedge staging_clock) begin
      value <= hsub_value;
    end

    assign write_word[10*i +: 10] = value;
  end

  assign write_word[255:240] = 16'd0;

  // STAGE 1: SITES AND COEFFICIENT
  logic        pipe_clock;
  logic        site_valid;
  logic [1:0]  site_channel;
  logic [9:0]  site_value;
  logic [13:0] site_column;
  logic        site_off_panel;
  logic        site_first;
  logic        site_last;
  logic [3:0]  site_low [3];    // low bits of max(j - o_k, 0)
  logic [31:0] site_coef;
  logic        nonzero_pixel;
  logic [3:0]  channel_vphase;

  assign nonzero_pixel = hsub_view_pixel != 10'd0;
  assign channel_vphase = view_vphase[4*hsub_channel +: 4];

  vse_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (advance | reset),
    .test_enable (scan_en),
    .gated_clk   (pipe_clock)
  );

  always_ff @(posedge pipe_clock) begin
    if (reset) begin
      site_valid <= 1'b0;
    end else begin
      site_valid <= hsub_valid;
    end
    site_channel <= hsub_channel;
    site_value <= hsub_value;
    site_column <= hsub_column;
    site_off_panel <= hsub_off_panel;
    site_first <= hsub_index == 11'd0;
    site_last <= hsub_last;
    for (int k = 0; k < 3; k++) begin
      site_low[k] <= hsub_view_pixel[3:0] - {3'd0, site_offset[k] & nonzero_pixel};
    end
    site_coef <= cfg_vcoef[32*channel_vphase +: 32];
  end

  // STAGE 2: TAPS
  // A site whose word parity differs from the held word is in the word before it, at view
  // pixel 6 or 7, which the tail holds.
  logic [9:0]  held_tap [3];
  logic        tap_valid;
  logic [1:0]  tap_channel;
  logic [39:0] tap_values;      // tap 0 (line n - 3) in the low bits, tap 3 (line n) on top
  logic [31:0] tap_coef;
  logic [13:0] tap_column;
  logic        tap_off_panel;
  logic        tap_first;
  logic        tap_last;

  for (genvar k = 0; k < 3; k++) begin : g_held_tap
    logic [29:0] word_pixel;
    logic [29:0] tail_pixel;
    logic        from_tail;

    assign word_pixel = current_word[k][30*site_low[k][2:0] +: 30];
    assign tail_pixel = tail_pixels[k][30*site_low[k][0] +: 30];
    assign from_tail = site_low[k][3] ^ word_parity[k];

    always_comb begin
      if (first_line) begin
        held_tap[k] = site_value;
      end else if (from_tail) begin
        held_tap[k] = tail_pixel[10*site_channel +: 10];
      end else begin
        held_tap[k] = word_pixel[10*site_channel +: 10];
      end
    end
  end

  always_ff @(posedge pipe_clock) begin
    if (reset) begin
      tap_valid <= 1'b0;
    end else begin
      tap_valid <= site_valid;
    end
    tap_channel <= site_channel;
    tap_values <= {site_value, held_tap[0], held_tap[1], held_tap[2]};
    tap_coef <= site_coef;
    tap_column <= site_column;
    tap_off_panel <= site_off_panel;
    tap_first <= site_first;
    tap_last <= site_last;
  end

  // STAGES 3 AND 4: FILTER
  logic        sum_valid;
  logic [1:0]  sum_channel;
  logic [13:0] sum_column;
  logic        sum_off_panel;
  logic        sum_first;
  logic        sum_last;

  vse_tap_sum u_tap_sum (
    .clk   (pipe_clock),
    .taps  (tap_values),
    .coef  (tap_coef),
    .value (vsub_value)
  );

  always_ff @(posedge pipe_clock) begin
    if (reset) begin
      sum_valid <= 1'b0;
      vsub_valid <= 1'b0;
    end else begin
      sum_valid <= tap_valid;
      vsub_valid <= sum_valid;
    end
    sum_channel <= tap_channel;
    sum_column <= tap_column;
    sum_off_panel <= tap_off_panel;
    sum_first <= tap_first;
    sum_last <= tap_last;
    vsub_channel <= sum_channel;
    vsub_column <= sum_column;
    vsub_off_panel <= sum_off_panel;
    vsub_first <= sum_first;
    vsub_last <= sum_last;
  end

endmodule
