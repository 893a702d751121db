read_db $::env(DB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
global_route -congestion_report_file $::env(OUT)/congestion.rpt -allow_congestion -verbose
