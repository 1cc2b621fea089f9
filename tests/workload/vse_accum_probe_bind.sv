// Bound at the top, because the active cycles and the causes of a short slot
// lie outside the register file.
bind vse vse_accum_probe #(
  .ENTRIES (ACCUM_ENTRIES)
) u_accum_probe (
  .clk           (clk_core),
  .rst_n         (rst_core_n),
  .reset         (reset),
  .stall         (stall),
  .pass_active   (status_pass_active),
  .output_taken  (m_axis_tvalid & m_axis_tready),
  .lane_enable   (u_accum_rf.lane_enable),
  .write_select  (u_accum_rf.write_select),
  .slot_enable   (u_splat.slot_enable),
  .pixel_slot    (u_splat.pixel_slot),
  .extra_slot    (u_splat.extra_slot),
  .off_line      (u_splat.step_off_line),
  .near          (u_splat.step_near),
  .last_position (u_splat.last_position),
  .weight        (u_splat.step_weight),
  .dropped       (u_splat.tap_drop)
);
