# routed DEF before any extraction, and the router's own checks
set out $::env(TNR_REPORTS)/route
file mkdir $out
write_def $out/route.def
set summary [open $out/route_summary.txt w]
puts $summary "wiring_faults [check_wiring]"
puts $summary "antenna_violations [check_antennas -report_file $out/antennas.txt]"
puts $summary "routed [design_is_routed]"
close $summary
