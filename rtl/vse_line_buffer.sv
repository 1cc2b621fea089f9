// Ping-pong source line buffer over two 2048x39 macros.
module vse_line_buffer (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        stall,
  input  logic        hold,

  input  logic        line_wr_en,
  input  logic        line_wr_half,
  input  logic [10:0] line_wr_addr,
  input  logic [38:0] line_wr_data,

  input  logic        rd_valid,
  input  logic        rd_half,
  input  logic [10:0] rd_x,
  input  logic        rd_last,

  output logic        pix_valid,
  output logic [10:0] pix_x,
  output logic        pix_last,
  output logic [29:0] pix_color,
  output logic [7:0]  pix_depth
);

  logic advance;

  assign advance = ~stall & ~hold;

  // MACROS
  // A half is written only while free and read only while full, so its port never sees both.
  // Writes are blocked while reset is high, since the write register still holds a beat at E2.
  logic        write0;
  logic        write1;
  logic        read0;
  logic        read1;
  logic [38:0] rdata0;
  logic [38:0] rdata1;

  assign write0 = line_wr_en & ~line_wr_half & ~reset;
  assign write1 = line_wr_en & line_wr_half & ~reset;
  assign read0 = rd_valid & ~rd_half;
  assign read1 = rd_valid & rd_half;

  vse_sram_2048x39 u_half0 (
    .clk   (clk),
    .ce    (write0 | read0),
    .we    (write0),
    .addr  (write0 ? line_wr_addr : rd_x),
    .wdata (line_wr_data),
    .rdata (rdata0)
  );

  vse_sram_2048x39 u_half1 (
    .clk   (clk),
    .ce    (write1 | read1),
    .we    (write1),
    .addr  (write1 ? line_wr_addr : rd_x),
    .wdata (line_wr_data),
    .rdata (rdata1)
  );

  // READ STAGE
  // The read address is held on a stall, so the macro returns the right word only in the
  // cycle after an advance. That word is captured then and used until the stage moves.
  logic        read_valid;
  logic        read_half;
  logic [10:0] read_x;
  logic        read_last;
  logic        fresh;
  logic        read_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      fresh <= 1'b0;
    end else begin
      fresh <= advance;
      if (advance) begin
        read_valid <= rd_valid;
      end
    end
  end

  vse_clock_gate u_read_gate (
    .clk         (clk),
    .enable      ((advance & rd_valid) | reset),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_half <= rd_half;
    read_x <= rd_x;
    read_last <= rd_last;
  end

  // CAPTURE
  logic [37:0] returned;
  logic [37:0] captured;
  logic [37:0] word;
  logic        capture_clock;

  assign returned = read_half ? rdata1[37:0] : rdata0[37:0];
  assign word = fresh ? returned : captured;

  vse_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      ((fresh & read_valid) | reset),
    .test_enable (scan_en),
    .gated_clk   (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    captured <= returned;
  end

  // PIXEL BUNDLE
  logic pixel_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      pix_valid <= 1'b0;
    end else if (advance) begin
      pix_valid <= read_valid;
    end
  end

  vse_clock_gate u_pixel_gate (
    .clk         (clk),
    .enable      ((advance & read_valid) | reset),
    .test_enable (scan_en),
    .gated_clk   (pixel_clock)
  );

  always_ff @(posedge pixel_clock) begin
    pix_x <= read_x;
    pix_last <= read_last;
    pix_color <= word[29:0];
    pix_depth <= word[37:30];
  end

endmodule
