// Warp unit, which places each source pixel through its interpolated homography and an exact division.
module vse_warp (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         stall,
  input  logic         hold,

  input  logic [2:0]   pass_view,
  input  logic [10:0]  pass_line,

  input  logic         pix_valid,
  input  logic [10:0]  pix_x,
  input  logic         pix_last,
  input  logic [29:0]  pix_color,
  input  logic [7:0]   pix_depth,

  output logic         mat_rd_en,
  output logic [5:0]   mat_rd_addr,
  input  logic [255:0] mat_rd_data,

  output logic         warp_valid,
  output logic [10:0]  warp_x,
  output logic         warp_last,
  output logic [29:0]  warp_color,
  output logic [7:0]   warp_depth,
  output logic [15:0]  warp_x2q,
  output logic         warp_off_line,
  output logic         ev_off_line
);

  // STAGES
  // Register stage n holds a pixel n cycles after it left the input bundle.
  localparam int READ         = 1;
  localparam int MATRIX       = 2;
  localparam int RESOLVED     = 5;
  localparam int DIVIDE_FIRST = 6;
  localparam int LINE_TESTED  = 7;
  localparam int DIVIDE_LAST  = 15;
  localparam int ROUNDED      = 17;
  localparam int OUTPUT       = 18;

  // Radix-4 Booth digits {negative, two, one} of an unsigned value, read with a zero above it
  function automatic logic [32:0] booth_code(input logic [20:0] value);
    logic [22:0] padded;
    logic [10:0] one;
    logic [10:0] two;
    logic [10:0] negative;
    padded = {1'b0, value, 1'b0};
    for (int digit = 0; digit < 11; digit++) begin
      one[digit] = padded[2*digit+1] ^ padded[2*digit];
      two[digit] = (padded[2*digit+2] & ~padded[2*digit+1] & ~padded[2*digit])
                 | (~padded[2*digit+2] & padded[2*digit+1] & padded[2*digit]);
      negative[digit] = padded[2*digit+2];
    end
    return {negative, two, one};
  endfunction

  logic             advance;
  logic             busy;
  logic             stage_clk;
  logic [OUTPUT:1]  valid;
  logic [10:0]      pixel_x [READ:OUTPUT];
  logic             pixel_last [READ:OUTPUT];
  logic [29:0]      pixel_color [READ:OUTPUT];
  logic [7:0]       pixel_depth [READ:OUTPUT];

  // STAGE CLOCK
  // The whole warp moves on the upstream enable and sleeps while it holds no pixel.
  assign advance = ~stall & ~hold;
  assign busy = pix_valid | (|valid);

  vse_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      ((advance & busy) | reset),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // PIXEL PIPELINE
  always_ff @(posedge stage_clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= {valid[OUTPUT-1:1], pix_valid};
    end
  end

  always_ff @(posedge stage_clk) begin
    pixel_x[READ] <= pix_x;
    pixel_last[READ] <= pix_last;
    pixel_color[READ] <= pix_color;
    pixel_depth[READ] <= pix_depth;
  end

  for (genvar stage = READ + 1; stage <= OUTPUT; stage++) begin : g_pixel
    always_ff @(posedge stage_clk) begin
      pixel_x[stage] <= pixel_x[stage-1];
      pixel_last[stage] <= pixel_last[stage-1];
      pixel_color[stage] <= pixel_color[stage-1];
      pixel_depth[stage] <= pixel_depth[stage-1];
    end
  end

  // MULTIPLIER DIGITS
  // Booth digits are registered a stage ahead of their rows to keep the wide select
  // fan-out off the arithmetic paths. The line digits are taken from the pass context
  // at every step, which is early enough because a pass changes only in an empty warp.
  logic [10:0] depth_one_in;
  logic [10:0] depth_two_in;
  logic [10:0] depth_negative_in;
  logic [10:0] x_one_in;
  logic [10:0] x_two_in;
  logic [10:0] x_negative_in;
  logic [10:0] line_one_in;
  logic [10:0] line_two_in;
  logic [10:0] line_negative_in;
  logic [2:0]  depth_one;
  logic [2:0]  depth_two;
  logic [2:0]  depth_negative;
  logic [5:0]  x_one;
  logic [5:0]  x_two;
  logic [5:0]  x_negative;
  logic [5:0]  line_one;
  logic [5:0]  line_two;
  logic [5:0]  line_negative;

  assign {depth_negative_in, depth_two_in, depth_one_in} = booth_code({16'b0, pix_depth[4:0]});
  assign {x_negative_in, x_two_in, x_one_in} = booth_code({10'b0, pixel_x[MATRIX]});
  assign {line_negative_in, line_two_in, line_one_in} = booth_code({10'b0, pass_line});

  always_ff @(posedge stage_clk) begin
    depth_one <= depth_one_in[2:0];
    depth_two <= depth_two_in[2:0];
    depth_negative <= depth_negative_in[2:0];
    x_one <= x_one_in[5:0];
    x_two <= x_two_in[5:0];
    x_negative <= x_negative_in[5:0];
    line_one <= line_one_in[5:0];
    line_two <= line_two_in[5:0];
    line_negative <= line_negative_in[5:0];
  end

  // MATRIX READ
  // The word of the waiting input pixel is read in every cycle, so the stall never
  // reaches the memory pins. The read made as the pixel enters stage 1 returns in the
  // next cycle and is also kept in matrix_hold, because a stall in that cycle would
  // otherwise lose it before the interpolation registers take it.
  logic         matrix_returned;
  logic         hold_clk;
  logic [255:0] matrix_hold;
  logic [255:0] matrix_word;

  assign mat_rd_en = pix_valid;
  assign mat_rd_addr = {pass_view, pix_depth[7:5]};

  always_ff @(posedge clk) begin
    if (reset) begin
      matrix_returned <= 1'b0;
    end else begin
      matrix_returned <= pix_valid & advance;
    end
  end

  vse_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (matrix_returned | reset),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    matrix_hold <= mat_rd_data;
  end

  assign matrix_word = matrix_returned ? mat_rd_data : matrix_hold;

  // INTERPOLATION
  // h = (32 b + s f + 16) >>> 5 equals b + round(s f, 5), so one tree forms both. The
  // tree runs in the cycle the word arrives and its carry-save result is registered.
  logic [21:0] interpolation_sum [8];
  logic [21:0] interpolation_carry [8];
  logic [16:0] coefficient [8];

  for (genvar index = 0; index < 8; index++) begin : g_interpolate
    logic [15:0]       base;
    logic [15:0]       slope;
    logic [3:0][21:0]  rows;
    logic [21:0]       tree_sum;
    logic [21:0]       tree_carry;
    logic [21:0]       total;

    assign base = matrix_word[16*index +: 16];
    assign slope = matrix_word[16*(index+8) +: 16];

    vse_warp_booth #(.MULTIPLICAND(16), .DIGITS(3), .WIDTH(22)) u_slope (
      .multiplicand (slope),
      .one          (depth_one),
      .two          (depth_two),
      .negative     (depth_negative),
      .rows         (rows[2:0]),
      .correction   ()
    );

    assign rows[3] = {base[15], base, 5'b10000};

    vse_warp_csa #(.ROWS(4), .WIDTH(22)) u_tree (
      .rows  (rows),
      .sum   (tree_sum),
      .carry (tree_carry)
    );

    always_ff @(posedge stage_clk) begin
      interpolation_sum[index] <= tree_sum;
      interpolation_carry[index] <= tree_carry;
    end

    assign total = interpolation_sum[index] + interpolation_carry[index];

    always_ff @(posedge stage_clk) begin
      coefficient[index] <= total[21:5];
    end
  end

  // PROJECTION
  // xp, yp and wp are summed in carry-save form, then resolved and rounded a stage later.
  logic [29:0] projection_sum [3];
  logic [29:0] projection_carry [3];

  for (genvar output_index = 0; output_index < 3; output_index++) begin : g_project
    logic [12:0][29:0] rows;
    logic [29:0]       tree_sum;
    logic [29:0]       tree_carry;

    vse_warp_booth #(.MULTIPLICAND(17), .DIGITS(6), .WIDTH(30)) u_times_x (
      .multiplicand (coefficient[3*output_index]),
      .one          (x_one),
      .two          (x_two),
      .negative     (x_negative),
      .rows         (rows[5:0]),
      .correction   ()
    );

    vse_warp_booth #(.MULTIPLICAND(17), .DIGITS(6), .WIDTH(30)) u_times_y (
      .multiplicand (coefficient[3*output_index+1]),
      .one          (line_one),
      .two          (line_two),
      .negative     (line_negative),
      .rows         (rows[11:6]),
      .correction   ()
    );

    // Translation and rounding constants
    if (output_index < 2) begin : g_translate
      logic [16:0] translation;

      assign translation = coefficient[3*output_index+2];
      assign rows[12] = {{3{translation[16]}}, translation, 10'b0} | 30'd32;
    end else begin : g_unit
      assign rows[12] = 30'h0100_0080;
    end

    vse_warp_csa #(.ROWS(13), .WIDTH(30)) u_tree (
      .rows  (rows),
      .sum   (tree_sum),
      .carry (tree_carry)
    );

    always_ff @(posedge stage_clk) begin
      projection_sum[output_index] <= tree_sum;
      projection_carry[output_index] <= tree_carry;
    end
  end

  logic [29:0] x_total;
  logic [29:0] y_total;
  logic [29:0] w_total;
  logic [23:0] x_projected [RESOLVED:DIVIDE_LAST];
  logic [23:0] y_projected;
  logic [21:0] w_projected;

  assign x_total = projection_sum[0] + projection_carry[0];
  assign y_total = projection_sum[1] + projection_carry[1];
  assign w_total = projection_sum[2] + projection_carry[2];

  always_ff @(posedge stage_clk) begin
    x_projected[RESOLVED] <= x_total[29:6];
    y_projected <= y_total[29:6];
    w_projected <= w_total[29:8];
  end

  for (genvar stage = RESOLVED + 1; stage <= DIVIDE_LAST; stage++) begin : g_numerator
    always_ff @(posedge stage_clk) begin
      x_projected[stage] <= x_projected[stage-1];
    end
  end

  // DIVIDER STATE
  logic [17:0] remainder [DIVIDE_FIRST:DIVIDE_LAST-1];
  logic [17:0] divisor [DIVIDE_FIRST:DIVIDE_LAST-1];
  logic [19:0] divisor_triple [DIVIDE_FIRST:DIVIDE_LAST-1];
  logic [20:0] quotient [DIVIDE_FIRST:DIVIDE_LAST];      // r, two bits added a stage
  logic [17:0] divisor_in;

  // Only an in-range wp is divided or line-tested, and its low 18 bits serve both
  assign divisor_in = w_projected[17:0];

  // LINE TEST
  // 2d = (yp << 9) - 2 y wp is summed in carry-save form from negated Booth rows of 2 wp.
  // The pixel leaves its line when 2d - wp >= 0 or 2d + wp <= 0.
  logic [7:0][33:0]           line_rows;
  logic [33:0]                line_tree_sum;
  logic [33:0]                line_tree_carry;
  logic [33:0]                line_sum;
  logic [33:0]                line_carry;
  logic                       out_of_range;
  logic [OUTPUT:DIVIDE_FIRST] off_line;

  vse_warp_booth #(.MULTIPLICAND(20), .DIGITS(6), .WIDTH(34)) u_line_product (
    .multiplicand ({1'b0, divisor_in, 1'b0}),
    .one          (line_one),
    .two          (line_two),
    .negative     (~line_negative),
    .rows         (line_rows[5:0]),
    .correction   (line_rows[6])
  );

  assign line_rows[7] = {y_projected[23], y_projected, 9'b0};

  vse_warp_csa #(.ROWS(8), .WIDTH(34)) u_line_tree (
    .rows  (line_rows),
    .sum   (line_tree_sum),
    .carry (line_tree_carry)
  );

  // w' outside 0.25 to 4
  assign out_of_range = (|w_projected[21:18]) | ~(|w_projected[17:14]);

  always_ff @(posedge stage_clk) begin
    line_sum <= line_tree_sum;
    line_carry <= line_tree_carry;
    off_line[DIVIDE_FIRST] <= out_of_range;
  end

  logic [3:0][33:0] down_rows;
  logic [3:0][33:0] up_rows;
  logic [33:0]      down_sum;
  logic [33:0]      down_carry;
  logic [33:0]      up_sum;
  logic [33:0]      up_carry;
  logic [33:0]      down_total;
  logic [33:0]      up_total;
  logic             leaves_down;
  logic             leaves_up;

  // 2d - wp as 2d + ~wp + 1, and 2d + wp - 1 with -1 as all ones
  assign down_rows = {line_sum, line_carry, {16'hFFFF, ~divisor[DIVIDE_FIRST]}, 34'd1};
  assign up_rows = {line_sum, line_carry, {16'h0000, divisor[DIVIDE_FIRST]}, {34{1'b1}}};

  vse_warp_csa #(.ROWS(4), .WIDTH(34)) u_down_tree (
    .rows  (down_rows),
    .sum   (down_sum),
    .carry (down_carry)
  );

  vse_warp_csa #(.ROWS(4), .WIDTH(34)) u_up_tree (
    .rows  (up_rows),
    .sum   (up_sum),
    .carry (up_carry)
  );

  assign down_total = down_sum + down_carry;
  assign up_total = up_sum + up_carry;
  assign leaves_down = ~down_total[33];
  assign leaves_up = up_total[33];

  always_ff @(posedge stage_clk) begin
    off_line[LINE_TESTED] <= off_line[DIVIDE_FIRST] | leaves_down | leaves_up;
  end

  for (genvar stage = LINE_TESTED + 1; stage <= OUTPUT; stage++) begin : g_off_line
    always_ff @(posedge stage_clk) begin
      off_line[stage] <= off_line[stage-1];
    end
  end

  // DIVISION
  // r = floor(2^34 / wp) by restoring division, two quotient bits a stage. With
  // 2^14 <= wp < 2^18 the quotient has bits 20 to 0. The partial remainder before bit
  // 20 is the constant 2^14, so the first three bits compare wp with constants only.
  logic        smallest;
  logic [2:0]  first_fits;
  logic [17:0] first_less_one;
  logic [17:0] first_less_two;
  logic [17:0] first_less_three;
  logic [17:0] first_remainder;
  logic [19:0] triple_in;

  assign smallest = divisor_in == 18'h0_4000;
  assign first_fits[0] = ~smallest & (divisor_in <= 18'd65536);
  assign first_fits[1] = ~smallest & (divisor_in <= 18'd32768);
  assign first_fits[2] = ~smallest & (divisor_in <= 18'd21845);

  assign first_less_one = 18'd65536 - divisor_in;
  assign first_less_two = 18'd65536 - {divisor_in[16:0], 1'b0};
  assign first_less_three = 18'd65536 - divisor_in - {divisor_in[16:0], 1'b0};

  always_comb begin
    if (first_fits[2]) begin
      first_remainder = first_less_three;
    end else if (first_fits[1]) begin
      first_remainder = first_less_two;
    end else if (first_fits[0]) begin
      first_remainder = first_less_one;
    end else if (smallest) begin
      first_remainder = '0;
    end else begin
      first_remainder = 18'd65536;
    end
  end

  assign triple_in = {2'b0, divisor_in} + {1'b0, divisor_in, 1'b0};

  always_ff @(posedge stage_clk) begin
    remainder[DIVIDE_FIRST] <= first_remainder;
    divisor[DIVIDE_FIRST] <= divisor_in;
    divisor_triple[DIVIDE_FIRST] <= triple_in;
    quotient[DIVIDE_FIRST] <= {18'b0, smallest, first_fits[1], first_fits[0] ^ first_fits[1] ^ first_fits[2]};
  end

  for (genvar stage = DIVIDE_FIRST; stage < DIVIDE_LAST; stage++) begin : g_divide
    logic [19:0] shifted;
    logic [19:0] less_one;
    logic [19:0] less_two;
    logic [19:0] less_three;
    logic [2:0]  fits;

    assign shifted = {remainder[stage], 2'b00};
    assign less_one = shifted - {2'b0, divisor[stage]};
    assign less_two = shifted - {1'b0, divisor[stage], 1'b0};
    assign less_three = shifted - divisor_triple[stage];
    assign fits[0] = shifted >= {2'b0, divisor[stage]};
    assign fits[1] = shifted >= {1'b0, divisor[stage], 1'b0};
    assign fits[2] = shifted >= divisor_triple[stage];

    always_ff @(posedge stage_clk) begin
      quotient[stage+1] <= {quotient[stage][18:0], fits[1], fits[0] ^ fits[1] ^ fits[2]};
    end

    if (stage + 1 < DIVIDE_LAST) begin : g_carry_on
      logic [17:0] next_remainder;

      // Thermometer fits, one-hot select
      assign next_remainder = ({18{~fits[0]}} & shifted[17:0])
                            | ({18{fits[0] & ~fits[1]}} & less_one[17:0])
                            | ({18{fits[1] & ~fits[2]}} & less_two[17:0])
                            | ({18{fits[2]}} & less_three[17:0]);

      always_ff @(posedge stage_clk) begin
        remainder[stage+1] <= next_remainder;
        divisor[stage+1] <= divisor[stage];
        divisor_triple[stage+1] <= divisor_triple[stage];
      end
    end
  end

  // PRODUCT
  // xp r in carry-save form, with the rounding half at bit 21
  logic [10:0]       quotient_one;
  logic [10:0]       quotient_two;
  logic [10:0]       quotient_negative;
  logic [11:0][44:0] product_rows;
  logic [44:0]       product_tree_sum;
  logic [44:0]       product_tree_carry;
  logic [44:0]       product_sum;
  logic [44:0]       product_carry;

  assign {quotient_negative, quotient_two, quotient_one} = booth_code(quotient[DIVIDE_LAST]);

  vse_warp_booth #(.MULTIPLICAND(24), .DIGITS(11), .WIDTH(45)) u_product (
    .multiplicand (x_projected[DIVIDE_LAST]),
    .one          (quotient_one),
    .two          (quotient_two),
    .negative     (quotient_negative),
    .rows         (product_rows[10:0]),
    .correction   ()
  );

  assign product_rows[11] = 45'd1 << 21;

  vse_warp_csa #(.ROWS(12), .WIDTH(45)) u_product_tree (
    .rows  (product_rows),
    .sum   (product_tree_sum),
    .carry (product_tree_carry)
  );

  always_ff @(posedge stage_clk) begin
    product_sum <= product_tree_sum;
    product_carry <= product_tree_carry;
  end

  // ROUNDING AND CLAMP
  // The low 22 bits only give a carry into the kept part, which is added a stage later.
  logic [22:0] low_total;
  logic        round_carry;
  logic [22:0] high_total;
  logic [22:0] rounded;
  logic [15:0] clamped;

  assign low_total = {1'b0, product_sum[21:0]} + {1'b0, product_carry[21:0]};

  always_ff @(posedge stage_clk) begin
    round_carry <= low_total[22];
    high_total <= product_sum[44:22] + product_carry[44:22];
  end

  assign rounded = high_total + {22'b0, round_carry};

  always_comb begin
    if (rounded[22:15] == {8{rounded[22]}}) begin
      clamped = rounded[15:0];
    end else if (rounded[22]) begin
      clamped = 16'h8000;
    end else begin
      clamped = 16'h7FFF;
    end
  end

  // An off-line pixel carries x2q = 0
  always_ff @(posedge stage_clk) begin
    warp_x2q <= off_line[ROUNDED] ? 16'h0000 : clamped;
  end

  // OUTPUT BUNDLE
  assign warp_valid = valid[OUTPUT];
  assign warp_x = pixel_x[OUTPUT];
  assign warp_last = pixel_last[OUTPUT];
  assign warp_color = pixel_color[OUTPUT];
  assign warp_depth = pixel_depth[OUTPUT];
  assign warp_off_line = off_line[OUTPUT];

  always_ff @(posedge clk) begin
    if (reset) begin
      ev_off_line <= 1'b0;
    end else begin
      ev_off_line <= advance & valid[ROUNDED] & off_line[ROUNDED];
    end
  end

endmodule
