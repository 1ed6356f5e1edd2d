set level $::env(STA_LEVEL)
set mode $::env(STA_MODE)
set corner $::env(STA_CORNER)
set extraction [dict get {slow SS fast FF} $corner]
set unannotated_max $::env(STA_UNANNOTATED_MAX)

proc readable {file} {
  if {![file readable $file]} { error "cannot read $file" }
  return $file
}

# libraries
# the kit's SIMPLE libraries carry timing groups on output ports, which OpenSTA warns about in every read
suppress_msg 1212
foreach library $::env(STA_LIBS) { read_liberty [readable $library] }

# netlists
set part_spef [readable $::env(PART_OUT)/parasitics/$extraction.spef]
read_verilog [readable $::env(PART_OUT)/layout/final.v]
if {$level eq "part"} {
  set design osudm_part
} else {
  set design osudm_top
  read_verilog [readable $::env(TOP_NETLIST)]
}
link_design $design

# link_design turns an unknown module or cell into an empty black box with only a warning
set unlinked {}
foreach instance [get_cells -hierarchical -filter "is_hierarchical == 0"] {
  if {[get_property $instance liberty_cell] in {NULL {}}} { lappend unlinked [get_full_name $instance] }
}
if {[llength $unlinked]} {
  error "[llength $unlinked] instances are not linked to a cell or module: [lrange $unlinked 0 9]"
}

# parasitics
# OpenSTA keeps the levels' networks apart and a later read of a port net replaces an earlier one, so the
# top's file goes last. The partition side of a port net (about 7 fF on clk_core) is then left out
set partition_names {}
if {$level eq "part"} {
  read_spef $part_spef
} else {
  set partition_names [lmap partition [get_cells -hierarchical -filter "ref_name == osudm_part"] { get_full_name $partition }]
  if {![llength $partition_names]} { error "$::env(TOP_NETLIST) holds no osudm_part instance" }
  foreach partition $partition_names { read_spef -path $partition $part_spef }
  if {$::env(TOP_PARASITICS) eq "yes"} {
    read_spef [readable $::env(TOP_OUT)/parasitics/$extraction.spef]
  }
}

# regions of the design
proc group_of {name} {
  foreach partition $::partition_names {
    if {[string match "$partition/*" $name]} { return $partition }
  }
  return [expr {$::level eq "part" ? "partition" : "top"}]
}

proc pin_named {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [sta::get_port_pin_error driver $name] }
  return $pin
}

# the regions (top or a partition) of a driver's leaf loads
proc load_regions {name} {
  set pin [pin_named $name]
  set found {}
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {$other ne $pin && [$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      dict set found [group_of [get_full_name $other]] 1
    }
  }
  $connected finish
  return [dict keys $found]
}

# annotation check
# OpenSTA joins no parasitic networks across a partition pin, so a net that crosses one keeps its pin
# loads only. Such nets are counted apart, and every other loaded net must have parasitics
sta::redirect_string_begin
set failed [catch { report_parasitic_annotation -report_unannotated } message]
set annotation [sta::redirect_string_end]
if {$failed || ![regexp {Found \d+ unannotated drivers} $annotation]} {
  error "no parasitic annotation report: $message"
}
set unannotated {}
set boundary_nets 0
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ } $line] || [regexp {^  +\S+$} $line] || [string trim $line] eq ""} continue
  if {![regexp {^ (\S+)$} $line -> name]} { error "unparsed line of report_parasitic_annotation: $line" }
  if {$level eq "top" && $::env(TOP_PARASITICS) ne "yes" && [group_of $name] eq "top"} continue
  set regions [load_regions $name]
  if {$regions eq [list [group_of $name]]} {
    lappend unannotated $name
  } elseif {[llength $regions]} {
    incr boundary_nets
  }
}
if {[llength $unannotated] > $unannotated_max} {
  error "[llength $unannotated] loaded nets have no parasitics (at most $unannotated_max): [lrange $unannotated 0 9]"
}

# clock-path slew limits of the sdc, recorded as it is read
set clock_slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    lassign [lsearch -all -inline -not -glob $args -*] value objects
    foreach object $objects {
      if {[catch {get_name $object} name]} { set name $object }
      if {$name eq $::design} { set clocks [all_clocks] } else { set clocks [get_clocks $name] }
      foreach clock $clocks {
        set clock [get_name $clock]
        if {![dict exists $::clock_slew_limits $clock] || $value < [dict get $::clock_slew_limits $clock]} {
          dict set ::clock_slew_limits $clock $value
        }
      }
    }
  }
  sdc_set_max_transition {*}$args
}

# constraints
set ::clock_tree_built 1
source [readable $::env(STA_CONSTRAINTS)/$design/$mode.sdc]
if {$level eq "part"} {
  source [readable constraints/osudm_part/clock_drive.tcl]
}
set_propagated_clock [all_clocks]

# 5% ocv as in sign-off, and 10% on the macros, which have only a typical view
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

set result [open $::env(STA_RESULT) w]
puts $result [join [list session $level $mode $corner [llength $unannotated] $boundary_nets] \t]

# clock arrival of one transition at a pin, per clock: {clock {early late}} in ps from the clock's own edge
proc arrivals {pin transition} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator $transition $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock mark kind]} continue
      if {$kind ne "prop"} { error "$clock is ideal at [get_full_name $pin]" }
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set time [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e12}]
      set index [expr {$side eq "min" ? 0 : 1}]
      if {![dict exists $found $clock]} { dict set found $clock {{} {}} }
      set times [dict get $found $clock]
      set old [lindex $times $index]
      if {$old eq "" || ($side eq "min" ? $time < $old : $time > $old)} {
        dict set found $clock [lreplace $times $index $index $time]
      }
    }
    $paths finish
  }
  return $found
}

# the clock transition that opens a latch or clocks a register or macro
proc active_edge {pin} {
  set active ""
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return $active
}

proc drives_clock {instance} {
  foreach pin [get_pins -quiet -of_objects $instance -filter "direction == output"] {
    if {[sta::is_clock $pin]} { return 1 }
  }
  return 0
}

# timing update, which the path iterators below do not start
worst_slack -max

# sinks: register and latch clock pins, and the macros' clock pins
if {$mode eq "func"} {
  set latch_pins [all_registers -level_sensitive -clock_pins]
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    if {[drives_clock [$pin instance]]} continue
    lappend sinks $pin [expr {$pin in $latch_pins ? "latch" : "register"}]
  }
  foreach macro [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
      if {[sta::is_clock $pin]} { lappend sinks $pin macro }
    }
  }

  foreach {pin kind} $sinks {
    set name [get_full_name $pin]
    set edge [active_edge $pin]
    if {$edge eq ""} { error "no clock-to-output arc at $name" }
    set found [arrivals $pin $edge]
    if {![dict size $found]} {
      puts $result [join [list unclocked $name] \t]
      continue
    }
    dict for {clock times} $found {
      puts $result [join [list sink $clock [group_of $name] $kind {*}[lmap time $times { format %.2f $time }] $name] \t]
    }
  }

  # trunk arrival at each partition's clock pins, read at the first cell behind the pin
  foreach partition $partition_names {
    foreach clock {clk_core clk_ctrl} {
      set latest {}
      set connected [[get_pins $partition/$clock] connected_pin_iterator]
      while {[$connected has_next]} {
        set pin [$connected next]
        if {![$pin is_leaf] || ![$pin is_load] || ![string match "$partition/*" [get_full_name $pin]]} continue
        set found [arrivals $pin rise]
        if {![dict exists $found $clock]} { error "$clock does not reach [get_full_name $pin]" }
        set times [dict get $found $clock]
        if {$latest eq "" || [lindex $times 1] > [lindex $latest 1]} { set latest $times }
      }
      $connected finish
      if {$latest eq ""} { error "no cell behind $partition/$clock" }
      puts $result [join [list trunk $partition $clock {*}[lmap time $latest { format %.2f $time }]] \t]
    }
  }
}

# clock network of one clock, from its sources through buffers, inverters and gates, up to another clock's source
proc network_pins {clock} {
  set others {}
  foreach other [all_clocks] {
    if {$other ne $clock} { foreach pin [$other sources] { dict set others $pin 1 } }
  }
  set seen {}
  set pending [$clock sources]
  while {[llength $pending]} {
    set pending [lassign $pending pin]
    if {[dict exists $seen $pin]} continue
    dict set seen $pin 1
    if {[$pin is_driver] || [$pin is_top_level_port]} {
      set connected [$pin connected_pin_iterator]
      while {[$connected has_next]} {
        set other [$connected next]
        if {$other ne $pin && [$other is_leaf] && [$other is_load]} { lappend pending $other }
      }
      $connected finish
    } elseif {[sta::is_clock $pin]} {
      foreach output [get_pins -quiet -of_objects [$pin instance] -filter "direction == output"] {
        if {[sta::is_clock $output] && ![dict exists $others $output]} { lappend pending $output }
      }
    }
  }
  return [dict keys $seen]
}

# clock-path slew wherever the sdc limits it
dict for {clock limit} $clock_slew_limits {
  set worst 0
  set worst_pin ""
  set over 0
  set pins [network_pins [get_clocks $clock]]
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $limit} {
      puts $result [join [list slew_over $clock [format %.2f $slew] $limit [get_full_name $pin]] \t]
      incr over
    }
  }
  puts $result [join [list slew $clock $limit [llength $pins] $over [format %.2f $worst] $worst_pin] \t]
}
if {![dict size $clock_slew_limits]} {
  puts $result [join [list slew_unlimited [lmap clock [all_clocks] { get_name $clock }]] \t]
}

puts $result done
close $result
