# the worst setup endpoints of a level at SS, on the sign-off command's extracted parasitics
foreach library [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS) $::env(PATHS_BLOCK_LIBS)] {
  read_liberty $library
}
read_db $::env(PATHS_ODB)
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]

proc endpoint {name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins]} {
    return $pins
  }
  return [get_ports $name]
}

# classes of path by their registers; a class that matches no path fails
if {[current_design] eq "osudm_part"} {
  set classes [list \
    "core to control clock" {list -from [get_clocks clk_core] -to [get_clocks clk_ctrl]} \
    "control to core clock" {list -from [get_clocks clk_ctrl] -to [get_clocks clk_core]} \
    "SRAM read" {list -from [get_cells u_*/u_macro]} \
    "SRAM write" {list -to [get_cells u_*/u_macro]} \
    "offset loop (aligner)" {list -from [get_cells {u_aligner/offset_* u_aligner/end_lane*}] -to [get_cells {u_aligner/offset_* u_aligner/end_lane*}]} \
    "position loop (delineator)" {list -from [get_cells {u_delineator/header_wait* u_delineator/candidate_* u_delineator/resync_*}] -to [get_cells {u_delineator/header_wait* u_delineator/candidate_* u_delineator/resync_*}]} \
    "input ports" {list -from [all_inputs -no_clocks]} \
    "output ports" {list -to [all_outputs]} \
    "register to register" {list -from [all_registers -edge_triggered] -to [all_registers -edge_triggered]}]
} else {
  set classes [list \
    "register to register" {list -from [all_registers -edge_triggered] -to [all_registers -edge_triggered]} \
    "input ports" {list -from [all_inputs -no_clocks]} \
    "output ports" {list -to [all_outputs]} \
    "into the lockup latches" {list -to [get_cells scan_lockup_*]} \
    "into the partitions" {list -to [get_pins -of_objects [get_cells u_part*] -filter "direction == input"]} \
    "out of the partitions" {list -from [get_pins -of_objects [get_cells u_part*] -filter "direction == output"]}]
}

set out [open $::env(PATHS_REPORT) w]
puts $out "setup at SS, func mode: the $::env(PATHS_COUNT) worst endpoints of each class, in ps"
set details {}
foreach {class selection} $classes {
  set ends {}
  foreach path [find_timing_paths -path_delay max {*}[eval $selection] -group_path_count $::env(PATHS_COUNT) -endpoint_path_count 1 -sort_by_slack] {
    lappend ends [list [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
  }
  if {[llength $ends] == 0} {
    error "no setup path in the class $class"
  }
  puts $out "\n$class"
  puts $out [format "%8s  %-58s %s" slack startpoint endpoint]

  # startpoints from a report of each, since a report frees the path objects
  foreach item $ends {
    lassign $item slack end
    utl::teeStringBegin
    report_checks -path_delay max {*}[eval $selection] -to [endpoint $end] -format short
    set short [utl::teeStringEnd]
    if {![regexp {Startpoint: (\S+)} $short -> start]} {
      error "no startpoint for $end"
    }
    puts $out [format "%8.1f  %-58s %s" $slack $start $end]
  }
  lappend details $class $selection [lindex $ends 0 1]
}

# the worst path of each class in full, with any time borrowed
foreach {class selection end} $details {
  utl::teeStringBegin
  report_checks -path_delay max {*}[eval $selection] -to [endpoint $end] -format full_clock_expanded -fields {fanout cap slew} -digits 1
  puts $out "\n$class, worst path\n[utl::teeStringEnd]"
}
close $out
puts [exec cat $::env(PATHS_REPORT)]
