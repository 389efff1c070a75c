// ==========================================================================
// sie_lane_probe_answers_binds.sv: answer check on every lane instance
// ==========================================================================

bind sie_lane sie_lane_probe_answers u_probe_answers (.*);
