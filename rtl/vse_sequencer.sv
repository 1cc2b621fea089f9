// Pass sequencer: six view passes per received line, line-buffer reads and pass context.
module vse_sequencer (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         stall,
  input  logic         hold,

  input  logic         line_done,
  input  logic         line_done_half,
  input  logic         line_frame_start,
  output logic [1:0]   half_full,
  output logic         render_idle,

  output logic         rd_valid,
  output logic         rd_half,
  output logic [10:0]  rd_x,
  output logic         rd_last,

  output logic         pass_start,
  output logic [2:0]   pass_view,
  output logic [10:0]  pass_line,
  output logic [1:0]   pass_slot,
  output logic [1:0]   pass_held,
  output logic [17:0]  pass_phi,
  output logic [2:0]   pass_wrap,
  output logic         pass_first_line,

  input  logic         predrain_busy,
  input  logic         accum_done,
  input  logic         out_done,
  input  logic         out_empty,

  input  logic [10:0]  cfg_width,
  input  logic [107:0] cfg_phase0,
  input  logic [95:0]  cfg_slant
);

  typedef enum logic [2:0] {
    IDLE,
    SELECT,
    SETUP,
    START,
    SETTLE,
    WAIT,
    READ,
    DRAIN
  } state_t;

  localparam logic [2:0] LAST_VIEW = 3'd5;

  state_t state;
  logic   advance;

  assign advance = ~stall & ~hold;

  // HANDSHAKE REGISTERS
  // The done and busy levels come from the far side of the block, so they are registered
  // here first. Each is only looked at well after the pass start has cleared it.
  logic predrain_busy_q;
  logic accum_done_q;
  logic out_done_q;
  logic out_empty_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      predrain_busy_q <= 1'b0;
      accum_done_q <= 1'b0;
      out_done_q <= 1'b0;
      out_empty_q <= 1'b1;
    end else begin
      predrain_busy_q <= predrain_busy;
      accum_done_q <= accum_done;
      out_done_q <= out_done;
      out_empty_q <= out_empty;
    end
  end

  // LINE BUFFER HALVES
  logic       read_half;
  logic [1:0] frame_flag;
  logic       new_frame;    // no line since reset, so the next one starts a frame
  logic       release_half;
  logic       pass_done;

  assign pass_done = accum_done_q & out_done_q;
  assign release_half = (state == READ) & advance & rd_last & (pass_view == LAST_VIEW);

  for (genvar half = 0; half < 2; half++) begin : g_half
    always_ff @(posedge clk) begin
      if (reset) begin
        half_full[half] <= 1'b0;
      end else if (line_done & (line_done_half == half)) begin
        half_full[half] <= 1'b1;
      end else if (release_half & (read_half == half)) begin
        half_full[half] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (line_done & (line_done_half == half)) begin
        frame_flag[half] <= line_frame_start;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_half <= 1'b0;
    end else if (release_half) begin
      read_half <= ~read_half;
    end
  end

  // STATE
  logic [2:0]  setup_view;
  logic [10:0] penultimate_x;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (half_full[read_half]) begin
            state <= SELECT;
          end
        end
        SELECT: begin
          state <= SETUP;
        end
        SETUP: begin
          state <= START;
        end
        START: begin
          if (~stall) begin
            state <= SETTLE;
          end
        end
        SETTLE: begin
          state <= WAIT;
        end
        WAIT: begin
          if (~predrain_busy_q) begin
            state <= READ;
          end
        end
        READ: begin
          if (advance & rd_last) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (pass_done & (pass_view == LAST_VIEW)) begin
            state <= IDLE;
          end else if (pass_done) begin
            state <= SELECT;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      setup_view <= 3'd0;
    end else if (state == IDLE) begin
      setup_view <= 3'd0;
    end else if ((state == DRAIN) & pass_done) begin
      setup_view <= pass_view + 3'd1;
    end
  end

  // Units that hold on a stall would miss a one-cycle start, so the pulse is held with them.
  always_ff @(posedge clk) begin
    if (reset) begin
      pass_start <= 1'b0;
    end else begin
      pass_start <= (state == SETUP) | ((state == START) & stall);
    end
  end

  // PHASE HISTORY
  // The six views' phases and wraps rotate once per pass, so the head always belongs to the
  // view being set up. Line 0 takes PHASE0 and no history, whatever the rotation holds.
  logic [19:0] history [6];     // phi in 17:0, {wrap_(n-1), wrap_(n-2)} in 19:18
  logic        select_clock;
  logic        context_clock;
  logic        line_start;
  logic        first_line;
  logic [17:0] phase0;
  logic [15:0] slant;
  logic [18:0] phase_sum;
  logic        wrap;
  logic [17:0] phase_stepped;
  logic [17:0] next_phi;
  logic [2:0]  next_wrap;

  assign line_start = (setup_view == 3'd0);

  vse_clock_gate u_select_gate (
    .clk         (clk),
    .enable      ((state == SELECT) | reset),
    .test_enable (scan_en),
    .gated_clk   (select_clock)
  );

  always_ff @(posedge select_clock) begin
    phase0 <= cfg_phase0[18*setup_view +: 18];
    slant <= cfg_slant[16*setup_view +: 16];
    first_line <= line_start ? (frame_flag[read_half] | new_frame) : pass_first_line;
    penultimate_x <= cfg_width - 11'd2;
  end

  assign phase_sum = {1'b0, history[0][17:0]} + {3'b000, slant};
  assign wrap = phase_sum[18] | (phase_sum[17] & phase_sum[16]);
  assign phase_stepped = wrap ? {phase_sum[17:16] - 2'd3, phase_sum[15:0]} : phase_sum[17:0];
  assign next_phi = first_line ? phase0 : phase_stepped;
  assign next_wrap = first_line ? 3'b000 : {wrap, history[0][19:18]};

  vse_clock_gate u_context_gate (
    .clk         (clk),
    .enable      ((state == SETUP) | reset),
    .test_enable (scan_en),
    .gated_clk   (context_clock)
  );

  always_ff @(posedge context_clock) begin
    for (int slot = 0; slot < 5; slot++) begin
      history[slot] <= history[slot+1];
    end
    history[5] <= {next_wrap[2:1], next_phi};
  end

  // PASS CONTEXT
  always_ff @(posedge context_clock) begin
    if (reset) begin
      pass_view <= 3'd0;
      pass_line <= 11'd0;
      pass_slot <= 2'd0;
      pass_held <= 2'd0;
      pass_phi <= 18'd0;
      pass_wrap <= 3'd0;
      pass_first_line <= 1'b0;
    end else begin
      pass_view <= setup_view;
      pass_phi <= next_phi;
      pass_wrap <= next_wrap;
      pass_first_line <= first_line;
      if (line_start) begin
        pass_line <= first_line ? 11'd0 : pass_line + 11'd1;
      end
      if (line_start & first_line) begin
        pass_slot <= 2'd0;
        pass_held <= 2'd0;
      end else if (line_start) begin
        pass_slot <= (pass_slot == 2'd2) ? 2'd0 : pass_slot + 2'd1;
        pass_held <= (pass_held == 2'd3) ? 2'd3 : pass_held + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      new_frame <= 1'b1;
    end else if ((state == SETUP) & line_start) begin
      new_frame <= 1'b0;
    end
  end

  // SOURCE READS
  always_ff @(posedge clk) begin
    if (reset) begin
      rd_valid <= 1'b0;
    end else if ((state == WAIT) & ~predrain_busy_q) begin
      rd_valid <= 1'b1;
    end else if (advance & rd_last) begin
      rd_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rd_last <= 1'b0;
    end else if ((state == WAIT) & ~predrain_busy_q) begin
      rd_last <= 1'b0;
    end else if (advance & rd_valid) begin
      rd_last <= (rd_x == penultimate_x);
    end
  end

  always_ff @(posedge clk) begin
    if ((state == WAIT) & ~predrain_busy_q) begin
      rd_x <= 11'd0;
      rd_half <= read_half;
    end else if (advance & rd_valid) begin
      rd_x <= rd_x + 11'd1;
    end
  end

  // IDLE
  always_ff @(posedge clk) begin
    if (reset) begin
      render_idle <= 1'b1;
    end else begin
      render_idle <= (state == IDLE) & (half_full == 2'b00) & ~line_done & out_empty_q;
    end
  end

endmodule
