// Four-tap filter sum over two stages, rounded and clamped to 10 bits.
module vse_tap_sum (
  input  logic        clk,
  input  logic [39:0] taps,     // unsigned sample t in bits 10 t + 9 : 10 t
  input  logic [31:0] coef,     // signed Q1.6 coefficient t in bits 8 t + 7 : 8 t
  output logic [9:0]  value     // clamp(round(sum of products, 6), 0, 1023)
);

  // PARTIAL PRODUCTS
  // Each coefficient is recoded into four radix-4 Booth digits. A negative row is the
  // inverted magnitude plus one at its lowest weight. The plus ones of digits 0 to 2 sit in
  // the free low bits of the next row, and those of digit 3 go with the rounding half into
  // a row of their own. Rows carry an inverted sign bit instead of a sign extension, and
  // the last row makes up for it with the constant -(2^13 + 2^15 + 2^17 + 2^19).
  logic [19:0] rows [17];
  logic [3:0]  top_negative;

  function automatic logic [39:0] compress(input logic [19:0] a, input logic [19:0] b, input logic [19:0] c);
    logic [19:0] sum;
    logic [19:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  for (genvar t = 0; t < 4; t++) begin : g_tap
    logic [9:0]  sample;
    logic [8:0]  extended;      // coefficient with a zero below bit 0
    logic [3:0]  negative;

    assign sample = taps[10*t +: 10];
    assign extended = {coef[8*t +: 8], 1'b0};

    for (genvar d = 0; d < 4; d++) begin : g_digit
      logic [2:0]  group;
      logic        one;
      logic        two;
      logic [10:0] magnitude;
      logic [11:0] field;
      logic [19:0] low_bits;

      assign group = extended[2*d +: 3];
      assign one = group[1] ^ group[0];
      assign two = (group == 3'b011) | (group == 3'b100);
      assign negative[d] = group[2];
      assign magnitude = ({11{one}} & {1'b0, sample}) | ({11{two}} & {sample, 1'b0});
      assign field = {~negative[d], magnitude ^ {11{negative[d]}}};

      if (d == 0) begin : g_first
        assign low_bits = 20'd0;
      end else begin : g_next
        assign low_bits = 20'(negative[d-1]) << (2 * d - 2);
      end

      assign rows[4*t + d] = (20'(field) << (2 * d)) | low_bits;
    end

    assign top_negative[t] = negative[3];
  end

  logic [2:0] top_count;

  assign top_count = 3'(top_negative[0]) + 3'(top_negative[1]) + 3'(top_negative[2]) + 3'(top_negative[3]);
  assign rows[16] = 20'h56000 | {11'd0, top_count, 6'd32};

  // CARRY-SAVE TREE
  logic [19:0] level1 [12];
  logic [19:0] level2 [8];
  logic [19:0] level3 [6];
  logic [19:0] level4 [4];
  logic [19:0] level5 [3];
  logic [19:0] partial_sum;
  logic [19:0] partial_carry;

  for (genvar g = 0; g < 5; g++) begin : g_level1
    assign {level1[2*g+1], level1[2*g]} = compress(rows[3*g], rows[3*g+1], rows[3*g+2]);
  end

  assign level1[10] = rows[15];
  assign level1[11] = rows[16];

  for (genvar g = 0; g < 4; g++) begin : g_level2
    assign {level2[2*g+1], level2[2*g]} = compress(level1[3*g], level1[3*g+1], level1[3*g+2]);
  end

  for (genvar g = 0; g < 2; g++) begin : g_level3
    assign {level3[2*g+1], level3[2*g]} = compress(level2[3*g], level2[3*g+1], level2[3*g+2]);
  end

  assign level3[4] = level2[6];
  assign level3[5] = level2[7];

  for (genvar g = 0; g < 2; g++) begin : g_level4
    assign {level4[2*g+1], level4[2*g]} = compress(level3[3*g], level3[3*g+1], level3[3*g+2]);
  end

  assign {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);
  assign level5[2] = level4[3];

  always_ff @(posedge clk) begin
    {partial_carry, partial_sum} <= compress(level5[0], level5[1], level5[2]);
  end

  // ROUNDING AND CLAMP
  logic [19:0]        total;
  logic signed [13:0] rounded;

  assign total = partial_sum + partial_carry;
  assign rounded = total[19:6];

  always_ff @(posedge clk) begin
    if (rounded < 0) begin
      value <= 10'd0;
    end else if (rounded > 14'sd1023) begin
      value <= 10'd1023;
    end else begin
      value <= rounded[9:0];
    end
  end

endmodule
