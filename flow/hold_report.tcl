# Jelep-FPU placed hold at the fast corner

source [file join [file dirname [info script]] setup.tcl]
flow_open place FF
flow_read_constraints
estimate_parasitics -placement

# Report hold with ideal clocks
set lines {}
lappend lines "parasitics placement_estimates"
lappend lines [format "ff_worst_hold_slack_ps %.1f" [sta::worst_slack -min]]
lappend lines [format "ff_hold_tns_ps %.1f" [sta::total_negative_slack -min]]
lappend lines "ff_hold_violations [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]"
foreach line $lines {
    puts "hold: $line"
}
set report [open $flow_dir/place_ff.rpt w]
puts $report [join $lines \n]
close $report
