# After global routing

# Repair antennas with a margin, since the SRAM pins carry only an assumed
# gate area
repair_antennas -ratio_margin 30
check_placement
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
