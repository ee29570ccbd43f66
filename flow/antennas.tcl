# Antenna repair after global routing, with a margin

# The SRAM copies carry gate areas on their inputs, and nets that the router later
# takes a little longer must not fail the rule again, so repair keeps 30% below it.
repair_antennas -ratio_margin 30
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
