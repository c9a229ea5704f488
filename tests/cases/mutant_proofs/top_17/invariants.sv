  // STEP PIPELINE
  // Flags ahead of the ACS stage are equal on both sides, so the gold ones stand for both
  wire pin_step = gold_pin_valid & ~gold_reset_q;

  // The oldest step on its way to the ACS stage starts a window on a real step,
  // or none is on its way and the next feed beat will start one
  wire next_clean =
      gold_metric_valid ? gold_metric_first & ~gold_metric_blank :
      gold_metric_stage2_valid ? gold_metric_stage2_first & ~gold_metric_stage2_blank :
      gold_metric_stage1_valid ? gold_metric_stage1_first & ~gold_metric_stage1_blank :
      gold_feed_valid ? gold_feed_first & ~gold_feed_blank :
      pin_step ? gold_pin_start & ~gold_pin_blank :
      gold_waiting;

  // SURVIVOR PATHS
  wire extra_step = gate_acs_valid & ~gold_acs_valid;
  wire acs_clean = gold_acs_first & ~gold_acs_blank;

  // RELIABILITY STAGES
  wire [4:0] extra_valid = gate_stage_valid & ~gold_stage_valid;

  always @* begin
    reset_waits: assert (!gold_reset_q || gold_waiting);
    gold_steps_on_gate: assert (!gold_acs_valid || gate_acs_valid);
    extra_step_idle: assert (!extra_step || (!gold_acs_first && !gold_acs_blank && !gold_acs_emit && next_clean));
    paths_rewritten: assert (gold_paths == gate_paths || (gold_acs_valid ? acs_clean : next_clean));

    gold_valid_on_gate: assert ((gold_stage_valid & ~gate_stage_valid) == 5'd0);
    extra_valid_quiet: assert ((extra_valid & gold_stage_emit) == 5'd0 && (extra_valid[2:0] & gold_stage_first) == 3'd0);
    scale_equal: assert (gold_stage4_scale == gate_stage4_scale);
    stage1_equal: assert (!gold_stage_valid[0]
                          || {gold_stage1_metric, gold_stage1_found} == {gate_stage1_metric, gate_stage1_found});
    stage2_equal: assert (!gold_stage_valid[1]
                          || {gold_stage2_metric, gold_stage2_found} == {gate_stage2_metric, gate_stage2_found});
    stage3_equal: assert (!gold_stage_valid[2] || gold_stage3_metric == gate_stage3_metric);
    stage4_equal: assert (!gold_stage_valid[3]
                          || {gold_stage4_magnitude, gold_stage4_negative} == {gate_stage4_magnitude, gate_stage4_negative});
    stage5_equal: assert (!gold_stage_valid[4]
                          || {gold_stage5_high, gold_stage5_low, gold_stage5_negative}
                             == {gate_stage5_high, gate_stage5_low, gate_stage5_negative});
  end
