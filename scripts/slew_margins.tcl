# the nets with the least slew margin at one corner, on the sign-off command's extracted parasitics
set corner $::env(SLEW_CORNER)
set kit_corner [dict get {SS WC TT TC FF BC} $corner]
foreach library [concat $::env(${kit_corner}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(SLEW_ODB)
read_spef $::env(SLEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SLEW_SDC)
set_propagated_clock [all_clocks]

utl::teeStringBegin
report_parasitic_annotation
set annotation [utl::teeStringEnd]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "unread parasitic annotation report:\n$annotation"
}

# worst pins, then the worst pin of each net, in the constraints' unit of ps
utl::teeStringBegin
report_check_types -max_slew -max_count 2000 -digits 4
set log [utl::teeStringEnd]
set nets {}
set pins 0
foreach line [split $log \n] {
  if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $line -> pin limit slew slack]} continue
  incr pins
  set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
  if {[dict exists $nets $net]} continue
  dict set nets $net [list $pin $limit $slew $slack]
}
if {$pins == 0} {
  error "no slew check read from report_check_types"
}

set out [open $::env(SLEW_REPORT) w]
puts $out "slew at $corner, func mode, $unannotated drivers without parasitics"
puts $out [format "%-40s %-36s %8s %8s %8s" net "worst pin" "limit" "slew" "margin"]
set count 0
dict for {net values} $nets {
  lassign $values pin limit slew slack
  puts $out [format "%-40s %-36s %8.1f %8.1f %8.1f" $net $pin $limit $slew $slack]
  if {[incr count] == $::env(SLEW_NETS)} break
}
close $out
puts [exec cat $::env(SLEW_REPORT)]
