source $::env(PROJECT_ROOT)/flow/scripts/open.tcl
source $::env(PROJECT_ROOT)/flow/scripts/eco_match.tcl

read_libraries
read_db $::env(ECO_START_ODB)
set ::clock_tree_built 1
read_constraints
keep_cells_out

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco $::env(ECO_NAME)
interp recursionlimit {} 20000
expr {srand(7)}

set netlist_db [odb::dbDatabase_create]
odb::read_db $netlist_db $::env(ECO_NETLIST_ODB)
set netlist [[$netlist_db getChip] getBlock]
if {[$netlist getName] ne [$block getName]} {
  error "the netlist is of [$netlist getName], the layout of [$block getName]"
}

set report [open [stage_path $::env(STAGE_NAME).rpt] w]
puts $report "$eco on [file tail $::env(ECO_START_ODB)] from [file tail $::env(ECO_NETLIST_ODB)]"

# values of both, before any edit
foreach net [$block getNets] {
  eco::value $net
}
foreach net [$netlist getNets] {
  eco::value $net
}

# registers by name
set layout_flops {}
foreach inst [$block getInsts] {
  if {[eco::is_flop $inst]} {
    dict set layout_flops [eco::register_name [$inst getName]] $inst
  }
}
set netlist_flops {}
foreach inst [$netlist getInsts] {
  if {[eco::is_flop $inst]} {
    dict set netlist_flops [eco::register_name [$inst getName]] $inst
  }
}

# registers that synthesis names by number
# a register without a name in the RTL (_9309_) can come out of another synthesis under another number,
# so unmatched registers of the two sides are paired by the value of their next state, and the netlist's
# one takes the layout's name
for {set pass 1} {$pass <= 4} {incr pass} {
  set layout_only {}
  dict for {name inst} $layout_flops {
    if {![dict exists $netlist_flops $name]} {
      dict set layout_only [format %llx [eco::value [[$inst findITerm D] getNet]]] $name
    }
  }
  set pairs {}
  dict for {name inst} $netlist_flops {
    if {[dict exists $layout_flops $name]} continue
    set key [format %llx [eco::value [[$inst findITerm D] getNet]]]
    if {[dict exists $layout_only $key]} {
      lappend pairs $name [dict get $layout_only $key]
      dict unset layout_only $key
    }
  }
  if {[llength $pairs] == 0} break
  foreach {netlist_name layout_name} $pairs {
    set inst [dict get $netlist_flops $netlist_name]
    set eco::aliases($inst) $layout_name
    dict unset netlist_flops $netlist_name
    dict set netlist_flops $layout_name $inst
    puts $report "register $netlist_name of the netlist is $layout_name of the layout"
  }
  eco::forget
  foreach net [$block getNets] {
    eco::value $net
  }
  foreach net [$netlist getNets] {
    eco::value $net
  }
}

# next-state cones that changed, and registers removed or added
# a register whose data input has the same value on both sides is proved unchanged, or taken as changed
set changed {}
set rebuilt {}
set added {}
set removed {}
set unproved {}
dict for {name inst} $netlist_flops {
  if {![dict exists $layout_flops $name]} {
    lappend added $name
    continue
  }
  set layout_inst [dict get $layout_flops $name]
  if {[eco::value [[$inst findITerm CLK] getNet]] != [eco::value [[$layout_inst findITerm CLK] getNet]]} {
    error "$name is on another clock in the new netlist"
  }
  set netlist_net [[$inst findITerm D] getNet]
  set layout_net [[$layout_inst findITerm D] getNet]
  if {[eco::value $netlist_net] == [eco::value $layout_net]} {
    lappend unproved [list $name $netlist_net $layout_net]
  } else {
    lappend changed [list $name [$layout_inst findITerm D] $netlist_net]
  }
}
dict for {name inst} $layout_flops {
  if {![dict exists $netlist_flops $name]} {
    lappend removed $name
  }
}
set proof_folder [stage_path $::env(STAGE_NAME)_proofs]
file mkdir $proof_folder
set verdicts [eco::prove [lmap entry $unproved {list [lindex $entry 1] [lindex $entry 2] 0}] $proof_folder registers]
set hidden {}
foreach entry $unproved verdict $verdicts {
  if {!$verdict} {
    lassign $entry name netlist_net layout_net
    lappend changed [list $name [[dict get $layout_flops $name] findITerm D] $netlist_net]
    lappend hidden $name
  }
}

# a change that only the proof shows: the patterns are drawn again with buses leaning sparse or dense
# (eco::random_word), each such change gets a pattern of its own from the sat solver in the first patterns,
# and every value is computed again, so that the rectification below sees it
if {[llength $hidden]} {
  set eco::biased 1
  array unset eco::leaves
  array unset eco::selectors
  set position 0
  foreach name $hidden {
    set entry [lindex $unproved [lsearch -exact -index 0 $unproved $name]]
    lassign $entry name netlist_net layout_net
    set count [eco::show_difference $netlist_net $layout_net $proof_folder shown_$position $position]
    if {$count == 0} {
      error "$name: the proof finds a change, but the sat solver finds no pattern for it"
    }
    puts $report "$name: its change shows in pattern $position, from the sat solver ($count leaves set)"
    incr position
  }
  eco::forget
  foreach net [$block getNets] {
    eco::value $net
  }
  foreach net [$netlist getNets] {
    eco::value $net
  }
  foreach name $hidden {
    set entry [lindex $unproved [lsearch -exact -index 0 $unproved $name]]
    lassign $entry name netlist_net layout_net
    if {[eco::value $netlist_net] == [eco::value $layout_net]} {
      error "$name: the pattern from the sat solver shows no change"
    }
  }
}

# logic that reads a removed register
# synthesis can leave a register in a cone that does not depend on it (a state bit that both outcomes of
# a test set alike), so the cone is rebuilt from the new netlist and offers nothing for reuse
array set tainted {}
set work {}
foreach name $removed {
  lappend work [[[dict get $layout_flops $name] findITerm QN] getNet]
}
while {[llength $work]} {
  set work [lassign $work net]
  if {[info exists tainted($net)]} continue
  set tainted($net) 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [eco::is_flop $inst] || [regexp {^(DLL|DHL|ICG)} [[$inst getMaster] getName]]} {
      if {[[$inst getMaster] isBlock]} {
        error "removed register feeds [$inst getName], which this stage does not patch"
      }
      set name [eco::register_name [$inst getName]]
      if {[[$iterm getMTerm] getName] eq "D" && $name ni $removed && [lsearch -exact -index 0 $changed $name] < 0} {
        lappend changed [list $name $iterm [[[dict get $netlist_flops $name] findITerm D] getNet]]
        lappend rebuilt $name
      }
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend work [$output getNet]
      }
    }
  }
}

# layout nets offered for reuse
# clock and port nets are never offered: a port net would lose its port buffer, and a clock net carries
# no logic
array set layout_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [info exists tainted($net)]} continue
  if {[llength [$net getBTerms]] || [lindex [eco::driver $net] 0] ne "pin"} continue
  lappend layout_nets([eco::match_key $net 0]) $net
}

# the macros' inputs and the output ports come from registers beside them, which this stage does not
# rebuild, so a change there stops it
set boundary {}
foreach inst [$netlist getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set layout_inst [$block findInst [$inst getName]]
  if {$layout_inst eq "NULL"} {
    error "macro [$inst getName] is not in the layout"
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set layout_iterm [$layout_inst findITerm [[$iterm getMTerm] getName]]
    lappend boundary [list "[$inst getName]/[[$iterm getMTerm] getName]" [$iterm getNet] [$layout_iterm getNet]]
  }
}
foreach bterm [$netlist getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [string match scan_out* [$bterm getName]]} continue
  lappend boundary [list "output [$bterm getName]" [$bterm getNet] [[$block findBTerm [$bterm getName]] getNet]]
}
set verdicts [eco::prove [lmap entry $boundary {list [lindex $entry 1] [lindex $entry 2] 0}] $proof_folder boundary]
foreach entry $boundary verdict $verdicts {
  if {!$verdict} {
    error "[lindex $entry 0] has new logic, which this stage does not patch"
  }
}

puts $report "registers: [dict size $layout_flops] in the layout, [dict size $netlist_flops] in the netlist"
puts $report "next state changed: [llength $changed], of which [llength $hidden] shown only by the proof"
foreach entry $changed {
  puts $report "  [lindex $entry 0]"
}
puts $report "rebuilt, since their cone reads a removed register: [llength $rebuilt]"
foreach name $rebuilt {
  puts $report "  $name"
}
puts $report "removed: [llength $removed]"
foreach name $removed {
  puts $report "  $name"
}
puts $report "added: [llength $added]"
foreach name $added {
  puts $report "  $name"
}
flush $report

# routing state for the incremental route
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M6 0.15
remove_fillers
global_route -start_incremental

set new_cells {}
set removed_cells {}
set touched_nets {}
set serial 0

proc new_net {} {
  global block eco serial
  incr serial
  return [odb::dbNet_create $block ${eco}_net_$serial]
}

proc new_cell {master_name near} {
  global block db eco serial new_cells
  incr serial
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master ${eco}_cell_$serial]
  $inst setLocation {*}$near
  lappend new_cells $inst
  return $inst
}

proc touch {net} {
  global touched_nets
  if {$net ne "NULL"} {
    dict set touched_nets [$net getName] 1
  }
}

# the scan successor of a flop: the SI or lockup latch pin that its output reaches, through buffers
proc scan_successor {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {($pin eq "SI" && [regexp {^SDF} $master_name]) || ($pin eq "D" && [regexp {^DLL} $master_name])} {
      lappend found $iterm
    } elseif {[regexp {^(BUF|HB)} $master_name]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [llength [scan_successor $output]]} {
        lappend found $iterm
      }
    }
  }
  return $found
}

# rectification points for the registers whose next state changed: those registers keep their own gates
# wherever the points serve (eco_rectify.tcl)
source $::env(PROJECT_ROOT)/flow/scripts/eco_rectify.tcl
puts $report "rectification points"
set points [rect::solve [lmap entry $changed {list iterm [lindex $entry 1]}] $report]
# the registers whose change no point could take are rebuilt whole from the new synthesis
set changed {}
foreach load [rect::by_name [array names rect::fallback]] {
  lassign $load kind iterm
  if {$kind ne "iterm" || ![eco::is_flop [$iterm getInst]] || [[$iterm getMTerm] getName] ne "D"} {
    error "[rect::load_name $load] has no point, and only a register's data input can be rebuilt whole"
  }
  set name [eco::register_name [[$iterm getInst] getName]]
  lappend changed [list $name $iterm [[[dict get $netlist_flops $name] findITerm D] getNet]]
}
# the outputs to prove once the patch is built, each with its counterpart in the new synthesis, taken now
# while every register that the patch removes is still there
set proof_loads {}
foreach load $rect::watched {
  set other [rect::counterpart $load]
  if {$other ne ""} {
    lappend proof_loads [list $load $other [rect::load_name $load]]
  }
}
# from here on the layout itself carries the points
array unset rect::fixed
# nets in a point's fan-out carry a new function, so they are no longer offered for reuse
foreach key [array names layout_nets] {
  set kept {}
  foreach net $layout_nets($key) {
    if {![info exists rect::tainted($net)]} {
      lappend kept $net
    }
  }
  if {[llength $kept]} {
    set layout_nets($key) $kept
  } else {
    unset layout_nets($key)
  }
}

# added registers as scan flops, as the scan swap makes them
array set added_flops {}
foreach name $added {
  set inst [dict get $netlist_flops $name]
  if {![regexp {^DFF([HL])QNx(\d+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> phase drive vt]} {
    error "$name ([[$inst getMaster] getName]) has no scan twin"
  }
  set master [$db findMaster "SDF${phase}x${drive}_ASAP7_75t_$vt"]
  set flop [odb::dbInst_create $block $master [$inst getName]]
  set output [new_net]
  [$flop findITerm QN] connect $output
  set added_flops($name) $flop
  lappend new_cells $flop
  lappend changed [list $name [$flop findITerm D] [[$inst findITerm D] getNet]]
}

# a net of the netlist in the layout: a register, port or macro pin by name, else a layout net of the same
# value (or of the inverse, behind an inverter) nearest the load, else a copy of the driving gate. Each
# round plans the new cones, proves every match and constant that the plan uses, and plans again without
# the matches that failed
array set plan {}
array set excluded {}
array set proven {}

proc plan_net {net near} {
  global plan excluded layout_nets layout_flops added_flops block dbu
  if {[info exists plan($net)]} {
    return
  }
  set value [eco::value $net]
  lassign [eco::driver $net] kind object
  if {$kind eq "pin"} {
    set inst [$object getInst]
    set pin [[$object getMTerm] getName]
    set function [eco::output_function [[$inst getMaster] getName] $pin]
    if {[lindex $function 0] eq "state"} {
      set name [eco::register_of $inst]
      if {[info exists added_flops($name)]} {
        set plan($net) [list net [[$added_flops($name) findITerm QN] getNet]]
      } else {
        set plan($net) [list net [[[dict get $layout_flops $name] findITerm $pin] getNet]]
      }
      return
    }
    if {[lindex $function 0] eq "leaf"} {
      set plan($net) [list net [[[$block findInst [$inst getName]] findITerm $pin] getNet]]
      return
    }
  }
  if {($value == 0 || $value == $eco::mask) && [llength [eco::support $net]] == 0} {
    set plan($net) [list constant [expr {$value == 0 ? 0 : 1}]]
    return
  }
  foreach {key inverted} [list [eco::match_key $net 0] 0 [eco::match_key $net 1] 1] {
    if {![info exists layout_nets($key)]} continue
    set best ""
    set best_cost ""
    foreach candidate $layout_nets($key) {
      if {[info exists excluded($net|$candidate)]} continue
      set driver [[$candidate getFirstOutput] getInst]
      lassign [eco::location $driver] x y
      set cost [expr {abs($x - [lindex $near 0]) + abs($y - [lindex $near 1])}]
      # delay cells are the last choice
      if {[regexp {^HB} [[$driver getMaster] getName]]} {
        set cost [expr {$cost + 100 * $dbu}]
      }
      if {$best eq "" || $cost < $best_cost} {
        set best $candidate
        set best_cost $cost
      }
    }
    if {$best ne ""} {
      set plan($net) [list reuse $best $inverted]
      return
    }
  }
  if {$kind ne "pin"} {
    error "[lindex [eco::driver $net] 1] of the netlist has no buffered net in the layout"
  }

  # the netlist's own buffers are left to repair
  if {[regexp {^BUFx} [[$inst getMaster] getName]]} {
    set input [[$inst findITerm A] getNet]
    set plan($net) [list alias $input]
    plan_net $input $near
    return
  }
  set plan($net) [list copy $inst $pin]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      plan_net [$iterm getNet] $near
    }
  }
}

# the matches and constants that a plan rests on, not proved yet
proc plan_pairs {net visited_name pairs_name} {
  global plan proven
  upvar $visited_name visited $pairs_name pairs
  if {[info exists visited($net)]} {
    return
  }
  set visited($net) 1
  lassign $plan($net) kind first second
  switch $kind {
    constant {
      if {![info exists proven($net|$first)]} {
        lappend pairs [list $net $first 0]
      }
    }
    reuse {
      if {![info exists proven($net|$first)]} {
        lappend pairs [list $net $first $second]
      }
    }
    alias {
      plan_pairs $first visited pairs
    }
    copy {
      foreach iterm [$first getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          plan_pairs [$iterm getNet] visited pairs
        }
      }
    }
  }
}

# the netlist's nets that the points and the added registers take
set wanted {}
foreach entry $changed {
  lassign $entry name iterm netlist_net
  lappend wanted [list $netlist_net [eco::location [$iterm getInst]]]
}
foreach point $points {
  lassign $point net driver
  foreach source [rect::sources $driver] {
    if {[lindex $source 0] eq "netlist"} {
      set loads [rect::functional_loads $net]
      lappend wanted [list [lindex $source 1] [eco::location [[lindex $loads 0] getInst]]]
    }
  }
}

set failed_matches 0
for {set round 1} {1} {incr round} {
  array unset plan
  array set visited {}
  set pairs {}
  foreach entry $wanted {
    lassign $entry netlist_net near
    plan_net $netlist_net $near
    plan_pairs $netlist_net visited pairs
  }
  array unset visited
  if {[llength $pairs] == 0} break
  set failures 0
  foreach pair $pairs verdict [eco::prove $pairs $proof_folder matches_$round] {
    lassign $pair net other
    if {$verdict} {
      set proven($net|$other) 1
    } else {
      set excluded($net|$other) 1
      incr failures
    }
  }
  puts $report "match round $round: [llength $pairs] matches proved, $failures failed"
  incr failed_matches $failures
  if {$failures == 0} break
  if {$round >= 20} {
    error "matches still fail after $round rounds"
  }
}

# the plan built into the layout
array set built {}
array set copies {}
array set ties {}
proc build_net {net near} {
  global plan built copies ties
  if {[info exists built($net)]} {
    return $built($net)
  }
  lassign $plan($net) kind first second
  switch $kind {
    net {
      set target $first
    }
    constant {
      if {![info exists ties($first)]} {
        set level [expr {$first ? "HI" : "LO"}]
        set tie [new_cell TIE${level}x1_ASAP7_75t_R $near]
        set ties($first) [new_net]
        [$tie findITerm [expr {$first ? "H" : "L"}]] connect $ties($first)
      }
      set target $ties($first)
    }
    reuse {
      set target $first
      if {$second} {
        set inverter [new_cell INVx1_ASAP7_75t_R $near]
        [$inverter findITerm A] connect $first
        touch $first
        set target [new_net]
        [$inverter findITerm Y] connect $target
      }
    }
    alias {
      set target [build_net $first $near]
    }
    copy {
      if {![info exists copies($first)]} {
        set copy [new_cell [[$first getMaster] getName] $near]
        foreach iterm [$first getITerms] {
          if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
          set source [build_net [$iterm getNet] $near]
          [$copy findITerm [[$iterm getMTerm] getName]] connect $source
          touch $source
        }
        set copies($first) $copy
      }
      set target [new_net]
      [$copies($first) findITerm $second] connect $target
    }
  }
  set built($net) $target
  return $target
}

# new cones into the added registers and those rebuilt whole
set old_nets {}
foreach entry $changed {
  lassign $entry name iterm netlist_net
  set target [build_net $netlist_net [eco::location [$iterm getInst]]]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend old_nets $old
    touch $old
    $iterm disconnect
  }
  $iterm connect $target
  touch $target
}

# the points' new drivers, built before any load moves, so that a point that reads another point's net
# takes that net's new driver
proc inverted_net {net near} {
  set inverter [new_cell INVx1_ASAP7_75t_R $near]
  [$inverter findITerm A] connect $net
  touch $net
  set output [new_net]
  [$inverter findITerm Y] connect $output
  return $output
}

proc tie_net {level near} {
  global ties
  if {![info exists ties($level)]} {
    set name [expr {$level ? "HI" : "LO"}]
    set tie [new_cell TIE${name}x1_ASAP7_75t_R $near]
    set ties($level) [new_net]
    [$tie findITerm [expr {$level ? "H" : "L"}]] connect $ties($level)
  }
  return $ties($level)
}

array set point_nets {}
proc source_net {source near} {
  global point_nets
  lassign $source kind net inverted
  if {$kind eq "netlist"} {
    set target [build_net $net $near]
  } elseif {[info exists point_nets($net)]} {
    set target $point_nets($net)
  } else {
    set target $net
  }
  if {$inverted} {
    set target [inverted_net $target $near]
  }
  return $target
}

set point_loads {}
foreach point $points {
  lassign $point net driver
  set loads [rect::functional_loads $net]
  set near [expr {[llength $loads] ? [eco::location [[lindex $loads 0] getInst]] : [eco::location [[$net getFirstOutput] getInst]]}]
  switch [lindex $driver 0] {
    constant {
      set target [tie_net [lindex $driver 1] $near]
    }
    layout - netlist {
      set target [source_net $driver $near]
    }
    gate {
      lassign $driver kind operation sources
      set inputs [lmap source $sources {source_net $source $near}]
      # the old driver's pin, then a and b
      set cell_pins [dict get {
        and {AND2x2_ASAP7_75t_R A B}
        or {OR2x2_ASAP7_75t_R A B}
        ao21 {AO21x1_ASAP7_75t_R A1 A2 B}
        oa21 {OA21x2_ASAP7_75t_R A1 B A2}
      } $operation]
      set cell [new_cell [lindex $cell_pins 0] $near]
      [$cell findITerm [lindex $cell_pins 1]] connect $net
      foreach pin [lrange $cell_pins 2 end] input $inputs {
        [$cell findITerm $pin] connect $input
        touch $input
      }
      set target [new_net]
      [$cell findITerm Y] connect $target
    }
  }
  set point_nets($net) $target
  lappend point_loads $net $loads
}
foreach {net loads} $point_loads {
  set target $point_nets($net)
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $target
  }
  touch $net
  touch $target
  lappend old_nets $net
}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}

# dead logic
# a net that lost its last load takes its driver with it, back to the registers, unless the driver is a
# register, a macro, a port or on the clock
proc sweep {nets} {
  global block removed_cells
  set work {}
  foreach net $nets {
    lappend work [$net getName]
  }
  while {[llength $work]} {
    set work [lassign $work name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$loads} continue
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      continue
    }
    set master [$driver getMaster]
    if {[$master isBlock] || [eco::is_flop $driver] || [regexp {^(DLL|DHL|ICG)} [$master getName]]} continue
    set live 0
    set inputs {}
    set outputs {}
    foreach iterm [$driver getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net eq "NULL"} continue
      if {[$iterm isOutputSignal]} {
        lappend outputs $pin_net
        foreach other [$pin_net getITerms] {
          if {[$other isInputSignal]} {
            set live 1
          }
        }
        if {[llength [$pin_net getBTerms]]} {
          set live 1
        }
      } elseif {[$iterm isInputSignal]} {
        lappend inputs [$pin_net getName]
      }
    }
    if {$live} continue
    lappend removed_cells [list [$driver getName] [$master getName]]
    odb::dbInst_destroy $driver
    foreach output $outputs {
      odb::dbNet_destroy $output
    }
    foreach input $inputs {
      touch [$block findNet $input]
    }
    lappend work {*}$inputs
  }
}

sweep $old_nets

# removed registers
# each one's cone goes first, since it can read the register itself, then the chain is joined across it
set removed_inputs {}
foreach name $removed {
  set iterm [[dict get $layout_flops $name] findITerm D]
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    touch $net
    lappend removed_inputs $net
    $iterm disconnect
  }
}
sweep $removed_inputs
foreach name $removed {
  set inst [dict get $layout_flops $name]
  set output [[$inst findITerm QN] getNet]
  set successors [scan_successor $output]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && $iterm ni $successors} {
      error "$name is removed, but [[$iterm getInst] getName]/[[$iterm getMTerm] getName] still reads it"
    }
  }
  set scan_input [[$inst findITerm SI] getNet]
  foreach iterm $successors {
    $iterm disconnect
    $iterm connect $scan_input
  }
  touch $scan_input
  foreach pin {CLK SE} {
    touch [[$inst findITerm $pin] getNet]
  }
  lappend removed_cells [list [$inst getName] [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
  if {[llength [$output getITerms]] == 0} {
    odb::dbNet_destroy $output
  }
}

# every output in the points' fan-out and every added register, proved equal to the new synthesis
eco::forget
set proof_pairs {}
set proof_names {}
foreach entry $proof_loads {
  lassign $entry load other name
  lappend proof_pairs [list $other [rect::load_net $load] 0]
  lappend proof_names $name
}
foreach name [array names added_flops] {
  lappend proof_pairs [list [[[dict get $netlist_flops $name] findITerm D] getNet] [[$added_flops($name) findITerm D] getNet] 0]
  lappend proof_names "$name/D"
}
set unequal {}
foreach name $proof_names verdict [eco::prove $proof_pairs $proof_folder outputs] {
  if {!$verdict} {
    lappend unequal $name
  }
}
puts $report "outputs proved equal to the new synthesis: [expr {[llength $proof_names] - [llength $unequal]}] of [llength $proof_names]"
if {[llength $unequal]} {
  puts $report "not proved: [join $unequal {, }]"
  close $report
  error "[llength $unequal] outputs are not proved equal to the new synthesis, [lindex $unequal 0] first"
}

# positions
# each new cell moves to the centre of the cells it connects, which settles the chains of new cells
# between their fixed ends; clock, scan enable and wide nets do not pull
set new_names [lmap inst $new_cells {$inst getName}]
for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 12} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        lassign [eco::location [$other getInst]] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] == 0} continue
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  }
}

# added flops on the nearest leaf of their clock and in the nearest chain
foreach name [array names added_flops] {
  set flop $added_flops($name)
  set clock_value [eco::value [[[dict get $netlist_flops $name] findITerm CLK] getNet]]
  lassign [eco::location $flop] x y
  set nearest ""
  set nearest_distance ""
  dict for {other_name other} $layout_flops {
    if {[$block findInst [$other getName]] eq "NULL" || $other_name in $removed} continue
    if {[eco::value [[$other findITerm CLK] getNet]] != $clock_value} continue
    lassign [eco::location $other] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $other
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "no register on the clock of $name"
  }
  foreach pin {CLK SE} {
    set net [[$nearest findITerm $pin] getNet]
    [$flop findITerm $pin] connect $net
    touch $net
  }
  set previous [[$nearest findITerm QN] getNet]
  set successors [scan_successor $previous]
  if {[llength $successors] != 1} {
    error "[$nearest getName] has [llength $successors] scan successors"
  }
  set successor [lindex $successors 0]
  $successor disconnect
  $successor connect [[$flop findITerm QN] getNet]
  [$flop findITerm SI] connect $previous
  touch $previous
  puts $report "$name on the clock leaf [[[$nearest findITerm CLK] getNet] getName] and in the chain after [$nearest getName]"
}
global_connect

# legal places for the new cells alone
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $new_names} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
foreach inst $new_cells {
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

utl::teeStringBegin
set status [catch {check_placement -verbose} message]
set log [utl::teeStringEnd]
if {$status || [regexp {\[ERROR DPL-} $log]} {
  error "placement is not legal: $message"
}
check_supplies

# wires of every net whose pins changed go, and the global router gives them new guides
set rerouted 0
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental -congestion_report_file [stage_path $::env(STAGE_NAME)_congestion.rpt]

# the scan chains as stitched now
set chain_report [open [stage_path scan_chains.txt] w]
for {set chain 0} {$chain < 8} {incr chain} {
  set net [$block findNet scan_in_buffered_$chain]
  set flops {}
  while {1} {
    set successors [scan_successor $net]
    if {[llength $successors] != 1} {
      error "chain $chain breaks after [llength $flops] flops"
    }
    set iterm [lindex $successors 0]
    while {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set iterm [lindex [scan_successor [[[$iterm getInst] findITerm Y] getNet]] 0]
    }
    set inst [$iterm getInst]
    if {[regexp {^DLL} [[$inst getMaster] getName]]} break
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  puts $chain_report "chain $chain: [llength $flops] flops from [[lindex $flops 0] getName] to [[lindex $flops end] getName], lockup [$inst getName]"
}
close $chain_report

# what changed
set moved 0
puts $report "cells added: [llength $new_cells]"
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts $report [format "  %-36s %-24s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
puts $report "cells removed: [llength $removed_cells]"
foreach entry $removed_cells {
  puts $report [format "  %-36s %s" {*}$entry]
}
puts $report "matches that failed their proof: $failed_matches"
puts $report "nets rerouted: $rerouted"
close $report
puts [exec cat [stage_path $::env(STAGE_NAME).rpt]]

write_stage
