// Read-modify-write datapath of one tap into the accumulator register file.
module vse_accum_lane #(
  parameter int ACCUM_ENTRIES = 12
) (
  input  logic [64*ACCUM_ENTRIES-1:0] entries,
  input  logic [ACCUM_ENTRIES-1:0]    select,
  input  logic                        force_empty,
  input  logic [41:0]                 product,       // {blue, green, red}
  input  logic [3:0]                  weight,
  input  logic [6:0]                  weight_limit,
  input  logic [7:0]                  depth,
  input  logic [7:0]                  depth_low,
  input  logic [7:0]                  depth_high,
  output logic [63:0]                 result
);

  // ENTRY READ

  logic [63:0] current;

  always_comb begin
    current = '0;
    for (int e = 0; e < ACCUM_ENTRIES; e++) begin
      current = current | (entries[64*e +: 64] & {64{select[e]}});
    end
  end

  logic [7:0] weight_sum;
  logic [7:0] entry_depth;

  assign weight_sum = current[55:48];
  assign entry_depth = current[63:56];

  // DEPTH DECISION

  logic empty;
  logic nearer;
  logic hidden;
  logic room;
  logic replace;
  logic accumulate;

  assign empty = force_empty | (weight_sum == 8'd0);
  assign nearer = entry_depth < depth_low;
  assign hidden = entry_depth > depth_high;
  assign room = weight_sum <= {1'b0, weight_limit};
  assign replace = empty | nearer;
  assign accumulate = ~replace & ~hidden & room;

  // NEW ENTRY

  // The color sums are added as carry-select halves to keep this loop short
  logic [63:0] replaced;
  logic [63:0] accumulated;

  assign replaced = {depth, 4'd0, weight, 2'd0, product[41:28], 2'd0, product[27:14], 2'd0, product[13:0]};

  for (genvar c = 0; c < 3; c++) begin : g_sum
    logic [15:0] sum;
    logic [13:0] addend;
    logic [8:0]  low;
    logic [7:0]  high_carry;
    logic [7:0]  high_plain;

    assign sum = current[16*c +: 16];
    assign addend = product[14*c +: 14];
    assign low = {1'b0, sum[7:0]} + {1'b0, addend[7:0]};
    assign high_plain = sum[15:8] + {2'd0, addend[13:8]};
    assign high_carry = sum[15:8] + {2'd0, addend[13:8]} + 8'd1;
    assign accumulated[16*c +: 16] = {low[8] ? high_carry : high_plain, low[7:0]};
  end

  assign accumulated[55:48] = weight_sum + 8'(weight);
  assign accumulated[63:56] = entry_depth;

  // The keep case writes the entry back unchanged
  assign result = replace ? replaced : accumulate ? accumulated : current;

endmodule
