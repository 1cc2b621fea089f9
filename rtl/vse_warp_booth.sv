// Radix-4 Booth partial-product rows of a signed multiplicand from encoded multiplier digits.
module vse_warp_booth #(
  parameter int MULTIPLICAND = 17,
  parameter int DIGITS       = 6,
  parameter int WIDTH        = 30
) (
  input  logic [MULTIPLICAND-1:0]         multiplicand,
  input  logic [DIGITS-1:0]               one,         // digit is +-1
  input  logic [DIGITS-1:0]               two,         // digit is +-2
  input  logic [DIGITS-1:0]               negative,
  output logic [DIGITS-1:0][WIDTH-1:0]    rows,
  output logic [WIDTH-1:0]                correction   // +1 of a negative top digit
);

  // Rows are sign-extended to the full width and sum to the product modulo 2^WIDTH.
  // A negative row is the inverted multiple plus one, and that one sits in the free
  // low bits of the next row.
  logic [WIDTH-1:0] extended;

  assign extended = {{(WIDTH - MULTIPLICAND){multiplicand[MULTIPLICAND-1]}}, multiplicand};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [WIDTH-1:0] selected;
    logic [WIDTH-1:0] signed_row;

    assign selected = ({WIDTH{one[digit]}} & extended) | ({WIDTH{two[digit]}} & {extended[WIDTH-2:0], 1'b0});
    assign signed_row = (selected ^ {WIDTH{negative[digit]}}) << (2 * digit);

    if (digit == 0) begin : g_first
      assign rows[digit] = signed_row;
    end else begin : g_next
      assign rows[digit] = signed_row | (WIDTH'(negative[digit-1]) << (2 * digit - 2));
    end
  end

  assign correction = WIDTH'(negative[DIGITS-1]) << (2 * DIGITS - 2);

endmodule
