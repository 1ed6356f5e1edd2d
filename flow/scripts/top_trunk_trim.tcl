source $::env(PROJECT_ROOT)/flow/scripts/top_open.tcl

read_previous_stage
set ::clock_tree_built 1
read_top_constraints

set block [ord::get_db_block]
set step $::env(TRIM_STEP)
set slower_buffer BUFx16f_ASAP7_75t_L
set partitions [lsort -dictionary [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst getName
}]]

proc arrival {pin clock corner} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
  if {![dict exists $times $clock $corner]} {
    error "no $clock arrival at $pin"
  }
  return [sta::time_sta_ui [dict get $times $clock $corner]]
}

proc offset {partition corner} {
  expr {[arrival $partition/clk_ctrl clk_ctrl $corner] - [arrival $partition/clk_core clk_core $corner]}
}

# the trunks' SLVT repeaters, each of which may go to LVT once
proc candidates {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "BUFx16f_ASAP7_75t_SL" && [regexp {^clk_(core|ctrl)_(trunk|root)} [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort $found]
}

proc offsets {corner} {
  global partitions
  return [lmap partition $partitions { offset $partition $corner }]
}

proc largest {values} {
  return [tcl::mathfunc::max {*}[lmap value $values { expr {abs($value)} }]]
}

# the largest offset, with a twentieth of the mean one to settle ties between swaps
proc score {values} {
  set magnitudes [lmap value $values { expr {abs($value)} }]
  return [expr {[largest $values] + 0.05 * [tcl::mathop::+ {*}$magnitudes] / [llength $magnitudes]}]
}

proc swap {name master_name} {
  [[ord::get_db_block] findInst $name] swapMaster [[ord::get_db] findMaster $master_name]
}

proc write_rows {file rows} {
  set out [open [stage_path $file] w]
  foreach row $rows {
    puts $out $row
  }
  close $out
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

proc rounded {values} {
  return [lmap value $values { format %.2f $value }]
}

if {$step in {measure verify}} {
  if {[llength $::env(CORNERS)] != 1} {
    error "the trim reads one corner a session, not $::env(CORNERS)"
  }
  set corner $::env(CORNERS)
  read_spef [stage_path $::env(PREVIOUS_STAGE).spef]
}

# each repeater's swap alone, as the change of every partition's offset
if {$step eq "measure"} {
  set base [offsets $corner]
  set rows [list [list base {*}[rounded $base]]]
  foreach name [candidates] {
    swap $name $slower_buffer
    lappend rows [list $name {*}[rounded [lmap after [offsets $corner] before $base { expr {$after - $before} }]]]
    swap $name BUFx16f_ASAP7_75t_SL
  }
  write_rows trunk_trim_measure_$corner.tsv $rows
  exit
}

# a greedy choice on the sum of the single swaps' changes at both corners: each round keeps the swap that
# lowers the largest offset over the partitions and corners most, until none lowers the score by 0.1 ps
proc choose {} {
  set slow [read_rows trunk_trim_measure_slow.tsv]
  set fast [read_rows trunk_trim_measure_fast.tsv]
  set current [concat [dict get $slow base] [dict get $fast base]]
  set chosen {}
  while {[llength $chosen] < 12} {
    set best ""
    set best_value [expr {[score $current] - 0.1}]
    dict for {name change} $slow {
      if {$name eq "base" || $name in $chosen} continue
      set trial [lmap value $current delta [concat $change [dict get $fast $name]] { expr {$value + $delta} }]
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
  write_rows trunk_trim_choice.tsv [list [list swaps {*}$chosen] [list predicted {*}[rounded $current]]]
}

# the chosen swaps timed together, one corner a session
if {$step eq "verify"} {
  if {$corner eq "slow"} {
    choose
  }
  foreach name [dict get [read_rows trunk_trim_choice.tsv] swaps] {
    swap $name $slower_buffer
  }
  write_rows trunk_trim_verify_$corner.tsv [list [list after {*}[rounded [offsets $corner]]]]
  exit
}

# the swaps stand only if, timed together, they lower the larger offset of the two corners
if {$step ne "apply"} {
  error "TRIM_STEP is $step, not measure, verify or apply"
}
set before {}
set after {}
foreach corner {slow fast} {
  dict set before $corner [dict get [read_rows trunk_trim_measure_$corner.tsv] base]
  dict set after $corner [dict get [read_rows trunk_trim_verify_$corner.tsv] after]
}
set choice [read_rows trunk_trim_choice.tsv]
set chosen [dict get $choice swaps]
set worst_before [largest [concat {*}[dict values $before]]]
set worst_after [largest [concat {*}[dict values $after]]]
set keep [expr {[llength $chosen] > 0 && $worst_after < $worst_before}]

set report [open [stage_path $::env(STAGE_NAME).rpt] w]
puts $report "offset of clk_ctrl against clk_core at each partition's pins, in ps"
puts $report [format "%-9s %8s %8s %8s %8s" partition "SS" "SS trim" "FF" "FF trim"]
foreach partition $partitions slow_before [dict get $before slow] slow_after [dict get $after slow] \
    fast_before [dict get $before fast] fast_after [dict get $after fast] {
  puts $report [format "%-9s %8.1f %8.1f %8.1f %8.1f" $partition $slow_before $slow_after $fast_before $fast_after]
}
puts $report [format "largest offset %.1f ps before, %.1f ps with the swaps to %s (%.1f ps predicted): %s" \
  $worst_before $worst_after $slower_buffer [largest [dict get $choice predicted]] [expr {$keep ? "kept" : "not kept"}]]
puts $report "swaps: [expr {[llength $chosen] ? [join $chosen {, }] : {none}}]"
close $report
puts [exec cat [stage_path $::env(STAGE_NAME).rpt]]
if {$keep} {
  foreach name $chosen {
    swap $name $slower_buffer
  }
}

# the swap keeps the footprint and pins, so the routed wires and their parasitics stand
file copy -force [stage_path $::env(PREVIOUS_STAGE).spef] [stage_path $::env(STAGE_NAME).spef]
write_stage
