source $::env(TNR_SCRIPTS)/reports.tcl
tnr_report grt
write_def $::env(TNR_REPORTS)/grt/grt.def
