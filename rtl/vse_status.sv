// Status outputs, each driven by its own register.
module vse_status (
  input  logic       clk,
  input  logic       reset,

  input  logic       ev_tap_dropped,
  input  logic       ev_off_line,
  input  logic       ev_bad_line,
  input  logic       status_clear,
  input  logic       pass_reading,
  input  logic [2:0] pass_view,
  input  logic       render_idle,

  output logic       status_pass_active,
  output logic [2:0] status_view,
  output logic       status_idle,
  output logic       status_tap_dropped,
  output logic       status_off_line,
  output logic       status_bad_line
);

  // STICKY FLAGS
  // An event in the cycle of a clear leaves the flag set.
  always_ff @(posedge clk) begin
    if (reset) begin
      status_tap_dropped <= 1'b0;
      status_off_line <= 1'b0;
      status_bad_line <= 1'b0;
    end else begin
      status_tap_dropped <= ev_tap_dropped | (status_tap_dropped & ~status_clear);
      status_off_line <= ev_off_line | (status_off_line & ~status_clear);
      status_bad_line <= ev_bad_line | (status_bad_line & ~status_clear);
    end
  end

  // PASS STATE
  always_ff @(posedge clk) begin
    if (reset) begin
      status_pass_active <= 1'b0;
      status_view <= 3'd0;
      status_idle <= 1'b1;
    end else begin
      status_pass_active <= pass_reading;
      status_view <= pass_view;
      status_idle <= render_idle;
    end
  end

endmodule
