// Configuration registers and matrix word assembly.
module vse_config (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         cfg_wr_en,
  input  logic [7:0]   cfg_wr_addr,
  input  logic [31:0]  cfg_wr_data,

  output logic [10:0]  cfg_width,
  output logic [7:0]   cfg_tolerance,
  output logic [29:0]  cfg_border,
  output logic [255:0] cfg_splat_kernel,
  output logic [511:0] cfg_hcoef,
  output logic [511:0] cfg_vcoef,
  output logic [47:0]  cfg_lead,
  output logic [107:0] cfg_phase0,
  output logic [95:0]  cfg_slant,
  output logic [125:0] cfg_hoffset,
  output logic [71:0]  cfg_vphase,
  output logic [17:0]  cfg_rowsel,

  output logic         mat_wr_en,
  output logic [5:0]   mat_wr_addr,
  output logic [255:0] mat_wr_data,

  output logic         status_clear
);

  localparam logic [7:0] ADDR_WIDTH        = 8'h00;
  localparam logic [7:0] ADDR_TOLERANCE    = 8'h01;
  localparam logic [7:0] ADDR_MATRIX_ADDR  = 8'h02;
  localparam logic [7:0] ADDR_MATRIX_DATA  = 8'h03;
  localparam logic [7:0] ADDR_STATUS_CLEAR = 8'h04;
  localparam logic [7:0] ADDR_BORDER       = 8'h05;
  localparam logic [7:0] ADDR_SPLAT_KERNEL = 8'h10;
  localparam logic [7:0] ADDR_HCOEF        = 8'h20;
  localparam logic [7:0] ADDR_VCOEF        = 8'h30;
  localparam logic [7:0] ADDR_VIEW         = 8'h40;
  localparam logic [10:0] WIDTH_RESET      = 11'd1920;

  // WRITE STAGE
  // The write is registered once more, and reset clears this stage, to keep the block-wide reset
  // tree and the stream decode off the wide bus. The banks therefore take their reset values one
  // edge after the other registers, which the three-cycle minimum reset covers.
  logic        write_valid;
  logic [7:0]  write_address;
  logic [31:0] bus;
  logic [10:0] width_bus;
  logic        bank_reset;
  logic        bus_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= cfg_wr_en;
    end
    bank_reset <= reset;
  end

  vse_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (cfg_wr_en | reset),
    .test_enable (scan_en),
    .gated_clk   (bus_clock)
  );

  always_ff @(posedge bus_clock) begin
    if (reset) begin
      bus <= 32'd0;
    end else begin
      bus <= cfg_wr_data;
    end
    write_address <= cfg_wr_addr;
  end

  // Every bank is clock gated and loads the bus, and the bank reset opens every gate while the
  // bus is clear, so no bank register needs reset logic of its own.
  assign width_bus = bank_reset ? WIDTH_RESET : bus[10:0];

  // SCALAR REGISTERS
  logic width_clock;
  logic tolerance_clock;
  logic border_clock;

  vse_clock_gate u_width_gate (
    .clk         (clk),
    .enable      ((write_valid & (write_address == ADDR_WIDTH)) | bank_reset),
    .test_enable (scan_en),
    .gated_clk   (width_clock)
  );

  always_ff @(posedge width_clock) begin
    cfg_width <= width_bus;
  end

  vse_clock_gate u_tolerance_gate (
    .clk         (clk),
    .enable      ((write_valid & (write_address == ADDR_TOLERANCE)) | bank_reset),
    .test_enable (scan_en),
    .gated_clk   (tolerance_clock)
  );

  always_ff @(posedge tolerance_clock) begin
    cfg_tolerance <= bus[7:0];
  end

  vse_clock_gate u_border_gate (
    .clk         (clk),
    .enable      ((write_valid & (write_address == ADDR_BORDER)) | bank_reset),
    .test_enable (scan_en),
    .gated_clk   (border_clock)
  );

  always_ff @(posedge border_clock) begin
    cfg_border <= bus[29:0];
  end

  // PHASE TABLES
  for (genvar phase = 0; phase < 16; phase++) begin : g_phase
    logic        kernel_write;
    logic        hcoef_write;
    logic        vcoef_write;
    logic        kernel_clock;
    logic        hcoef_clock;
    logic        vcoef_clock;
    logic [15:0] kernel;
    logic [31:0] hcoef;
    logic [31:0] vcoef;

    assign kernel_write = write_valid & (write_address == ADDR_SPLAT_KERNEL + 8'(phase));
    assign hcoef_write = write_valid & (write_address == ADDR_HCOEF + 8'(phase));
    assign vcoef_write = write_valid & (write_address == ADDR_VCOEF + 8'(phase));

    vse_clock_gate u_kernel_gate (
      .clk         (clk),
      .enable      (kernel_write | bank_reset),
      .test_enable (scan_en),
      .gated_clk   (kernel_clock)
    );

    always_ff @(posedge kernel_clock) begin
      kernel <= bus[15:0];
    end

    assign cfg_splat_kernel[16*phase +: 16] = kernel;

    vse_clock_gate u_hcoef_gate (
      .clk         (clk),
      .enable      (hcoef_write | bank_reset),
      .test_enable (scan_en),
      .gated_clk   (hcoef_clock)
    );

    always_ff @(posedge hcoef_clock) begin
      hcoef <= bus;
    end

    assign cfg_hcoef[32*phase +: 32] = hcoef;

    vse_clock_gate u_vcoef_gate (
      .clk         (clk),
      .enable      (vcoef_write | bank_reset),
      .test_enable (scan_en),
      .gated_clk   (vcoef_clock)
    );

    always_ff @(posedge vcoef_clock) begin
      vcoef <= bus;
    end

    assign cfg_vcoef[32*phase +: 32] = vcoef;
  end

  // VIEW REGISTERS
  for (genvar view = 0; view < 6; view++) begin : g_view
    localparam logic [7:0] BASE = ADDR_VIEW + 8'(8 * view);

    logic        lead_write;
    logic        phase0_write;
    logic        slant_write;
    logic        hoffset_write;
    logic        vphase_write;
    logic        rowsel_write;
    logic        lead_clock;
    logic        phase0_clock;
    logic        slant_clock;
    logic        hoffset_clock;
    logic        vphase_clock;
    logic        rowsel_clock;
    logic [7:0]  lead;
    logic [17:0] phase0;
    logic [15:0] slant;
    logic [20:0] hoffset;
    logic [11:0] vphase;
    logic [2:0]  rowsel;

    assign lead_write = write_valid & (write_address == BASE);
    assign phase0_write = write_valid & (write_address == BASE + 8'd1);
    assign slant_write = write_valid & (write_address == BASE + 8'd2);
    assign hoffset_write = write_valid & (write_address == BASE + 8'd3);
    assign vphase_write = write_valid & (write_address == BASE + 8'd4);
    assign rowsel_write = write_valid & (write_address == BASE + 8'd5);

    vse_clock_gate u_lead_gate (
      .clk         (clk),
      .enable      (lead_write | bank_reset),
      .test_enable (scan_en),
      .gated_clk   (lead_clock)
    );

    always_ff @(posedge lead_clock) begin
      lead <= bus[7:0];
    end

    assign cfg_lead[8*view +: 8] = lead;

    vse_clock_gate u_phase0_gate (
      .clk         (clk),
      .enable      (phase0_write | bank_reset),
      .test_enable (scan_en),
      .gated_clk   (phase0_clock)
    );

    always_ff @(posedge phase0_clock) begin
      phase0 <= bus[17:0];
    end

    assign cfg_phase0[18*view +: 18] = phase0;

    vse_clock_gate u_slant_gate (
      .clk         (clk),
      .enable      (slant_write | bank_reset),
      .test_enable (scan_en),
      .gated_clk   (slant_clock)
    );

    always_ff @(posedge slant_clock) begin
      slant <= bus[15:0];
    end

    assign cfg_slant[16*view +: 16] = slant;

    vse_clock_gate u_hoffset_gate (
      .clk         (clk),
      .enable      (hoffset_write | bank_reset),
      .test_enable (scan_en),
      .gated_clk   (hoffset_clock)
    );

    always_ff @(posedge hoffset_clock) begin
      hoffset <= {bus[22:16], bus[14:8], bus[6:0]};
    end

    assign cfg_hoffset[21*view +: 21] = hoffset;

    vse_clock_gate u_vphase_gate (
      .clk         (clk),
      .enable      (vphase_write | bank_reset),
      .test_enable (scan_en),
      .gated_clk   (vphase_clock)
    );

    always_ff @(posedge vphase_clock) begin
      vphase <= bus[11:0];
    end

    assign cfg_vphase[12*view +: 12] = vphase;

    vse_clock_gate u_rowsel_gate (
      .clk         (clk),
      .enable      (rowsel_write | bank_reset),
      .test_enable (scan_en),
      .gated_clk   (rowsel_clock)
    );

    always_ff @(posedge rowsel_clock) begin
      rowsel <= bus[2:0];
    end

    assign cfg_rowsel[3*view +: 3] = rowsel;
  end

  // MATRIX WORD ASSEMBLY
  logic       address_write;
  logic       data_write;
  logic [2:0] word_count;

  assign address_write = write_valid & (write_address == ADDR_MATRIX_ADDR);
  assign data_write = write_valid & (write_address == ADDR_MATRIX_DATA);

  for (genvar chunk = 0; chunk < 8; chunk++) begin : g_chunk
    logic        chunk_write;
    logic        chunk_clock;
    logic [31:0] part;

    assign chunk_write = data_write & (word_count == 3'(chunk));

    vse_clock_gate u_chunk_gate (
      .clk         (clk),
      .enable      (chunk_write | bank_reset),
      .test_enable (scan_en),
      .gated_clk   (chunk_clock)
    );

    always_ff @(posedge chunk_clock) begin
      part <= bus;
    end

    assign mat_wr_data[32*chunk +: 32] = part;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      word_count <= 3'd0;
    end else if (address_write) begin
      word_count <= 3'd0;
    end else if (data_write) begin
      word_count <= word_count + 3'd1;
    end
  end

  // The word is written in the cycle after its eighth part, and the address then steps on
  // unless a new MATRIX_ADDR arrives in that cycle, since that write comes later in the stream.
  always_ff @(posedge clk) begin
    if (reset) begin
      mat_wr_en <= 1'b0;
    end else begin
      mat_wr_en <= data_write & (word_count == 3'd7);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      mat_wr_addr <= 6'd0;
    end else if (address_write) begin
      mat_wr_addr <= bus[5:0];
    end else if (mat_wr_en) begin
      mat_wr_addr <= mat_wr_addr + 6'd1;
    end
  end

  // STATUS CLEAR
  // The clear is taken at the write request, the stage at which the input raises its line
  // events, so that a bad line right behind the clear in the stream keeps its flag.
  assign status_clear = cfg_wr_en & (cfg_wr_addr == ADDR_STATUS_CLEAR);

endmodule
