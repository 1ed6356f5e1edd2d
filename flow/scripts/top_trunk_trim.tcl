source $::env(PROJECT_ROOT)/flow/scripts/top_open.tcl

read_previous_stage
set block [ord::get_db_block]
set slower_buffer BUFx16f_ASAP7_75t_L

# the trunks' SLVT repeaters, each of which may go to LVT once
set candidates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "BUFx16f_ASAP7_75t_SL" && [regexp {^clk_(core|ctrl)_(trunk|root)} [$inst getName]]} {
    lappend candidates [$inst getName]
  }
}
set candidates [lsort $candidates]

# the offsets are timed by sta on the whole block, one corner a session, as the clock report times them
write_verilog [stage_path trunk_trim_top.v]
proc timed {step corner {chosen {}}} {
  set ::env(TRIM_STEP) $step
  set ::env(TRIM_CORNER) $corner
  set ::env(TRIM_LIBS) $::env(TRIM_[string toupper $corner]_LIBS)
  set ::env(TRIM_DIR) $::env(LEVEL_DIR)
  set ::env(TRIM_PART_VIEWS) $::env(PART_VIEW_DIR)
  set ::env(TRIM_TOP_SPEF) [stage_path $::env(PREVIOUS_STAGE).spef]
  set ::env(TRIM_CANDIDATES) $::candidates
  set ::env(TRIM_CHOSEN) $chosen
  set log [stage_path trunk_trim_${step}_$corner.log]
  if {[catch {exec sta -no_splash -exit $::env(PROJECT_ROOT)/flow/scripts/trunk_trim_sta.tcl > $log 2>@1} message]} {
    error "the trim's $step session at $corner failed, see $log: $message"
  }
}

proc read_rows {file} {
  set rows [open [stage_path $file]]
  set found {}
  while {[gets $rows line] >= 0} {
    dict set found [lindex $line 0] [lrange $line 1 end]
  }
  close $rows
  return $found
}

proc largest {values} {
  return [tcl::mathfunc::max {*}[lmap value $values { expr {abs($value)} }]]
}

# the largest offset, with a twentieth of the mean one to settle ties between swaps
proc score {values} {
  set magnitudes [lmap value $values { expr {abs($value)} }]
  return [expr {[largest $values] + 0.05 * [tcl::mathop::+ {*}$magnitudes] / [llength $magnitudes]}]
}

# each repeater's swap alone at SS and FF
timed measure slow
timed measure fast
set slow [read_rows trunk_trim_measure_slow.tsv]
set fast [read_rows trunk_trim_measure_fast.tsv]
set partitions [dict get $slow partitions]

# a greedy choice on the sum of the single swaps' changes at both corners: each round keeps the swap that
# lowers the largest offset over the partitions and corners most, until none lowers the score by 0.1 ps
set current [concat [dict get $slow base] [dict get $fast base]]
set chosen {}
while {[llength $chosen] < 12} {
  set best ""
  set best_value [expr {[score $current] - 0.1}]
  foreach name $candidates {
    if {$name in $chosen} continue
    set trial [lmap value $current delta [concat [dict get $slow $name] [dict get $fast $name]] { expr {$value + $delta} }]
    if {[score $trial] < $best_value} {
      set best $name
      set best_value [score $trial]
      set best_offsets $trial
    }
  }
  if {$best eq ""} break
  lappend chosen $best
  set current $best_offsets
}

# the chosen swaps timed together; they stand only if they lower the larger offset of the two corners
timed verify slow $chosen
timed verify fast $chosen
set before [concat [dict get $slow base] [dict get $fast base]]
set after [concat [dict get [read_rows trunk_trim_verify_slow.tsv] after] [dict get [read_rows trunk_trim_verify_fast.tsv] after]]
set keep [expr {[llength $chosen] > 0 && [largest $after] < [largest $before]}]

set count [llength $partitions]
set report [open [stage_path $::env(STAGE_NAME).rpt] w]
puts $report "offset of clk_ctrl against clk_core behind each partition's clock pins, latest arrival, in ps"
puts $report [format "%-9s %8s %8s %8s %8s" partition "SS" "SS trim" "FF" "FF trim"]
for {set index 0} {$index < $count} {incr index} {
  puts $report [format "%-9s %8.1f %8.1f %8.1f %8.1f" [lindex $partitions $index] \
    [lindex $before $index] [lindex $after $index] [lindex $before [expr {$index + $count}]] [lindex $after [expr {$index + $count}]]]
}
puts $report [format "largest offset %.1f ps before, %.1f ps with the swaps to %s (%.1f ps predicted): %s" \
  [largest $before] [largest $after] $slower_buffer [largest $current] [expr {$keep ? "kept" : "not kept"}]]
puts $report "swaps: [expr {[llength $chosen] ? [join $chosen {, }] : {none}}]"
close $report
puts [exec cat [stage_path $::env(STAGE_NAME).rpt]]
if {$keep} {
  foreach name $chosen {
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $slower_buffer]
  }
}

# the swap keeps the footprint and pins, so the routed wires and their parasitics stand
file copy -force [stage_path $::env(PREVIOUS_STAGE).spef] [stage_path $::env(STAGE_NAME).spef]
write_stage
