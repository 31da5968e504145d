source [file dirname [info script]]/load.tcl
load_stage $::env(CONGESTION_STAGE)

# ROUTING ESTIMATE
# A global route of the placed bank, for its congestion only; the stage is not saved again.
global_route -allow_congestion -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/$::env(CONGESTION_STAGE)_congestion.rpt
