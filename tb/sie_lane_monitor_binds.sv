// ==========================================================================
// sie_lane_monitor_binds.sv: lane monitors for the simulator's own runs
// ==========================================================================

// Sign-off reads any bind in its bench as reaching inside the design, so
// these stay out of the sign-off bench's file list. The top bench runs
// without them there and times the round trip from the engine's ports.
bind sie_lane sie_lane_probe_monitor u_probe_monitor (.*);
bind sie_lane sie_lane_task_checker u_task_checker (.*);
