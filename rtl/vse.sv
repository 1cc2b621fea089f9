// View-synthesis engine: six view passes per source line of one eye.
module vse #(
  parameter int ACCUM_ENTRIES = 12
) (
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic [39:0] s_axis_tdata,
  input  logic [1:0]  s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  output logic [31:0] m_axis_tdata,
  output logic [1:0]  m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  output logic        status_pass_active,
  output logic [2:0]  status_view,
  output logic        status_idle,
  output logic        status_tap_dropped,
  output logic        status_off_line,
  output logic        status_bad_line,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // The chains are stitched by the flow, which drives scan_out and reads scan_in.
  assign scan_out = 8'h00;

  // RESET
  logic reset;

  vse_reset_sync u_reset_sync (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .scan_mode (scan_mode),
    .reset     (reset)
  );

  // GLOBAL FLOW CONTROL
  logic stall;
  logic hold;

  // CONFIGURATION
  logic         cfg_wr_en;
  logic [7:0]   cfg_wr_addr;
  logic [31:0]  cfg_wr_data;
  logic [10:0]  cfg_width;
  logic [7:0]   cfg_tolerance;
  logic [29:0]  cfg_border;
  logic [255:0] cfg_splat_kernel;
  logic [511:0] cfg_hcoef;
  logic [511:0] cfg_vcoef;
  logic [47:0]  cfg_lead;
  logic [107:0] cfg_phase0;
  logic [95:0]  cfg_slant;
  logic [125:0] cfg_hoffset;
  logic [71:0]  cfg_vphase;
  logic [17:0]  cfg_rowsel;
  logic         mat_wr_en;
  logic [5:0]   mat_wr_addr;
  logic [255:0] mat_wr_data;
  logic         status_clear;

  // LINE BUFFER AND SEQUENCING
  logic        line_wr_en;
  logic        line_wr_half;
  logic [10:0] line_wr_addr;
  logic [38:0] line_wr_data;
  logic        line_done;
  logic        line_done_half;
  logic        line_frame_start;
  logic [1:0]  half_full;
  logic        render_idle;
  logic        rd_valid;
  logic        rd_half;
  logic [10:0] rd_x;
  logic        rd_last;

  // PASS CONTEXT
  logic        pass_start;
  logic [2:0]  pass_view;
  logic [10:0] pass_line;
  logic [1:0]  pass_slot;
  logic [1:0]  pass_held;
  logic [17:0] pass_phi;
  logic [2:0]  pass_wrap;
  logic        pass_first_line;
  logic        predrain_busy;
  logic        accum_done;
  logic        out_done;
  logic        out_empty;

  // EVENTS
  logic ev_bad_line;
  logic ev_off_line;
  logic ev_tap_dropped;

  // SOURCE STREAM
  vse_stream_in u_stream_in (
    .clk              (clk_core),
    .reset            (reset),
    .scan_en          (scan_en),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tuser     (s_axis_tuser),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (s_axis_tready),
    .cfg_width        (cfg_width),
    .half_full        (half_full),
    .render_idle      (render_idle),
    .line_wr_en       (line_wr_en),
    .line_wr_half     (line_wr_half),
    .line_wr_addr     (line_wr_addr),
    .line_wr_data     (line_wr_data),
    .line_done        (line_done),
    .line_done_half   (line_done_half),
    .line_frame_start (line_frame_start),
    .cfg_wr_en        (cfg_wr_en),
    .cfg_wr_addr      (cfg_wr_addr),
    .cfg_wr_data      (cfg_wr_data),
    .ev_bad_line      (ev_bad_line)
  );

  vse_config u_config (
    .clk              (clk_core),
    .reset            (reset),
    .scan_en          (scan_en),
    .cfg_wr_en        (cfg_wr_en),
    .cfg_wr_addr      (cfg_wr_addr),
    .cfg_wr_data      (cfg_wr_data),
    .cfg_width        (cfg_width),
    .cfg_tolerance    (cfg_tolerance),
    .cfg_border       (cfg_border),
    .cfg_splat_kernel (cfg_splat_kernel),
    .cfg_hcoef        (cfg_hcoef),
    .cfg_vcoef        (cfg_vcoef),
    .cfg_lead         (cfg_lead),
    .cfg_phase0       (cfg_phase0),
    .cfg_slant        (cfg_slant),
    .cfg_hoffset      (cfg_hoffset),
    .cfg_vphase       (cfg_vphase),
    .cfg_rowsel       (cfg_rowsel),
    .mat_wr_en        (mat_wr_en),
    .mat_wr_addr      (mat_wr_addr),
    .mat_wr_data      (mat_wr_data),
    .status_clear     (status_clear)
  );

  // MATRIX MEMORY
  // Configuration writes it only while no pass runs, so the warp never reads in the same cycle.
  // A word completed just before a reset is not written while the reset is high.
  logic         mat_rd_en;
  logic [5:0]   mat_rd_addr;
  logic [255:0] mat_rd_data;
  logic         mat_write;

  assign mat_write = mat_wr_en & ~reset;

  vse_sram_64x256 u_matrix_ram (
    .clk   (clk_core),
    .ce    (mat_write | mat_rd_en),
    .we    (mat_write),
    .addr  (mat_write ? mat_wr_addr : mat_rd_addr),
    .wdata (mat_wr_data),
    .rdata (mat_rd_data)
  );

  // LINE BUFFER
  logic        pix_valid;
  logic [10:0] pix_x;
  logic        pix_last;
  logic [29:0] pix_color;
  logic [7:0]  pix_depth;

  vse_line_buffer u_line_buffer (
    .clk          (clk_core),
    .reset        (reset),
    .scan_en      (scan_en),
    .stall        (stall),
    .hold         (hold),
    .line_wr_en   (line_wr_en),
    .line_wr_half (line_wr_half),
    .line_wr_addr (line_wr_addr),
    .line_wr_data (line_wr_data),
    .rd_valid     (rd_valid),
    .rd_half      (rd_half),
    .rd_x         (rd_x),
    .rd_last      (rd_last),
    .pix_valid    (pix_valid),
    .pix_x        (pix_x),
    .pix_last     (pix_last),
    .pix_color    (pix_color),
    .pix_depth    (pix_depth)
  );

  vse_sequencer u_sequencer (
    .clk              (clk_core),
    .reset            (reset),
    .scan_en          (scan_en),
    .stall            (stall),
    .hold             (hold),
    .line_done        (line_done),
    .line_done_half   (line_done_half),
    .line_frame_start (line_frame_start),
    .half_full        (half_full),
    .render_idle      (render_idle),
    .rd_valid         (rd_valid),
    .rd_half          (rd_half),
    .rd_x             (rd_x),
    .rd_last          (rd_last),
    .pass_start       (pass_start),
    .pass_view        (pass_view),
    .pass_line        (pass_line),
    .pass_slot        (pass_slot),
    .pass_held        (pass_held),
    .pass_phi         (pass_phi),
    .pass_wrap        (pass_wrap),
    .pass_first_line  (pass_first_line),
    .predrain_busy    (predrain_busy),
    .accum_done       (accum_done),
    .out_done         (out_done),
    .out_empty        (out_empty),
    .cfg_width        (cfg_width),
    .cfg_phase0       (cfg_phase0),
    .cfg_slant        (cfg_slant)
  );

  // WARP
  logic        warp_valid;
  logic [10:0] warp_x;
  logic        warp_last;
  logic [29:0] warp_color;
  logic [7:0]  warp_depth;
  logic [15:0] warp_x2q;
  logic        warp_off_line;

  vse_warp u_warp (
    .clk           (clk_core),
    .reset         (reset),
    .scan_en       (scan_en),
    .stall         (stall),
    .hold          (hold),
    .pass_view     (pass_view),
    .pass_line     (pass_line),
    .pix_valid     (pix_valid),
    .pix_x         (pix_x),
    .pix_last      (pix_last),
    .pix_color     (pix_color),
    .pix_depth     (pix_depth),
    .mat_rd_en     (mat_rd_en),
    .mat_rd_addr   (mat_rd_addr),
    .mat_rd_data   (mat_rd_data),
    .warp_valid    (warp_valid),
    .warp_x        (warp_x),
    .warp_last     (warp_last),
    .warp_color    (warp_color),
    .warp_depth    (warp_depth),
    .warp_x2q      (warp_x2q),
    .warp_off_line (warp_off_line),
    .ev_off_line   (ev_off_line)
  );

  // SPLAT AND REGISTER FILE
  logic                       slot_enable;
  logic                       slot_drain;
  logic [ACCUM_ENTRIES-1:0]   slot_drain_entry;
  logic                       slot_drain_valid;
  logic [10:0]                slot_drain_pos;
  logic                       slot_drain_last;
  logic [3:0]                 slot_tap_write;
  logic [4*ACCUM_ENTRIES-1:0] tap_select;
  logic [3:0]                 slot_tap_empty;
  logic [167:0]               slot_tap_product;
  logic [15:0]                slot_tap_weight;
  logic [27:0]                slot_tap_limit;
  logic [7:0]                 slot_depth;
  logic [7:0]                 slot_depth_low;
  logic [7:0]                 slot_depth_high;

  vse_splat #(
    .ACCUM_ENTRIES (ACCUM_ENTRIES)
  ) u_splat (
    .clk              (clk_core),
    .reset            (reset),
    .scan_en          (scan_en),
    .stall            (stall),
    .pass_start       (pass_start),
    .pass_view        (pass_view),
    .cfg_lead         (cfg_lead),
    .cfg_width        (cfg_width),
    .cfg_tolerance    (cfg_tolerance),
    .cfg_splat_kernel (cfg_splat_kernel),
    .warp_valid       (warp_valid),
    .warp_last        (warp_last),
    .warp_color       (warp_color),
    .warp_depth       (warp_depth),
    .warp_x2q         (warp_x2q),
    .warp_off_line    (warp_off_line),
    .slot_enable      (slot_enable),
    .slot_drain       (slot_drain),
    .slot_drain_entry (slot_drain_entry),
    .slot_drain_valid (slot_drain_valid),
    .slot_drain_pos   (slot_drain_pos),
    .slot_drain_last  (slot_drain_last),
    .slot_tap_write   (slot_tap_write),
    .tap_select       (tap_select),
    .slot_tap_empty   (slot_tap_empty),
    .slot_tap_product (slot_tap_product),
    .slot_tap_weight  (slot_tap_weight),
    .slot_tap_limit   (slot_tap_limit),
    .slot_depth       (slot_depth),
    .slot_depth_low   (slot_depth_low),
    .slot_depth_high  (slot_depth_high),
    .hold             (hold),
    .predrain_busy    (predrain_busy),
    .accum_done       (accum_done),
    .ev_tap_dropped   (ev_tap_dropped)
  );

  logic        drain_valid;
  logic [10:0] drain_pos;
  logic [15:0] drain_sum_r;
  logic [15:0] drain_sum_g;
  logic [15:0] drain_sum_b;
  logic [7:0]  drain_weight;
  logic        drain_last;

  vse_accum_rf #(
    .ACCUM_ENTRIES (ACCUM_ENTRIES)
  ) u_accum_rf (
    .clk              (clk_core),
    .reset            (reset),
    .scan_en          (scan_en),
    .stall            (stall),
    .slot_enable      (slot_enable),
    .slot_drain       (slot_drain),
    .slot_drain_entry (slot_drain_entry),
    .slot_drain_valid (slot_drain_valid),
    .slot_drain_pos   (slot_drain_pos),
    .slot_drain_last  (slot_drain_last),
    .slot_tap_write   (slot_tap_write),
    .tap_select       (tap_select),
    .slot_tap_empty   (slot_tap_empty),
    .slot_tap_product (slot_tap_product),
    .slot_tap_weight  (slot_tap_weight),
    .slot_tap_limit   (slot_tap_limit),
    .slot_depth       (slot_depth),
    .slot_depth_low   (slot_depth_low),
    .slot_depth_high  (slot_depth_high),
    .drain_valid      (drain_valid),
    .drain_pos        (drain_pos),
    .drain_sum_r      (drain_sum_r),
    .drain_sum_g      (drain_sum_g),
    .drain_sum_b      (drain_sum_b),
    .drain_weight     (drain_weight),
    .drain_last       (drain_last)
  );

  // NORMALIZER
  logic        norm_valid;
  logic [10:0] norm_pos;
  logic [29:0] norm_color;
  logic        norm_last;

  vse_normalizer u_normalizer (
    .clk          (clk_core),
    .reset        (reset),
    .scan_en      (scan_en),
    .stall        (stall),
    .cfg_border   (cfg_border),
    .drain_valid  (drain_valid),
    .drain_pos    (drain_pos),
    .drain_sum_r  (drain_sum_r),
    .drain_sum_g  (drain_sum_g),
    .drain_sum_b  (drain_sum_b),
    .drain_weight (drain_weight),
    .drain_last   (drain_last),
    .norm_valid   (norm_valid),
    .norm_pos     (norm_pos),
    .norm_color   (norm_color),
    .norm_last    (norm_last)
  );

  // FILTERS
  logic        hsub_valid;
  logic [10:0] hsub_index;
  logic [9:0]  hsub_view_pixel;
  logic [1:0]  hsub_channel;
  logic [9:0]  hsub_value;
  logic [13:0] hsub_column;
  logic        hsub_off_panel;
  logic        hsub_last;

  vse_hfilter u_hfilter (
    .clk             (clk_core),
    .reset           (reset),
    .scan_en         (scan_en),
    .stall           (stall),
    .pass_start      (pass_start),
    .pass_view       (pass_view),
    .pass_phi        (pass_phi),
    .cfg_width       (cfg_width),
    .cfg_hcoef       (cfg_hcoef),
    .cfg_hoffset     (cfg_hoffset),
    .norm_valid      (norm_valid),
    .norm_pos        (norm_pos),
    .norm_color      (norm_color),
    .norm_last       (norm_last),
    .hsub_valid      (hsub_valid),
    .hsub_index      (hsub_index),
    .hsub_view_pixel (hsub_view_pixel),
    .hsub_channel    (hsub_channel),
    .hsub_value      (hsub_value),
    .hsub_column     (hsub_column),
    .hsub_off_panel  (hsub_off_panel),
    .hsub_last       (hsub_last)
  );

  logic        vsub_valid;
  logic [1:0]  vsub_channel;
  logic [9:0]  vsub_value;
  logic [13:0] vsub_column;
  logic        vsub_off_panel;
  logic        vsub_first;
  logic        vsub_last;

  vse_vfilter u_vfilter (
    .clk             (clk_core),
    .reset           (reset),
    .scan_en         (scan_en),
    .stall           (stall),
    .pass_start      (pass_start),
    .pass_view       (pass_view),
    .pass_slot       (pass_slot),
    .pass_held       (pass_held),
    .pass_wrap       (pass_wrap),
    .pass_first_line (pass_first_line),
    .cfg_vcoef       (cfg_vcoef),
    .cfg_vphase      (cfg_vphase),
    .hsub_valid      (hsub_valid),
    .hsub_index      (hsub_index),
    .hsub_view_pixel (hsub_view_pixel),
    .hsub_channel    (hsub_channel),
    .hsub_value      (hsub_value),
    .hsub_column     (hsub_column),
    .hsub_off_panel  (hsub_off_panel),
    .hsub_last       (hsub_last),
    .vsub_valid      (vsub_valid),
    .vsub_channel    (vsub_channel),
    .vsub_value      (vsub_value),
    .vsub_column     (vsub_column),
    .vsub_off_panel  (vsub_off_panel),
    .vsub_first      (vsub_first),
    .vsub_last       (vsub_last)
  );

  // SUBPIXEL STREAM
  vse_interleave u_interleave (
    .clk             (clk_core),
    .reset           (reset),
    .scan_en         (scan_en),
    .pass_start      (pass_start),
    .pass_view       (pass_view),
    .pass_first_line (pass_first_line),
    .cfg_rowsel      (cfg_rowsel),
    .vsub_valid      (vsub_valid),
    .vsub_channel    (vsub_channel),
    .vsub_value      (vsub_value),
    .vsub_column     (vsub_column),
    .vsub_off_panel  (vsub_off_panel),
    .vsub_first      (vsub_first),
    .vsub_last       (vsub_last),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tuser    (m_axis_tuser),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready),
    .stall           (stall),
    .out_done        (out_done),
    .out_empty       (out_empty)
  );

  // STATUS
  vse_status u_status (
    .clk                (clk_core),
    .reset              (reset),
    .ev_tap_dropped     (ev_tap_dropped),
    .ev_off_line        (ev_off_line),
    .ev_bad_line        (ev_bad_line),
    .status_clear       (status_clear),
    .pass_reading       (rd_valid),
    .pass_view          (pass_view),
    .render_idle        (render_idle),
    .status_pass_active (status_pass_active),
    .status_view        (status_view),
    .status_idle        (status_idle),
    .status_tap_dropped (status_tap_dropped),
    .status_off_line    (status_off_line),
    .status_bad_line    (status_bad_line)
  );

endmodule
