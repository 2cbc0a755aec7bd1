read_db $::env(RESULTS_DIR)/6_final.odb
set violations [check_antennas -report_violating_nets -report_file $::env(REPORTS_DIR)/6_metal_antennas.rpt]
utl::info FLW 975 "antenna check of the revision: $violations violating nets"
