// ============================================================================
// activity.vlt : keeps bench signals out of the activity file
// ============================================================================

`verilator_config

// A file rule would also drop the design below the bench, so the rule
// names the two bench levels by scope.
tracing_off -scope "rcb_power_tb" -levels 2
