`timescale 1ns/1ps

module vse_accum_probe #(
  parameter int ENTRIES = 12
) (
  input logic                 clk,
  input logic                 rst_n,
  input logic                 reset,
  input logic                 stall,
  input logic                 pass_active,
  input logic                 output_taken,

  input logic [3:0]           lane_enable,
  input logic [4*ENTRIES-1:0] write_select,

  input logic                 slot_enable,
  input logic                 pixel_slot,
  input logic                 extra_slot,
  input logic                 off_line,
  input logic signed [13:0]   near,
  input logic [10:0]          last_position,
  input logic [15:0]          weight,
  input logic [3:0]           dropped
);

  // ENTRY WRITES
  logic [ENTRIES-1:0] written;
  logic [ENTRIES-1:0] written_before = '0;
  logic               collision;

  always_comb begin
    written = '0;
    collision = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (lane_enable[k]) begin
        collision = collision | (|(written & write_select[k*ENTRIES +: ENTRIES]));
        written = written | write_select[k*ENTRIES +: ENTRIES];
      end
    end
  end

  // TAP CAUSES AT THE STEP STAGE
  logic [3:0] outside;
  logic [3:0] zero_weight;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      logic signed [13:0] position;
      position = near + 14'(t);
      outside[t] = (position < 0) || (position > $signed({3'b000, last_position}));
      zero_weight[t] = weight[4*t +: 4] == 4'd0;
    end
  end

  // SLOT MIRROR
  // These flops load with the splat's slot register. A slot counts once, in
  // the first cycle without stall after it was loaded, because a stalled slot
  // is held and written only once released.
  logic       slot_fresh = 1'b0;
  logic       slot_pixel = 1'b0;
  logic       slot_extra = 1'b0;
  logic       slot_off_line = 1'b0;
  logic [3:0] slot_outside = '0;
  logic [3:0] slot_zero_weight = '0;
  logic [3:0] slot_dropped = '0;

  always_ff @(posedge clk) begin
    if (slot_enable) begin
      slot_pixel <= pixel_slot & ~reset;
      slot_extra <= extra_slot & ~reset;
      slot_off_line <= off_line;
      slot_outside <= outside;
      slot_zero_weight <= zero_weight;
      slot_dropped <= dropped;
    end
    if (reset)
      slot_fresh <= 1'b0;
    else if (slot_enable)
      slot_fresh <= 1'b1;
    else if (~stall)
      slot_fresh <= 1'b0;
  end

  // COUNTS
  longint active_cycles = 0;
  longint output_beats = 0;
  longint four_lane_cycles = 0;
  longint rewrite_cycles = 0;
  longint collision_cycles = 0;
  longint stall_cycles = 0;
  longint pixel_slots = 0;
  longint upstep_slots = 0;
  longint line_end_slots = 0;                // some tap outside 0 to W - 1
  longint outside_slots = 0;                 // every tap outside 0 to W - 1
  longint off_line_slots = 0;
  longint zero_weight_slots = 0;
  longint dropped_slots = 0;
  longint unexplained_slots = 0;

  always @(posedge clk) begin
    int lanes;

    lanes = $countones(lane_enable);
    if (rst_n && pass_active)
      active_cycles++;
    if (rst_n && output_taken)
      output_beats++;

    if (!reset) begin
      if (lanes == 4)
        four_lane_cycles++;
      if (|(written & written_before))
        rewrite_cycles++;
      if (collision)
        collision_cycles++;
      if (stall)
        stall_cycles++;

      if (slot_fresh && !stall && slot_extra) begin
        upstep_slots++;
      end else if (slot_fresh && !stall && slot_pixel) begin
        pixel_slots++;
        if (lanes < 4) begin
          if (slot_off_line)
            off_line_slots++;
          else if (&slot_outside)
            outside_slots++;
          else if (|slot_outside)
            line_end_slots++;
          else if (|slot_zero_weight)
            zero_weight_slots++;
          else if (|slot_dropped)
            dropped_slots++;
          else
            unexplained_slots++;
        end
      end
    end

    written_before <= written;
  end

  // REPORT
  final begin
    $display("PROBE active_cycles %0d", active_cycles);
    $display("PROBE output_beats %0d", output_beats);
    $display("PROBE four_lane_cycles %0d", four_lane_cycles);
    $display("PROBE rewrite_cycles %0d", rewrite_cycles);
    $display("PROBE collision_cycles %0d", collision_cycles);
    $display("PROBE stall_cycles %0d", stall_cycles);
    $display("PROBE pixel_slots %0d", pixel_slots);
    $display("PROBE upstep_slots %0d", upstep_slots);
    $display("PROBE line_end_slots %0d", line_end_slots);
    $display("PROBE outside_slots %0d", outside_slots);
    $display("PROBE off_line_slots %0d", off_line_slots);
    $display("PROBE zero_weight_slots %0d", zero_weight_slots);
    $display("PROBE dropped_slots %0d", dropped_slots);
    $display("PROBE unexplained_slots %0d", unexplained_slots);
  end

endmodule
