set step $::env(BUDGET_STEP)

proc readable {file} {
  if {![file readable $file]} { error "cannot read $file" }
  return $file
}

proc ps {seconds} { return [expr {$seconds * 1e12}] }

# the variables that a constraints file sets, read in an interpreter of its own
proc budget_file {file} {
  set reader [interp create]
  $reader eval [list source [readable $file]]
  set values {}
  foreach name [$reader eval {info globals}] {
    if {![$reader eval [list array exists $name]]} {
      dict set values $name [$reader eval [list set $name]]
    }
  }
  interp delete $reader
  return $values
}

# the partition budget that each class's figure must stay within: the latest arrival or output time at SS, the
# earliest at FF. A path to or from a top port adds the top's own budget there. The -min of every link and band
# port is 0 at both levels, except the responses' and alarms' output hold.
# The scan classes, scan_en and test_mode are left out: the scan links carry no functional data while scan_en is
# low (make scan-inputs-part), and scan_en and test_mode are held by case analysis
proc budget_of {class side kind} {
  set part $::part_budgets
  set top $::top_budgets
  set port [string match "top port*" $kind]
  switch -- $class/$side {
    rx/max { return [list [dict get $part rx_input] [expr {$port ? [dict get $top rx_input] : 0}]] }
    tx/max { return [list [dict get $part tx_output] [expr {$port ? [dict get $top tx_output] : 0}]] }
    rst_core_n/max { return [list [dict get $part band_core_input] 0] }
    rst_ctrl_n/max - spine_req/max { return [list [dict get $part band_ctrl_input] 0] }
    spine_rsp/max - alarm/max { return [list [dict get $part band_ctrl_output] 0] }
    rx/min - tx/min - rst_core_n/min - rst_ctrl_n/min - spine_req/min { return {0 0} }
    spine_rsp/min - alarm/min { return [list [dict get $part band_output_hold] 0] }
  }
  return {}
}

# the worst figure of each class and far end, from every pin's row of both corners
if {$step eq "table"} {
  set part_budgets [budget_file $::env(BUDGET_PART_LIMITS)]
  set top_budgets [budget_file $::env(BUDGET_TOP_LIMITS)]
  set verdicts {}
  set misses 0
  set table [open $::env(STA_RESULT) w]
  foreach file $::env(BUDGET_PINS) {
    set rows [open [readable $file]]
    lassign [split [gets $rows] \t] corner side core_mean ctrl_mean
    set worst {}
    set order {}
    while {[gets $rows line] >= 0} {
      lassign [split $line \t] class direction partition pin kind figure far
      set key [list $class $direction $kind]
      if {![dict exists $worst $key]} {
        lappend order $key
        dict set worst $key [list $figure $partition/$pin $far 0]
      }
      lassign [dict get $worst $key] best where best_far count
      if {($side eq "max" && $figure > $best) || ($side eq "min" && $figure < $best)} {
        set best $figure
        set where $partition/$pin
        set best_far $far
      }
      dict set worst $key [list $best $where $best_far [incr count]]
    }
    close $rows
    if {![llength $order]} { error "$file holds no pin" }
    puts $table "$corner corner, [dict get {max {latest arrival and setup} min {earliest arrival and hold}} $side],\
      mean arrival $core_mean ps on clk_core and $ctrl_mean ps on clk_ctrl"
    puts $table [format "  %-11s %-6s %-16s %5s %9s  %-32s %s" class pin "far end" pins "worst ps" "partition pin" "far pin"]
    foreach key $order {
      lassign $key class direction kind
      lassign [dict get $worst $key] best where best_far count
      puts $table [format "  %-11s %-6s %-16s %5d %9.1f  %-32s %s" $class $direction $kind $count $best $where $best_far]

      # against the partition's budget
      set budget [budget_of $class $side $kind]
      if {$budget eq ""} continue
      if {[string match "*, fall" $kind]} { error "class $class: its far end $kind counts from the falling edge, and no budget does" }
      lassign $budget limit outside
      set total [expr {$best + $outside}]
      if {$side eq "max"} {
        set margin [expr {$limit - $total}]
        set relation "at most"
      } else {
        set margin [expr {$total - $limit}]
        set relation "at least"
      }
      set verdict [expr {$margin >= 0 ? "within by" : "OVER by"}]
      if {$margin < 0} { incr misses }
      set figure [expr {$outside != 0 ? "[format %.1f $outside] + [format %.1f $best]" : [format %.1f $best]}]
      lappend verdicts [format "  %-3s %-11s %-13s %16s ps, %s %6.1f ps: %s %.1f ps" \
        $corner $class $kind $figure $relation $limit $verdict [expr {abs($margin)}]]
    }
    puts $table ""
  }
  puts $table "Against the partition's budgets ($::env(BUDGET_PART_LIMITS)), a top port's own budget added"
  puts $table "($::env(BUDGET_TOP_LIMITS)):"
  foreach line $verdicts { puts $table $line }
  if {![llength $verdicts]} { error "no class was compared with a budget" }
  puts $table [expr {$misses ? "TOP SIDE OVER THE PARTITION BUDGETS in $misses of [llength $verdicts] comparisons" : "TOP SIDE WITHIN THE PARTITION BUDGETS"}]
  puts $table ""
  puts $table "Inputs from a register or partition: arrival at the partition pin less the launching clock's mean arrival."
  puts $table "Inputs from a top port: the port's buffers and wire to the partition pin."
  puts $table "Outputs to a register or partition: wire from the pin plus the capture check, less the capture"
  puts $table "clock's offset from its mean arrival (setup added at SS, hold subtracted at FF)."
  puts $table "Outputs to a top port: the wire and buffers from the partition pin to the port."
  puts $table "A far end marked fall launches or captures on the falling clock edge, from which its figure counts."
  puts $table "The scan classes are timed with the top's functional setup false path on the scan links lifted."
  puts $table "scan_en and test_mode are held by case analysis in both modes at both levels, so no check ends at"
  puts $table "their pins; they are timed with the case analysis lifted and only their arrival is required."
  puts $table "Figures are without clock reconvergence pessimism removal and without uncertainty."
  close $table
  exit
}

set corner $::env(STA_CORNER)
set extraction [dict get {slow SS fast FF} $corner]

# libraries
# the kit's SIMPLE libraries carry timing groups on output ports, which OpenSTA warns about in every read
suppress_msg 1212
foreach library $::env(STA_LIBS) { read_liberty [readable $library] }

# block mean arrival, from the flat netlists and parasitics
if {$step eq "mean"} {
  set part_netlist [readable $::env(PART_OUT)/layout/final.v]
  set top_netlist [readable $::env(TOP_NETLIST)]
  read_verilog $part_netlist
  read_verilog $top_netlist
  link_design osudm_top
  foreach partition [get_cells -filter "ref_name == osudm_part"] {
    read_spef -path [get_full_name $partition] [readable $::env(PART_OUT)/parasitics/$extraction.spef]
  }
  read_spef [readable $::env(TOP_OUT)/parasitics/$extraction.spef]
  set ::clock_tree_built 1
  source [readable $::env(STA_CONSTRAINTS)/osudm_top/func.sdc]
  set_propagated_clock [all_clocks]

  set means [open $::env(STA_RESULT) w]
  puts $means "# mean clock arrival of osudm_top's registers (flat, $extraction), written by scripts/top_side_delays.tcl"
  foreach clock {clk_core clk_ctrl} {
    set mean [mean_clock_arrival $clock]
    if {$mean <= 0} { error "no register arrival of $clock" }
    puts $means [format "set mean_arrival(%s) %.3f" $clock $mean]
  }
  close $means
  exit
}

# top with the partitions' timing views
# flat OpenSTA sees no wire across a partition pin and leaves the partition's side of the pin's load out,
# which is the piece measured here, so the top's paths are timed against the views that its sign-off reads
read_liberty [readable $::env(PART_VIEWS)/osudm_part_$extraction.lib]
set top_netlist [readable $::env(TOP_NETLIST)]
read_verilog $top_netlist
link_design osudm_top

set unlinked {}
foreach instance [get_cells -hierarchical -filter "is_hierarchical == 0"] {
  if {[get_property $instance liberty_cell] in {NULL {}}} { lappend unlinked [get_full_name $instance] }
}
if {[llength $unlinked]} {
  error "[llength $unlinked] instances are not linked to a cell: [lrange $unlinked 0 9]"
}
set partitions [lsort -dictionary [lmap cell [get_cells -filter "ref_name == osudm_part"] { get_full_name $cell }]]
if {![llength $partitions]} { error "$top_netlist holds no osudm_part instance" }

# pin classes: name, pins, direction, what every pin must have, constraints lifted first
# scan_en and test_mode are held by case analysis in both modes at both levels, so no check ends at them
# and only their arrival is asked for. The scan links' functional setup is a false path at the top but is
# checked at the partition's scan inputs, so it is lifted for the scan classes
set classes {
  rst_core_n  rst_core_n  input  check   {}
  rst_ctrl_n  rst_ctrl_n  input  check   {}
  spine_req   spine_req_* input  check   {}
  spine_rsp   spine_rsp_* output check   {}
  alarm       alarm*      output check   {}
  rx          rx_*        input  check   {}
  tx          tx_*        output check   {}
  scan_in     scan_in*    input  check   scan
  scan_out    scan_out*   output check   scan
  scan_en     scan_en     input  arrival case
  test_mode   test_mode   input  arrival case
}
if {[info exists ::env(BUDGET_CLASSES)] && $::env(BUDGET_CLASSES) ne ""} { set classes $::env(BUDGET_CLASSES) }

set class_pins {}
foreach {class pattern direction need lift} $classes {
  foreach partition $partitions {
    set pins [get_pins -quiet $partition/$pattern]
    if {![llength $pins]} { error "class $class: $partition/$pattern matches no pin" }
    foreach pin $pins {
      if {[get_property $pin direction] ne $direction} {
        error "class $class: [get_full_name $pin] is not an $direction"
      }
      dict lappend class_pins $class $pin
    }
  }
}

source [readable $::env(BUDGET_MEANS)]

# parasitics
read_spef [readable $::env(TOP_OUT)/parasitics/$extraction.spef]
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers} $annotation]} { error "no parasitic annotation report" }
set unannotated {}
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  if {[catch {sta::get_port_pin_error driver $name} driver]} { error "unparsed line of report_parasitic_annotation: $line" }
  set connected [$driver connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} { lappend unannotated $name; break }
  }
  $connected finish
}
if {[llength $unannotated] > $::env(STA_UNANNOTATED_MAX)} {
  error "[llength $unannotated] loaded nets have no parasitics: [lrange $unannotated 0 9]"
}

# constraints of the top, with its sign-off derates
set ::clock_tree_built 1
source [readable $::env(STA_CONSTRAINTS)/osudm_top/func.sdc]
set_propagated_clock [all_clocks]

set side [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $side]
# slacks are searched before a pin's worst slack path is asked for
sta::worst_slack_cmd $side
sta::set_report_path_format full_clock_expanded
sta::set_report_path_fields 1 0 0 1 1 0 0 0
sta::set_report_path_digits 1

proc worse {a b} {
  if {$::side eq "max"} { return [expr {$a > $b}] }
  return [expr {$a < $b}]
}

# far end of a path, with the clock edge where it is the falling one
proc kind_of {pin mark} {
  if {[$pin is_top_level_port]} {
    set kind "top port"
  } elseif {[get_property [$pin instance] ref_name] eq "osudm_part"} {
    set kind "partition"
  } else {
    set kind "top register"
  }
  return [expr {$mark eq "v" ? "$kind, fall" : $kind}]
}

proc point_arrival {end pin} {
  foreach point [get_property $end points] {
    if {[$point pin] eq $pin} { return [ps [$point arrival]] }
  }
  error "[get_full_name $pin] is not on the path to [get_full_name [$end pin]]"
}

# the launching clock pin's arrival and the clock, from a path's first point
proc launch_of {end} {
  set start [[lindex [get_property $end points] 0] pin]
  set tag [[$end path] tag]
  if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } $tag -> clock mark]} {
    error "no launching clock on the path to [get_full_name [$end pin]]: $tag"
  }
  set rf [dict get {^ rise v fall} $mark]
  set edge [ps [[sta::find_clock $clock] time $rf]]
  if {[$start is_top_level_port]} { return [list $start $clock $edge "" $mark] }
  foreach pin [get_pins -of_objects [$start instance]] {
    if {[get_property $pin direction] ne "input" || ![sta::is_clock $pin]} continue
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $rf $::side]
    if {$path eq "NULL" || ![string match "* $clock $mark *" [$path tag]]} continue
    return [list $start $clock $edge [ps [$path arrival]] $mark]
  }
  error "no $clock clock pin on [get_full_name [$start instance]]"
}

# the worst path through one pin, as {figure far-end far-pin parts path-end}
# inputs: arrival at the pin from the launching clock's mean arrival, or from the top port
# outputs: wire from the pin plus the capture check, less the capture clock's offset from its mean
# arrival, or the wire to the top port
proc pin_best {class pin direction need} {
  set name [get_full_name $pin]
  set best ""
  if {$direction eq "input"} {
    set vertex [lindex [$pin vertices] 0]
    if {$need eq "check"} {
      set slack_path [sta::vertex_worst_slack_path $vertex $::side]
      if {$slack_path eq "NULL" || abs([$slack_path slack]) > 1e-6} { error "class $class: $name has no $::check check" }
      set ends [find_timing_paths -to $pin -path_delay $::side -group_path_count 8 -endpoint_path_count 8]
    } else {
      set ends [find_timing_paths -to $pin -path_delay $::side -group_path_count 8 -endpoint_path_count 8 -unconstrained]
    }
    foreach end $ends {
      set arrival [ps [[$end path] arrival]]
      lassign [launch_of $end] start clock edge clock_arrival mark
      set points [get_property $end points]
      set driver [ps [[lindex $points end-1] arrival]]
      set wire [expr {$arrival - $driver}]
      if {[$start is_top_level_port]} {
        set port [ps [[lindex $points 0] arrival]]
        set figure [expr {$arrival - $port}]
        set parts [list - [format %.1f [expr {$driver - $port}]] [format %.1f $wire] -]
      } else {
        set offset [expr {$clock_arrival - $edge - $::mean_arrival($clock)}]
        set figure [expr {$arrival - $edge - $::mean_arrival($clock)}]
        set parts [list [format %.1f $offset] [format %.1f [expr {$driver - $clock_arrival}]] [format %.1f $wire] -]
      }
      if {$best eq "" || [worse $figure [lindex $best 0]]} {
        set best [list $figure [kind_of $start $mark] [get_full_name $start] $parts $end]
      }
    }
  } else {
    foreach end [find_timing_paths -through $pin -path_delay $::side -group_path_count 1000 -endpoint_path_count 1] {
      set stop [$end pin]
      set arrival [ps [[$end path] arrival]]
      set wire [expr {$arrival - [point_arrival $end $pin]}]
      set last [expr {$arrival - [ps [[lindex [get_property $end points] end-1] arrival]]}]
      set cells [format %.1f [expr {$wire - $last}]]
      set kind [kind_of $stop [expr {[$end is_output_delay] ? "^" : [[$end target_clk_edge] transition]}]]
      if {[string match "top port*" $kind]} {
        set figure $wire
        set parts [list - $cells [format %.1f $last] -]
      } else {
        set clock [get_name [$end target_clk]]
        set offset [expr {[ps [$end target_clk_delay]] - $::mean_arrival($clock)}]
        set margin [ps [$end margin]]
        set figure [expr {$::side eq "max" ? $wire + $margin - $offset : $wire - $margin - $offset}]
        set parts [list [format %.1f $offset] $cells [format %.1f $last] [format %.1f $margin]]
      }
      if {$best eq "" || [worse $figure [lindex $best 0]]} {
        set best [list $figure $kind [get_full_name $stop] $parts $end]
      }
    }
  }
  if {$best eq ""} { error "class $class: no $::check path through $name" }
  return $best
}

# every pin, and the worst path of each class and far end in full
set report [open [file rootname $::env(STA_RESULT)].rpt w]
puts $report "Top side of the partition pins, $extraction corner, $check side"
puts $report "netlist: $top_netlist with the partition views of $::env(PART_VIEWS)"
puts $report "mean arrivals: clk_core [format %.1f $::mean_arrival(clk_core)] ps, clk_ctrl [format %.1f $::mean_arrival(clk_ctrl)] ps ($::env(BUDGET_MEANS))"
puts $report "pin rows in $::env(STA_RESULT): class, direction, partition, pin, far end, figure, far pin, clock offset"
puts $report "  from the mean arrival, cells from or to the pin, last wire, capture check (ps)"
puts $report ""

set rows {}
set lifted {}
foreach {class pattern direction need lift} $classes {
  if {$lift ne "" && $lift ni $lifted} {
    switch $lift {
      scan { unset_path_exceptions -setup -through [get_pins -of_objects [get_cells u_part*] -filter "name =~ scan_out*"] }
      case { unset_case_analysis [get_ports {scan_en test_mode}] }
      default { error "class $class: unknown lift $lift" }
    }
    sta::worst_slack_cmd $side
    lappend lifted $lift
    puts $report "lifted before $class: [dict get {scan {the scan links' functional setup false path} case {the case analysis of scan_en and test_mode}} $lift]"
  }
  set constant {}
  set worst {}
  foreach pin [dict get $class_pins $class] {
    set name [get_full_name $pin]
    if {[sta::pin_case_logic_value $pin] in {0 1}} {
      lappend constant $name
      continue
    }
    lassign [pin_best $class $pin $direction $need] figure kind far parts
    set partition [lindex [split $name /] 0]
    lappend rows [list $class $direction $partition [string range $name [string length $partition/] end] \
      $kind [format %.1f $figure] $far {*}$parts]
    if {![dict exists $worst $kind] || [worse $figure [lindex [dict get $worst $kind] 0]]} {
      dict set worst $kind [list $figure $pin]
    }
  }
  if {![dict size $worst]} { error "class $class: every pin is held constant" }
  if {[llength $constant]} {
    puts $report "held constant by the constraints and left out of $class: [llength $constant] pins ([lrange $constant 0 3] ...)"
  }
  dict for {kind figure_pin} $worst {
    lassign $figure_pin figure pin
    set end [lindex [pin_best $class $pin $direction $need] 4]
    puts $report "worst of $class, far end $kind: [get_full_name $pin], [format %.1f $figure] ps"
    sta::redirect_string_begin
    set failed [catch { sta::report_path_end $end } message]
    set path [sta::redirect_string_end]
    if {$failed} { error "report of the path through [get_full_name $pin]: $message" }
    puts $report $path
  }
}
close $report

# every pin
set table [open $::env(STA_RESULT) w]
puts $table [join [list $extraction $side [format %.1f $::mean_arrival(clk_core)] [format %.1f $::mean_arrival(clk_ctrl)]] \t]
foreach row $rows { puts $table [join $row \t] }
close $table

