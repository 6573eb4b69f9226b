# ============================================================================
# clock_slew_tight.sdc : clock-path slew limit below any real tree
# ============================================================================

set_max_transition 0.05 -clock_path [all_clocks]
