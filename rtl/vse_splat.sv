// Splat of warped pixels into the window slots of the accumulator register file.
module vse_splat #(
  parameter int ACCUM_ENTRIES = 12
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,
  input  logic                       stall,

  input  logic                       pass_start,
  input  logic [2:0]                 pass_view,
  input  logic [47:0]                cfg_lead,
  input  logic [10:0]                cfg_width,
  input  logic [7:0]                 cfg_tolerance,
  input  logic [255:0]               cfg_splat_kernel,

  input  logic                       warp_valid,
  input  logic                       warp_last,
  input  logic [29:0]                warp_color,
  input  logic [7:0]                 warp_depth,
  input  logic [15:0]                warp_x2q,
  input  logic                       warp_off_line,

  output logic                       slot_enable,       // clock enable of the slot register
  output logic                       slot_drain,        // clear the drain entry
  output logic [ACCUM_ENTRIES-1:0]   slot_drain_entry,
  output logic                       slot_drain_valid,  // drained position is in the line
  output logic [10:0]                slot_drain_pos,
  output logic                       slot_drain_last,
  output logic [3:0]                 slot_tap_write,
  output logic [4*ACCUM_ENTRIES-1:0] tap_select,        // next tap entries, registered in the register file
  output logic [3:0]                 slot_tap_empty,    // tap on the entry drained in this slot
  output logic [167:0]               slot_tap_product,
  output logic [15:0]                slot_tap_weight,
  output logic [27:0]                slot_tap_limit,    // largest weight sum that still accumulates
  output logic [7:0]                 slot_depth,
  output logic [7:0]                 slot_depth_low,    // an entry below this depth is replaced
  output logic [7:0]                 slot_depth_high,   // an entry above this depth hides the tap

  output logic                       hold,
  output logic                       predrain_busy,
  output logic                       accum_done,
  output logic                       ev_tap_dropped
);

  localparam int ENTRIES = ACCUM_ENTRIES;
  localparam int INDEX_BITS = $clog2(ACCUM_ENTRIES);

  // Positions and offsets are 14-bit signed. Taps reach -2049 to 2049, and
  // the drain position stays between -129 and 2W, because extra slots stop
  // once the window reaches W - 1 and every pixel slot then adds at most one.
  logic signed [13:0]  next_drain;      // D + 1, the next position to drain
  logic [INDEX_BITS-1:0] next_entry;    // entry of next_drain
  logic [ENTRIES-1:0]  drain_select;    // one-hot of next_entry
  logic [6:0]          predrain_left;
  logic                tail_active;
  logic [10:0]         last_position;   // W - 1

  logic                upstream_advance;
  logic                drains;

  assign upstream_advance = ~stall & ~hold;

  // TAP STAGE

  logic signed [13:0] input_near;
  logic signed [13:0] input_far;
  logic signed [13:0] input_reach;     // min(far, W - 1)
  logic [3:0]         input_phase;
  logic [15:0]        input_weight;
  logic [3:0]         input_candidate;

  assign input_near = 14'($signed(warp_x2q[15:4])) - 14'sd1;
  assign input_far = input_near + 14'sd3;
  assign input_reach = (input_far > $signed({3'b000, last_position})) ? $signed({3'b000, last_position}) : input_far;
  assign input_phase = warp_x2q[3:0];
  assign input_weight = cfg_splat_kernel[16*input_phase +: 16];

  // Taps outside the line and taps of zero weight are never written
  for (genvar t = 0; t < 4; t++) begin : g_input_tap
    logic signed [13:0] position;
    logic               in_line;

    assign position = input_near + 14'(t);
    assign in_line = ~position[13] & (position[12:0] <= 13'(last_position));
    assign input_candidate[t] = warp_valid & ~warp_off_line & in_line & (input_weight[4*t +: 4] != 4'd0);
  end

  logic        tap_clock;
  logic        tap_valid;
  logic        tap_last;
  logic        tap_off_line;
  logic [29:0] tap_color;
  logic [7:0]  tap_depth;
  logic signed [13:0] tap_near;
  logic signed [13:0] tap_reach;
  logic [15:0] tap_weight;
  logic [3:0]  tap_candidate;

  vse_clock_gate u_tap_gate (
    .clk         (clk),
    .enable      ((upstream_advance & (warp_valid | tap_valid)) | reset),
    .test_enable (scan_en),
    .gated_clk   (tap_clock)
  );

  always_ff @(posedge tap_clock) begin
    if (reset) begin
      tap_valid <= 1'b0;
    end else begin
      tap_valid <= warp_valid;
    end
    tap_last <= warp_last;
    tap_off_line <= warp_off_line;
    tap_color <= warp_color;
    tap_depth <= warp_depth;
    tap_near <= input_near;
    tap_reach <= input_reach;
    tap_weight <= input_weight;
    tap_candidate <= input_candidate;
  end

  // STEP STAGE

  logic        step_clock;
  logic        step_valid;
  logic        step_last;
  logic        step_off_line;
  logic [29:0] step_color;
  logic [7:0]  step_depth;
  logic signed [13:0] step_near;
  logic signed [13:0] step_reach;
  logic [15:0] step_weight;
  logic [3:0]  step_candidate;

  vse_clock_gate u_step_gate (
    .clk         (clk),
    .enable      ((upstream_advance & (tap_valid | step_valid)) | reset),
    .test_enable (scan_en),
    .gated_clk   (step_clock)
  );

  always_ff @(posedge step_clock) begin
    if (reset) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= tap_valid;
    end
    step_last <= tap_last;
    step_off_line <= tap_off_line;
    step_color <= tap_color;
    step_depth <= tap_depth;
    step_near <= tap_near;
    step_reach <= tap_reach;
    step_weight <= tap_weight;
    step_candidate <= tap_candidate;
  end

  // UP-STEP LOOKAHEAD

  // A pixel needs e = min(far, W - 1) - (D + 1 + N) extra slots before its
  // own. Hold is set for the pixel entering the step stage from the window
  // that this cycle's slot leaves, and stays set while the pixel held there
  // still needs a slot after this one, so that hold comes straight from a flop.
  logic signed [13:0] tap_offset;
  logic               tap_upstep;
  logic signed [13:0] step_offset;
  logic               step_upstep;

  assign tap_offset = tap_reach - next_drain;
  assign tap_upstep = tap_valid & ~tap_off_line & (drains ? (tap_offset > 14'(ENTRIES + 1)) : (tap_offset > 14'(ENTRIES)));
  assign step_offset = step_reach - next_drain;
  assign step_upstep = step_offset > 14'(ENTRIES + 1);

  always_ff @(posedge clk) begin
    if (reset) begin
      hold <= 1'b0;
    end else if (~stall) begin
      hold <= hold ? step_upstep : tap_upstep;
    end
  end

  // Slot kinds
  logic signed [13:0] offset;          // near - (D + 1)
  logic               down_step;
  logic               pixel_slot;
  logic               extra_slot;
  logic               predrain_slot;
  logic               tail_slot;
  logic               drain_in_line;

  assign offset = step_near - next_drain;
  assign down_step = ~step_off_line & (offset <= 14'sd0);
  assign pixel_slot = step_valid & ~hold;
  assign extra_slot = step_valid & hold;
  assign predrain_slot = predrain_left != 7'd0;
  assign tail_slot = tail_active & (next_drain <= $signed({3'b000, last_position}));
  assign drains = predrain_slot | extra_slot | tail_slot | (pixel_slot & ~down_step);
  assign drain_in_line = ~next_drain[13] & (next_drain[12:0] <= 13'(last_position));

  // Window flags
  // Offsets count from next_drain. A slot that drains has the window at
  // offsets 1 to N. It drains only when the near offset is at least 1, and the
  // extra slots before it bring min(far, W - 1) to offset N at most, so its
  // in-line taps are never late and never beyond the window. A down-step keeps
  // offsets 0 to N - 1 with the near offset at most 0, so its taps can only be
  // late.
  logic [3:0] in_window;
  logic [3:0] tap_write;
  logic [3:0] tap_drop;
  logic [3:0] tap_empty;

  for (genvar k = 0; k < 4; k++) begin : g_window
    localparam logic signed [13:0] LATE = 14'(-k - 1);
    localparam logic signed [13:0] FAR_END = 14'(ENTRIES - k);

    assign in_window[k] = ~down_step | (offset > LATE);
    assign tap_write[k] = pixel_slot & step_candidate[k] & in_window[k];
    assign tap_drop[k] = pixel_slot & step_candidate[k] & ~in_window[k];
    assign tap_empty[k] = ~down_step & (offset == FAR_END);
  end

  // Tap entries
  // A tap is written only with an offset from 0 to N, so the running index of
  // next_drain moved by that offset wraps at most once. Each tap decodes its
  // own entry, which keeps the fanout of every select flop to one lane. The
  // select flops sit in the register file, next to their loads.
  for (genvar k = 0; k < 4; k++) begin : g_tap_entry
    logic [7:0]            entry_sum;
    logic [INDEX_BITS-1:0] entry_wrapped;
    logic [INDEX_BITS-1:0] entry;

    assign entry_sum = 8'(next_entry) + offset[7:0] + 8'(k);
    assign entry_wrapped = entry_sum[INDEX_BITS-1:0] - INDEX_BITS'(ENTRIES);
    assign entry = (entry_sum >= 8'(ENTRIES)) ? entry_wrapped : entry_sum[INDEX_BITS-1:0];
    assign tap_select[k*ENTRIES +: ENTRIES] = ENTRIES'(1) << entry;
  end

  // Products, limits and depth bounds
  logic [167:0] tap_product;
  logic [27:0]  tap_limit;
  logic [8:0]   depth_difference;
  logic [8:0]   depth_total;
  logic [7:0]   depth_low;
  logic [7:0]   depth_high;

  for (genvar k = 0; k < 4; k++) begin : g_tap_product
    for (genvar c = 0; c < 3; c++) begin : g_channel
      assign tap_product[42*k+14*c +: 14] = 14'(step_color[10*c +: 10]) * 14'(step_weight[4*k +: 4]);
    end
    assign tap_limit[7*k +: 7] = 7'd64 - 7'(step_weight[4*k +: 4]);
  end

  assign depth_difference = {1'b0, step_depth} - {1'b0, cfg_tolerance};
  assign depth_total = {1'b0, step_depth} + {1'b0, cfg_tolerance};
  assign depth_low = depth_difference[8] ? 8'd0 : depth_difference[7:0];
  assign depth_high = depth_total[8] ? 8'd255 : depth_total[7:0];

  // SLOT REGISTER

  logic slot_clock;

  assign slot_enable = (~stall & (drains | step_valid | slot_drain | (|slot_tap_write))) | reset;

  vse_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (slot_enable),
    .test_enable (scan_en),
    .gated_clk   (slot_clock)
  );

  always_ff @(posedge slot_clock) begin
    if (reset) begin
      slot_drain <= 1'b0;
      slot_drain_valid <= 1'b0;
      slot_tap_write <= 4'd0;
    end else begin
      slot_drain <= drains;
      slot_drain_valid <= drains & drain_in_line;
      slot_tap_write <= tap_write;
    end
    slot_drain_entry <= drain_select;
    slot_drain_pos <= next_drain[10:0];
    slot_drain_last <= next_drain[10:0] == last_position;
    slot_tap_empty <= tap_empty;
    slot_tap_product <= tap_product;
    slot_tap_weight <= step_weight;
    slot_tap_limit <= tap_limit;
    slot_depth <= step_depth;
    slot_depth_low <= depth_low;
    slot_depth_high <= depth_high;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ev_tap_dropped <= 1'b0;
    end else begin
      ev_tap_dropped <= ~stall & (|tap_drop);
    end
  end

  // WINDOW STATE

  // Entries are counted from the pass's first drain position, which is entry
  // 0, so position p sits in entry p mod N up to a rotation that no port can
  // see. Only the running index is kept, since N need not be a power of two.
  logic signed [7:0]  lead;
  logic signed [13:0] lead_drain;      // L0 - 1
  logic signed [13:0] start_drain;
  logic [6:0]         start_predrain;
  logic [6:0]         predrain_next;
  logic               state_clock;

  assign lead = $signed(cfg_lead[8*pass_view +: 8]);
  assign lead_drain = 14'(lead) - 14'sd1;
  assign start_drain = (lead >= 8'sd2) ? 14'sd0 : lead_drain;
  assign start_predrain = (lead < 8'sd2) ? 7'd0 : (11'(lead - 8'sd1) > cfg_width) ? 7'(cfg_width) : 7'(lead - 8'sd1);
  assign predrain_next = predrain_left - 7'(predrain_slot);

  vse_clock_gate u_state_gate (
    .clk         (clk),
    .enable      ((~stall & (drains | step_valid | tail_active)) | pass_start | reset),
    .test_enable (scan_en),
    .gated_clk   (state_clock)
  );

  always_ff @(posedge state_clock) begin
    if (reset) begin
      predrain_left <= 7'd0;
      predrain_busy <= 1'b0;
      tail_active <= 1'b0;
      accum_done <= 1'b1;
    end else if (pass_start) begin
      next_drain <= start_drain;
      next_entry <= '0;
      drain_select <= ENTRIES'(1);
      predrain_left <= start_predrain;
      predrain_busy <= start_predrain > 7'd8;
      tail_active <= 1'b0;
      accum_done <= 1'b0;
      last_position <= cfg_width - 11'd1;
    end else begin
      // The last pre-drain slot moves straight to L0 - 1, past positions
      // beyond the line that would emit nothing. The register file is empty
      // then, so the entry count may go on from anywhere.
      if (predrain_slot & (predrain_left == 7'd1)) begin
        next_drain <= lead_drain;
      end else if (drains) begin
        next_drain <= next_drain + 14'sd1;
      end
      if (drains) begin
        next_entry <= (next_entry == INDEX_BITS'(ENTRIES - 1)) ? '0 : next_entry + 1'b1;
        drain_select <= {drain_select[ENTRIES-2:0], drain_select[ENTRIES-1]};
      end
      predrain_left <= predrain_next;
      predrain_busy <= predrain_next > 7'd8;
      if (pixel_slot & step_last) begin
        tail_active <= 1'b1;
      end
      if (tail_active & ~tail_slot) begin
        tail_active <= 1'b0;
        accum_done <= 1'b1;
      end
    end
  end

endmodule
