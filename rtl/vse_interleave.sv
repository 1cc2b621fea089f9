// Subpixel stream output with its skid buffer and the registered pipeline stall.
module vse_interleave (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        pass_start,
  input  logic [2:0]  pass_view,
  input  logic        pass_first_line,
  input  logic [17:0] cfg_rowsel,

  input  logic        vsub_valid,
  input  logic [1:0]  vsub_channel,
  input  logic [9:0]  vsub_value,
  input  logic [13:0] vsub_column,
  input  logic        vsub_off_panel,
  input  logic        vsub_first,
  input  logic        vsub_last,

  output logic [31:0] m_axis_tdata,
  output logic [1:0]  m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  output logic        stall,
  output logic        out_done,
  output logic        out_empty
);

  // A beat stays in the skid buffer until its handshake has been registered, which takes
  // three cycles at full rate, so four entries never stall an always-ready sink.
  localparam int SKID_DEPTH = 4;
  localparam int POINTER_BITS = $clog2(SKID_DEPTH);

  // PASS CONTEXT
  logic [2:0] pass_rowsel;
  logic [2:0] row_select;
  logic       frame_start;

  always_comb begin
    case (pass_view)
      3'd0: pass_rowsel = cfg_rowsel[2:0];
      3'd1: pass_rowsel = cfg_rowsel[5:3];
      3'd2: pass_rowsel = cfg_rowsel[8:6];
      3'd3: pass_rowsel = cfg_rowsel[11:9];
      3'd4: pass_rowsel = cfg_rowsel[14:12];
      3'd5: pass_rowsel = cfg_rowsel[17:15];
      default: pass_rowsel = 3'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      row_select <= pass_rowsel;
      frame_start <= (pass_view == 3'd0) & pass_first_line;
    end
  end

  // BEAT FORMAT
  // Bits 25:0 are tdata, then tuser and tlast.
  logic        write;
  logic [28:0] beat;

  assign write = vsub_valid & ~stall;
  assign beat = {vsub_last, vsub_first, vsub_first & frame_start,
                 vsub_off_panel, row_select[vsub_channel], vsub_column, vsub_value};

  // SKID BUFFER
  logic [28:0] skid [SKID_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;    // oldest beat whose handshake is not yet registered
  logic [POINTER_BITS:0]   count;
  logic [POINTER_BITS:0]   count_next;
  logic        taken;           // a handshake took place at the last edge

  for (genvar i = 0; i < SKID_DEPTH; i++) begin : g_skid
    logic        skid_clock;
    logic [28:0] entry;

    vse_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      ((write & (write_pointer == POINTER_BITS'(i))) | reset),
      .test_enable (scan_en),
      .gated_clk   (skid_clock)
    );

    // Only the flag bits are reset, so that tuser and tlast are never unknown after a reset
    always_ff @(posedge skid_clock) begin
      if (reset) begin
        entry[28:26] <= '0;
      end else begin
        entry[28:26] <= beat[28:26];
      end
      entry[25:0] <= beat[25:0];
    end

    assign skid[i] = entry;
  end

  assign count_next = count + (POINTER_BITS+1)'(write) - (POINTER_BITS+1)'(taken);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      taken <= 1'b0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(write);
      read_pointer <= read_pointer + POINTER_BITS'(taken);
      count <= count_next;
      taken <= m_axis_tvalid & m_axis_tready;
    end
  end

  // STALL AND PASS STATUS
  // The stall holds the write in the cycle it is high, so the count can reach the depth but
  // never pass it.
  always_ff @(posedge clk) begin
    if (reset) begin
      stall <= 1'b0;
      out_done <= 1'b0;
      out_empty <= 1'b1;
    end else begin
      stall <= count_next >= (POINTER_BITS+1)'(SKID_DEPTH);
      out_empty <= count_next == '0;
      if (pass_start) begin
        out_done <= 1'b0;
      end else if (write & vsub_last) begin
        out_done <= 1'b1;
      end
    end
  end

  // PORT REGISTER
  // The beat on the port is the one after read_pointer when the last edge took a beat. The
  // live tready only picks between that beat and the next, so the port holds its beat
  // while it waits.
  logic [POINTER_BITS-1:0] shown_pointer;
  logic [POINTER_BITS:0]   waiting;         // beats from the one on the port onwards
  logic                    port_valid;
  logic [28:0]             port_beat;
  logic                    handshake;

  assign shown_pointer = read_pointer + POINTER_BITS'(taken);
  assign waiting = count - (POINTER_BITS+1)'(taken);
  assign handshake = m_axis_tvalid & m_axis_tready;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
    end else if (handshake) begin
      port_valid <= waiting >= (POINTER_BITS+1)'(2);
    end else begin
      port_valid <= waiting != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (handshake) begin
      port_beat <= skid[shown_pointer + POINTER_BITS'(1)];
    end else begin
      port_beat <= skid[shown_pointer];
    end
    if (reset) begin
      port_beat[28:26] <= '0;
    end
  end

  assign m_axis_tvalid = port_valid & ~reset;
  assign m_axis_tdata = {6'd0, port_beat[25:0]};
  assign m_axis_tuser = port_beat[27:26];
  assign m_axis_tlast = port_beat[28];

endmodule
