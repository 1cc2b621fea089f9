// Horizontal polyphase filter from normalized source positions onto the view's sites.
module vse_hfilter (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         stall,

  input  logic         pass_start,
  input  logic [2:0]   pass_view,
  input  logic [17:0]  pass_phi,

  input  logic [10:0]  cfg_width,
  input  logic [511:0] cfg_hcoef,
  input  logic [125:0] cfg_hoffset,

  input  logic         norm_valid,
  input  logic [10:0]  norm_pos,
  input  logic [29:0]  norm_color,
  input  logic         norm_last,

  output logic         hsub_valid,
  output logic [10:0]  hsub_index,
  output logic [9:0]   hsub_view_pixel,
  output logic [1:0]   hsub_channel,
  output logic [9:0]   hsub_value,
  output logic [13:0]  hsub_column,
  output logic         hsub_off_panel,
  output logic         hsub_last
);

  // The newest tap of channel c lies tap_delay[c] positions behind the newest position, so
  // the history reaches eleven positions back and each channel keeps its three older taps.
  localparam int HISTORY = 12;

  logic advance;

  assign advance = ~stall;

  // PASS SETUP
  // Site j of channel c samples q = 48 j + site_offset[c] in 1/16 pixel. The offset splits
  // into a tap delay and a coefficient phase, both fixed for the pass.
  logic [20:0] view_hoffset;
  logic [6:0]  phase_rounded;
  logic [7:0]  site_offset [3];   // signed, -64 to 127
  logic        setup;
  logic [3:0]  tap_delay [3];     // 7 - floor(site_offset / 16), 0 to 11
  logic [6:0]  column_offset [3]; // signed, (3 site_offset + 20) >>> 3
  logic [13:0] column_limit;      // 6 W - 1
  logic [12:0] column_limit_half; // 3 W - 1: 6 W - 1 is always odd, so its lowest bit is a constant

  always_comb begin
    case (pass_view)
      3'd0: view_hoffset = cfg_hoffset[20:0];
      3'd1: view_hoffset = cfg_hoffset[41:21];
      3'd2: view_hoffset = cfg_hoffset[62:42];
      3'd3: view_hoffset = cfg_hoffset[83:63];
      3'd4: view_hoffset = cfg_hoffset[104:84];
      3'd5: view_hoffset = cfg_hoffset[125:105];
      default: view_hoffset = 21'd0;
    endcase
  end

  assign phase_rounded = {1'b0, pass_phi[17:12]} + {6'd0, pass_phi[11]};

  // The sequencer holds pass_start through a stall, so loading on it is repeated at worst
  always_ff @(posedge clk) begin
    if (pass_start) begin
      for (int c = 0; c < 3; c++) begin
        site_offset[c] <= {1'b0, phase_rounded} + {view_hoffset[7*c+6], view_hoffset[7*c +: 7]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      setup <= 1'b0;
    end else begin
      setup <= pass_start;
    end
  end

  for (genvar c = 0; c < 3; c++) begin : g_channel_setup
    logic signed [9:0] column_sum;

    assign column_sum = 10'(signed'(site_offset[c])) * 10'sd3 + 10'sd20;

    always_ff @(posedge clk) begin
      if (setup) begin
        tap_delay[c] <= 4'd7 - site_offset[c][7:4];
        column_offset[c] <= column_sum[9:3];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (setup) begin
      column_limit_half <= {1'b0, cfg_width, 1'b0} + {2'b00, cfg_width} - 13'd1;
    end
  end

  assign column_limit = {column_limit_half, 1'b1};

  // POSITION HISTORY
  // Position W - 1 is repeated seven times after the line, so the taps past the end clamp
  // without any address arithmetic. Taps before position 0 are replaced at the select.
  logic        arrive;
  logic        line_start;
  logic        replicate;
  logic        shift;
  logic [2:0]  tail_count;
  logic        history_clock;
  logic [29:0] history [HISTORY];   // history[k] holds position p - k
  logic [9:0]  newest_tap [3];
  logic [9:0]  older_tap [3][3];    // taps 2, 1 and 0 of each channel

  assign arrive = norm_valid & advance;
  assign line_start = norm_valid & (norm_pos == 11'd0);
  assign replicate = (tail_count != 3'd0) & advance;
  assign shift = arrive | replicate;

  vse_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (shift | reset),
    .test_enable (scan_en),
    .gated_clk   (history_clock)
  );

  always_ff @(posedge history_clock) begin
    if (norm_valid) begin
      history[0] <= norm_color;
    end
    for (int k = 1; k < HISTORY; k++) begin
      history[k] <= history[k-1];
    end
  end

  for (genvar c = 0; c < 3; c++) begin : g_channel_taps
    assign newest_tap[c] = history[tap_delay[c]][10*c +: 10];

    always_ff @(posedge history_clock) begin
      older_tap[c][0] <= newest_tap[c];
      older_tap[c][1] <= older_tap[c][0];
      older_tap[c][2] <= older_tap[c][1];
    end
  end

  logic        first_clock;
  logic [29:0] first_color;

  vse_clock_gate u_first_gate (
    .clk         (clk),
    .enable      ((line_start & advance) | reset),
    .test_enable (scan_en),
    .gated_clk   (first_clock)
  );

  always_ff @(posedge first_clock) begin
    first_color <= norm_color;
  end

  // SITE TRIGGER
  // Site j is complete when position 3 j + 9 arrives, whatever the channel offsets. A
  // PHASE0 of 3 pixels or more puts the last tap of line 0 there.
  logic        pipe_clock;
  logic [3:0]  countdown;       // positions still to come before the next site
  logic [1:0]  sites_seen;      // saturates at 2
  logic        trigger;
  logic        trigger_last;

  vse_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (advance | reset),
    .test_enable (scan_en),
    .gated_clk   (pipe_clock)
  );

  always_ff @(posedge pipe_clock) begin
    if (reset) begin
      tail_count <= 3'd0;
      trigger <= 1'b0;
      trigger_last <= 1'b0;
    end else begin
      trigger <= shift & ~line_start & (countdown == 4'd0);
      trigger_last <= replicate & (tail_count == 3'd1);
      if (arrive & norm_last) begin
        tail_count <= 3'd7;
      end else if (replicate) begin
        tail_count <= tail_count - 3'd1;
      end
    end
  end

  always_ff @(posedge pipe_clock) begin
    if (line_start) begin
      countdown <= 4'd8;
    end else if (shift & (countdown == 4'd0)) begin
      countdown <= 4'd2;
    end else if (shift) begin
      countdown <= countdown - 4'd1;
    end
  end

  always_ff @(posedge pipe_clock) begin
    if (line_start) begin
      sites_seen <= 2'd0;
    end else if (trigger & ~sites_seen[1]) begin
      sites_seen <= sites_seen + 2'd1;
    end
  end

  // SNAPSHOT
  // The three channels of a site leave one a cycle, and the next site triggers three
  // positions later at the earliest, so one snapshot is enough.
  logic        snapshot_clock;
  logic [39:0] snapshot_taps [3];   // tap t of channel c in bits 10 t + 9 : 10 t
  logic [1:0]  snapshot_site;       // site 0, site 1 or later
  logic        snapshot_last;
  logic [2:0]  emit;                // one-hot channel going to the filter

  vse_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      ((trigger & advance) | reset),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    for (int c = 0; c < 3; c++) begin
      snapshot_taps[c] <= {newest_tap[c], older_tap[c][0], older_tap[c][1], older_tap[c][2]};
    end
    snapshot_site <= sites_seen;
    snapshot_last <= trigger_last;
  end

  always_ff @(posedge pipe_clock) begin
    if (reset) begin
      emit <= 3'b000;
    end else if (trigger) begin
      emit <= 3'b001;
    end else begin
      emit <= {emit[1:0], 1'b0};
    end
  end

  // TAP AND COEFFICIENT SELECT
  // Sites 0 and 1 can reach before position 0, and those taps take position 0 instead.
  // Tap t of site j lies at 3 j + floor(site_offset / 16) - 1 + t.
  logic [1:0]        emit_channel;
  logic [7:0]        emit_offset;
  logic signed [3:0] emit_shift;
  logic [3:0]        before_line;
  logic [9:0]        first_sample;
  logic [39:0]       emit_taps;
  logic              select_valid;
  logic [1:0]        select_channel;
  logic [39:0]       select_taps;
  logic [31:0]       select_coef;
  logic              select_last;

  assign emit_channel = {emit[2], emit[1]};
  assign emit_offset = site_offset[emit_channel];
  assign emit_shift = emit_offset[7:4];
  assign first_sample = first_color[10*emit_channel +: 10];

  for (genvar t = 0; t < 4; t++) begin : g_before_line
    always_comb begin
      case (snapshot_site)
        2'd0: before_line[t] = emit_shift <= 4'sd0 - 4'(t);
        2'd1: before_line[t] = emit_shift <= -4'sd3 - 4'(t);
        default: before_line[t] = 1'b0;
      endcase
    end

    assign emit_taps[10*t +: 10] = before_line[t] ? first_sample : snapshot_taps[emit_channel][10*t +: 10];
  end

  always_ff @(posedge pipe_clock) begin
    if (reset) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= |emit;
    end
    select_channel <= emit_channel;
    select_taps <= emit_taps;
    select_coef <= cfg_hcoef[32*emit_offset[3:0] +: 32];
    select_last <= snapshot_last & emit[2];
  end

  // FILTER AND COLUMN
  logic              sum_valid;
  logic [1:0]        sum_channel;
  logic [13:0]       sum_column;
  logic              sum_off_panel;
  logic              sum_last;
  logic [13:0]       column_base;     // 18 j of the site at the select stage
  logic signed [14:0] column_raw;

  vse_tap_sum u_tap_sum (
    .clk   (pipe_clock),
    .taps  (select_taps),
    .coef  (select_coef),
    .value (hsub_value)
  );

  assign column_raw = $signed({1'b0, column_base}) + 15'(signed'(column_offset[select_channel]));

  always_ff @(posedge pipe_clock) begin
    if (line_start) begin
      column_base <= 14'd0;
    end else if (select_valid & (select_channel == 2'd2)) begin
      column_base <= column_base + 14'd18;
    end
  end

  always_ff @(posedge pipe_clock) begin
    if (reset) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= select_valid;
    end
    sum_channel <= select_channel;
    if (column_raw < 0) begin
      sum_column <= 14'd0;
      sum_off_panel <= 1'b1;
    end else if (column_raw[13:0] > column_limit) begin
      sum_column <= column_limit;
      sum_off_panel <= 1'b1;
    end else begin
      sum_column <= column_raw[13:0];
      sum_off_panel <= 1'b0;
    end
    sum_last <= select_last;
  end

  // OUTPUT
  // The index and view pixel count the subpixels already sent, from all ones at the start
  // of the line.
  always_ff @(posedge pipe_clock) begin
    if (reset) begin
      hsub_valid <= 1'b0;
    end else begin
      hsub_valid <= sum_valid;
    end
    if (line_start) begin
      hsub_index <= '1;
      hsub_view_pixel <= '1;
    end else if (sum_valid) begin
      hsub_index <= hsub_index + 11'd1;
      if (sum_channel == 2'd0) begin
        hsub_view_pixel <= hsub_view_pixel + 10'd1;
      end
    end
    hsub_channel <= sum_channel;
    hsub_column <= sum_column;
    hsub_off_panel <= sum_off_panel;
    hsub_last <= sum_last;
  end

endmodule
