// Normalizer that divides drained color sums by their weight sum and fills holes.
module vse_normalizer (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        stall,
  input  logic [29:0] cfg_border,   // {blue, green, red}

  input  logic        drain_valid,
  input  logic [10:0] drain_pos,
  input  logic [15:0] drain_sum_r,
  input  logic [15:0] drain_sum_g,
  input  logic [15:0] drain_sum_b,
  input  logic [7:0]  drain_weight,
  input  logic        drain_last,

  output logic        norm_valid,
  output logic [10:0] norm_pos,
  output logic [29:0] norm_color,   // {blue, green, red}
  output logic        norm_last
);

  // RECIPROCAL LOOKUP

  // R[w] = floor((2^16 + floor(w / 2)) / w) for w = 1 to 64. The weight sum
  // never exceeds 64, and the zero of a hole is never used.
  function automatic logic [128*17-1:0] reciprocal_table();
    logic [128*17-1:0] table_bits;
    table_bits = '0;
    for (int w = 1; w <= 64; w++) begin
      table_bits[17*w +: 17] = 17'((65536 + w / 2) / w);
    end
    return table_bits;
  endfunction

  localparam logic [128*17-1:0] RECIPROCAL = reciprocal_table();

  logic        lookup_clock;
  logic        lookup_valid;
  logic [10:0] lookup_pos;
  logic        lookup_last;
  logic        lookup_hole;
  logic [47:0] lookup_sum;
  logic [16:0] lookup_reciprocal;

  vse_clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      ((~stall & (drain_valid | lookup_valid)) | reset),
    .test_enable (scan_en),
    .gated_clk   (lookup_clock)
  );

  always_ff @(posedge lookup_clock) begin
    if (reset) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= drain_valid;
    end
    lookup_pos <= drain_pos;
    lookup_last <= drain_last;
    lookup_hole <= drain_weight == 8'd0;
    lookup_sum <= {drain_sum_b, drain_sum_g, drain_sum_r};
    lookup_reciprocal <= RECIPROCAL[17*drain_weight[6:0] +: 17];
  end

  // PARTIAL PRODUCTS

  // Each product S x R is reduced by carry-save adders to a sum and a carry
  // word here, and the carry-propagate add follows in the next stage, so that
  // no stage holds a whole multiplier.
  logic [98:0] product_sum;
  logic [98:0] product_carry;

  // Seventeen rows reduce to two in six levels of 3:2 compression
  localparam int LEVELS = 6;

  for (genvar c = 0; c < 3; c++) begin : g_partial
    logic [16:0][32:0] rows;

    for (genvar i = 0; i < 17; i++) begin : g_row
      assign rows[i] = lookup_reciprocal[i] ? (33'(lookup_sum[16*c +: 16]) << i) : 33'd0;
    end

    always_comb begin
      logic [16:0][32:0] work;
      logic [16:0][32:0] next;
      int                count;
      int                next_count;

      work = rows;
      next = rows;
      count = 17;
      for (int level = 0; level < LEVELS; level++) begin
        next_count = 0;
        for (int i = 0; i < 17; i += 3) begin
          if (i + 2 < count) begin
            next[next_count] = work[i] ^ work[i+1] ^ work[i+2];
            next[next_count+1] = ((work[i] & work[i+1]) | (work[i] & work[i+2]) | (work[i+1] & work[i+2])) << 1;
            next_count = next_count + 2;
          end else if (i < count) begin
            next[next_count] = work[i];
            next_count = next_count + 1;
            if (i + 1 < count) begin
              next[next_count] = work[i+1];
              next_count = next_count + 1;
            end
          end
        end
        work = next;
        count = next_count;
      end
      product_sum[33*c +: 33] = work[0];
      product_carry[33*c +: 33] = work[1];
    end
  end

  logic        partial_clock;
  logic        partial_valid;
  logic [10:0] partial_pos;
  logic        partial_last;
  logic        partial_hole;
  logic [98:0] partial_sum;
  logic [98:0] partial_carry;

  vse_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      ((~stall & (lookup_valid | partial_valid)) | reset),
    .test_enable (scan_en),
    .gated_clk   (partial_clock)
  );

  always_ff @(posedge partial_clock) begin
    if (reset) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= lookup_valid;
    end
    partial_pos <= lookup_pos;
    partial_last <= lookup_last;
    partial_hole <= lookup_hole;
    partial_sum <= product_sum;
    partial_carry <= product_carry;
  end

  // ROUNDING AND HOLE RULE

  logic [29:0] color;

  for (genvar c = 0; c < 3; c++) begin : g_round
    logic [16:0] rounded;

    assign rounded = 17'((partial_sum[33*c +: 33] + partial_carry[33*c +: 33] + 33'd32768) >> 16);
    assign color[10*c +: 10] = (rounded > 17'd1023) ? 10'd1023 : rounded[9:0];
  end

  // A hole repeats the last output color, which norm_color still holds
  logic output_clock;

  vse_clock_gate u_output_gate (
    .clk         (clk),
    .enable      ((~stall & partial_valid) | reset),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    norm_pos <= partial_pos;
    norm_last <= partial_last;
    if (~partial_hole) begin
      norm_color <= color;
    end else if (partial_pos == 11'd0) begin
      norm_color <= cfg_border;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      norm_valid <= 1'b0;
    end else if (~stall) begin
      norm_valid <= partial_valid;
    end
  end

endmodule
