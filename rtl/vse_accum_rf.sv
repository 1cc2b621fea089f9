// Accumulator register file with four tap lanes and the drain port.
module vse_accum_rf #(
  parameter int ACCUM_ENTRIES = 12
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,
  input  logic                       stall,

  input  logic                       slot_enable,
  input  logic                       slot_drain,
  input  logic [ACCUM_ENTRIES-1:0]   slot_drain_entry,
  input  logic                       slot_drain_valid,
  input  logic [10:0]                slot_drain_pos,
  input  logic                       slot_drain_last,
  input  logic [3:0]                 slot_tap_write,
  input  logic [4*ACCUM_ENTRIES-1:0] tap_select,
  input  logic [3:0]                 slot_tap_empty,
  input  logic [167:0]               slot_tap_product,
  input  logic [15:0]                slot_tap_weight,
  input  logic [27:0]                slot_tap_limit,
  input  logic [7:0]                 slot_depth,
  input  logic [7:0]                 slot_depth_low,
  input  logic [7:0]                 slot_depth_high,

  output logic                       drain_valid,
  output logic [10:0]                drain_pos,
  output logic [15:0]                drain_sum_r,
  output logic [15:0]                drain_sum_g,
  output logic [15:0]                drain_sum_b,
  output logic [7:0]                 drain_weight,
  output logic                       drain_last
);

  localparam int ENTRIES = ACCUM_ENTRIES;

  // Entry e holds {depth, weight sum, blue, green, red} at [64e+63:64e]
  logic [64*ENTRIES-1:0] entries;

  // SELECT REGISTERS

  // The splat's slot register for the tap entries is held here in two copies.
  // The read copy drives the lanes' read multiplexers and the write copy the
  // entries' write enables, so that each can be placed by its loads. keep
  // stops synthesis from merging them. Both load on the slot register's
  // enable, because a stalled slot writes its held entries once released.
  logic select_clock;
  logic [4*ENTRIES-1:0] read_select;
  logic [4*ENTRIES-1:0] write_select;

  vse_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (slot_enable),
    .test_enable (scan_en),
    .gated_clk   (select_clock)
  );

  (* keep *) always_ff @(posedge select_clock) begin
    read_select <= tap_select;
    write_select <= tap_select;
  end

  // LANES

  logic [63:0] lane_result [4];

  vse_accum_lane #(.ACCUM_ENTRIES(ENTRIES)) u_lane0 (
    .entries      (entries),
    .select       (read_select[0*ENTRIES +: ENTRIES]),
    .force_empty  (slot_tap_empty[0]),
    .product      (slot_tap_product[0*42 +: 42]),
    .weight       (slot_tap_weight[0*4 +: 4]),
    .weight_limit (slot_tap_limit[0*7 +: 7]),
    .depth        (slot_depth),
    .depth_low    (slot_depth_low),
    .depth_high   (slot_depth_high),
    .result       (lane_result[0])
  );

  vse_accum_lane #(.ACCUM_ENTRIES(ENTRIES)) u_lane1 (
    .entries      (entries),
    .select       (read_select[1*ENTRIES +: ENTRIES]),
    .force_empty  (slot_tap_empty[1]),
    .product      (slot_tap_product[1*42 +: 42]),
    .weight       (slot_tap_weight[1*4 +: 4]),
    .weight_limit (slot_tap_limit[1*7 +: 7]),
    .depth        (slot_depth),
    .depth_low    (slot_depth_low),
    .depth_high   (slot_depth_high),
    .result       (lane_result[1])
  );

  vse_accum_lane #(.ACCUM_ENTRIES(ENTRIES)) u_lane2 (
    .entries      (entries),
    .select       (read_select[2*ENTRIES +: ENTRIES]),
    .force_empty  (slot_tap_empty[2]),
    .product      (slot_tap_product[2*42 +: 42]),
    .weight       (slot_tap_weight[2*4 +: 4]),
    .weight_limit (slot_tap_limit[2*7 +: 7]),
    .depth        (slot_depth),
    .depth_low    (slot_depth_low),
    .depth_high   (slot_depth_high),
    .result       (lane_result[2])
  );

  vse_accum_lane #(.ACCUM_ENTRIES(ENTRIES)) u_lane3 (
    .entries      (entries),
    .select       (read_select[3*ENTRIES +: ENTRIES]),
    .force_empty  (slot_tap_empty[3]),
    .product      (slot_tap_product[3*42 +: 42]),
    .weight       (slot_tap_weight[3*4 +: 4]),
    .weight_limit (slot_tap_limit[3*7 +: 7]),
    .depth        (slot_depth),
    .depth_low    (slot_depth_low),
    .depth_high   (slot_depth_high),
    .result       (lane_result[3])
  );

  // ENTRY WRITE

  // Write enables come from slot flops only. The four taps of a slot sit in
  // four different entries, so at most one lane selects an entry, and a lane
  // write wins over the drain clear on the entry that the slot also drains.
  logic [3:0] lane_enable;
  logic       clear_enable;

  assign lane_enable = slot_tap_write & {4{~stall & ~reset}};
  assign clear_enable = slot_drain & ~stall;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic [3:0]  lane_select;
    logic        clear;
    logic        keep;
    logic [63:0] entry_next;

    for (genvar k = 0; k < 4; k++) begin : g_lane_select
      assign lane_select[k] = lane_enable[k] & write_select[k*ENTRIES + e];
    end

    assign clear = (clear_enable & slot_drain_entry[e]) | reset;
    assign keep = ~(|lane_select) & ~clear;
    assign entry_next = ({64{keep}} & entries[64*e +: 64])
                      | ({64{lane_select[0]}} & lane_result[0])
                      | ({64{lane_select[1]}} & lane_result[1])
                      | ({64{lane_select[2]}} & lane_result[2])
                      | ({64{lane_select[3]}} & lane_result[3]);

    always_ff @(posedge clk) begin
      entries[64*e +: 64] <= entry_next;
    end
  end

  // DRAIN PORT

  logic [55:0] drained;

  always_comb begin
    drained = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      drained = drained | (entries[64*e +: 56] & {56{slot_drain_entry[e]}});
    end
  end

  logic drain_clock;

  vse_clock_gate u_drain_gate (
    .clk         (clk),
    .enable      ((~stall & (slot_drain_valid | drain_valid)) | reset),
    .test_enable (scan_en),
    .gated_clk   (drain_clock)
  );

  always_ff @(posedge drain_clock) begin
    if (reset) begin
      drain_valid <= 1'b0;
    end else begin
      drain_valid <= slot_drain_valid;
    end
    drain_pos <= slot_drain_pos;
    drain_sum_r <= drained[15:0];
    drain_sum_g <= drained[31:16];
    drain_sum_b <= drained[47:32];
    drain_weight <= drained[55:48];
    drain_last <= slot_drain_last;
  end

endmodule
