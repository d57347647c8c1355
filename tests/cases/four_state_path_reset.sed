# =============================================================================
# four_state_path_reset.sed    Report path register given a reset
# =============================================================================
#
# With a reset the path field of the hole report is known before the first
# report, which the four-state run must find.

s/^    if (take \&\& next_in_run) begin$/    if (reset) begin\n      report_path <= '0;\n    end else if (take \&\& next_in_run) begin/
