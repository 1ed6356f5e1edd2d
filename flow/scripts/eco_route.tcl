source $::env(PROJECT_ROOT)/flow/scripts/open.tcl
source $::env(PROJECT_ROOT)/flow/scripts/eco_common.tcl

read_previous_stage
set ::clock_tree_built 1
read_constraints

if {![grt::have_routes]} {
  error "the database holds no global routes"
}

set result [route_again]

# the database goes out before extraction, which drops the router's patches
write_stage

set report [open [stage_path $::env(STAGE_NAME).rpt] w]
route_report $report $result
set figures [extract_and_report $report]
puts $report "timing [expr {[timing_met $figures] ? {met} : {not met, for the repair round}}]"
close $report
puts [exec cat [stage_path $::env(STAGE_NAME).rpt]]

route_clean $result
