// Source stream input: skid buffer, packet decode, line and configuration writes.
module vse_stream_in (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic [39:0] s_axis_tdata,
  input  logic [1:0]  s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  input  logic [10:0] cfg_width,
  input  logic [1:0]  half_full,
  input  logic        render_idle,

  output logic        line_wr_en,
  output logic        line_wr_half,
  output logic [10:0] line_wr_addr,
  output logic [38:0] line_wr_data,
  output logic        line_done,
  output logic        line_done_half,
  output logic        line_frame_start,

  output logic        cfg_wr_en,
  output logic [7:0]  cfg_wr_addr,
  output logic [31:0] cfg_wr_data,

  output logic        ev_bad_line
);

  localparam int BEAT_BITS = 43;
  localparam int FIFO_DEPTH = 3;

  // PORT REGISTERS
  logic                 ready;
  logic                 accept;
  logic                 port_valid;
  logic [BEAT_BITS-1:0] port_beat;

  assign s_axis_tready = ready & ~reset;
  assign accept = s_axis_tvalid & s_axis_tready;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    port_beat <= {s_axis_tlast, s_axis_tuser, s_axis_tdata};
  end

  // SKID BUFFER
  // The ready register looks two beats ahead: one may sit in the port register and one more
  // can be accepted before a low ready reaches the source.
  logic [FIFO_DEPTH*BEAT_BITS-1:0] fifo_beats;
  logic [1:0]                      write_pointer;
  logic [1:0]                      read_pointer;
  logic [1:0]                      fifo_count;
  logic [2:0]                      occupancy;
  logic                            pop;

  for (genvar slot = 0; slot < FIFO_DEPTH; slot++) begin : g_fifo
    logic                 load;
    logic                 slot_clock;
    logic [BEAT_BITS-1:0] beat;

    assign load = port_valid & (write_pointer == slot);

    vse_clock_gate u_gate (
      .clk         (clk),
      .enable      (load | reset),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      beat <= port_beat;
    end

    assign fifo_beats[BEAT_BITS*slot +: BEAT_BITS] = beat;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 2'd0;
    end else if (port_valid) begin
      write_pointer <= (write_pointer == 2'(FIFO_DEPTH - 1)) ? 2'd0 : write_pointer + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= 2'd0;
    end else if (pop) begin
      read_pointer <= (read_pointer == 2'(FIFO_DEPTH - 1)) ? 2'd0 : read_pointer + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_count <= 2'd0;
    end else begin
      fifo_count <= fifo_count + 2'(port_valid) - 2'(pop);
    end
  end

  assign occupancy = 3'(fifo_count) + 3'(port_valid) + 3'(accept);

  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
    end else begin
      ready <= (occupancy < 3'(FIFO_DEPTH)) | (pop & (occupancy == 3'(FIFO_DEPTH)));
    end
  end

  // PACKET DECODE
  logic [BEAT_BITS-1:0] head;
  logic                 head_valid;
  logic                 head_last;
  logic                 packet_open;      // a beat of the current packet has been taken
  logic                 packet_config;
  logic                 is_config;
  logic                 discarding;       // beats of a long line after its W-th
  logic                 frame_flag;
  logic                 write_half;
  logic [10:0]          pixel_x;
  logic                 pop_pixel;
  logic                 pop_config;
  logic                 line_end;
  logic                 line_short;

  assign head = fifo_beats[BEAT_BITS*read_pointer +: BEAT_BITS];
  assign head_valid = (fifo_count != 2'd0);
  assign head_last = head[42];
  assign is_config = packet_open ? packet_config : head[40];

  // A configuration packet waits until the render side is idle. The line completed in this
  // cycle is not yet visible in render_idle, so it blocks the packet here.
  assign pop_pixel = head_valid & ~is_config & (packet_open | ~half_full[write_half]);
  assign pop_config = head_valid & is_config & render_idle & ~line_done;
  assign pop = pop_pixel | pop_config;

  assign line_end = pop_pixel & ~discarding & (pixel_x == cfg_width - 11'd1);
  assign line_short = pop_pixel & ~discarding & head_last & ~line_end;

  always_ff @(posedge clk) begin
    if (reset) begin
      packet_open <= 1'b0;
    end else if (pop) begin
      packet_open <= ~head_last;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      packet_config <= 1'b0;
    end else if (pop & ~packet_open) begin
      packet_config <= head[40];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_flag <= 1'b0;
    end else if (pop_pixel & ~packet_open) begin
      frame_flag <= head[41];
    end
  end

  // LINE COUNTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      pixel_x <= 11'd0;
    end else if (pop_pixel & head_last) begin
      pixel_x <= 11'd0;
    end else if (pop_pixel & ~discarding) begin
      pixel_x <= pixel_x + 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      discarding <= 1'b0;
    end else if (pop_pixel & head_last) begin
      discarding <= 1'b0;
    end else if (line_end) begin
      discarding <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_half <= 1'b0;
    end else if (line_end) begin
      write_half <= ~write_half;
    end
  end

  // LINE BUFFER WRITE
  logic [39:0] beat_data;
  logic        data_clock;

  vse_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (pop | reset),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    beat_data <= head[39:0];
    line_wr_addr <= pixel_x;
    line_wr_half <= write_half;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      line_wr_en <= 1'b0;
    end else begin
      line_wr_en <= pop_pixel & ~discarding;
    end
  end

  assign line_wr_data = {1'b0, beat_data[37:0]};

  // LINE EVENTS
  always_ff @(posedge clk) begin
    if (reset) begin
      line_done <= 1'b0;
    end else begin
      line_done <= line_end;
    end
  end

  always_ff @(posedge clk) begin
    if (line_end) begin
      line_done_half <= write_half;
      line_frame_start <= frame_flag;
    end
  end

  // A short line is flagged at its tlast, a long line at its W-th beat, which lacks tlast.
  always_ff @(posedge clk) begin
    if (reset) begin
      ev_bad_line <= 1'b0;
    end else begin
      ev_bad_line <= line_short | (line_end & ~head_last);
    end
  end

  // CONFIGURATION WRITE
  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_wr_en <= 1'b0;
    end else begin
      cfg_wr_en <= pop_config;
    end
  end

  assign cfg_wr_addr = beat_data[39:32];
  assign cfg_wr_data = beat_data[31:0];

endmodule
