# ------------------------------------------------------------------
# route_post.tcl                    trg_quadrant antenna repair
# ------------------------------------------------------------------

# Diodes with 30% margin on the ratio, so that the detailed route,
# which differs a little from the global one, stays within the rule
repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
