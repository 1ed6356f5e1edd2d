# rectification points of a functional ECO
# The layout keeps its gates wherever their function of their own inputs still serves. A rectification
# point is a layout net that takes a new driver, so that every register input, macro input and output port
# downstream of it equals the new synthesis. Points are chosen one at a time: for each net in the fan-in of
# the outputs that still differ, the net is forced to 0 and to 1 under the random words, which gives the
# patterns where it must be 1, where it must be 0 and where it may be either. A driver for that need is
# sought among existing layout nets, the new synthesis's nets and one gate on the net's old driver, and the
# point with the fewest new cells for each output that it mends is taken. Its value then replaces the net's,
# and the search runs again until every output agrees. The patterns only propose: the patch stage proves
# every changed output equal to the new synthesis once the patch is built.
namespace eval rect {
  variable cur
  variable fixed
  variable gates
  variable extra_loads
  variable targets
  variable netlist_built
  variable points {}
  variable watched {}
  variable fallback
  array set fallback {}
  array set cur {}
  array set fixed {}
  array set gates {}
  array set extra_loads {}
  array set targets {}
  array set netlist_built {}
}

# a layout net's driving gate as {proc input-nets}, or {} for a leaf (register, port, macro)
proc rect::gate {net} {
  variable gates
  if {[info exists gates($net)]} {
    return $gates($net)
  }
  set entry {}
  lassign [eco::driver $net] kind object
  if {$kind eq "pin"} {
    set inst [$object getInst]
    set function [eco::output_function [[$inst getMaster] getName] [[$object getMTerm] getName]]
    if {[lindex $function 0] eq "combinational"} {
      set inputs {}
      foreach input [lindex $function 2] {
        lappend inputs [[$inst findITerm $input] getNet]
      }
      set entry [list [lindex $function 1] $inputs]
    }
  }
  set gates($net) $entry
  return $entry
}

# the value of a layout net with the points chosen so far
proc rect::value {net} {
  variable cur
  variable fixed
  if {$net eq "NULL"} {
    return 0
  }
  if {[info exists cur($net)]} {
    return $cur($net)
  }
  if {[info exists fixed($net)]} {
    set value [point_value $fixed($net) $net]
  } else {
    set value [driver_value $net]
  }
  set cur($net) $value
  return $value
}

# the value of a net's own driver, whatever drives its loads
proc rect::driver_value {net} {
  set gate [gate $net]
  if {$gate eq ""} {
    return [eco::value $net]
  }
  lassign $gate function inputs
  set arguments {}
  foreach input $inputs {
    lappend arguments [value $input]
  }
  return [$function {*}$arguments]
}

# a point's new driver: {constant 0|1}, {layout NET inverted}, {netlist NET inverted}, or
# {gate OPERATION SOURCES}, one gate on the net's old driver, with each source {layout|netlist NET inverted}:
# and (old & a), or (old | a), ao21 ((old & a) | b) or oa21 ((old | b) & a)
proc rect::point_value {driver net} {
  switch [lindex $driver 0] {
    constant {
      return [expr {[lindex $driver 1] ? $eco::mask : 0}]
    }
    layout - netlist {
      return [source_value $driver]
    }
    gate {
      lassign $driver kind operation sources
      return [gate_value $operation [driver_value $net] [lmap source $sources {source_value $source}]]
    }
  }
  error "unknown driver $driver"
}

proc rect::source_value {source {local_name ""}} {
  lassign $source kind net inverted
  if {$local_name ne ""} {
    upvar $local_name local
  }
  if {$kind eq "netlist"} {
    set value [eco::value $net]
  } elseif {$local_name ne "" && [info exists local($net)]} {
    set value $local($net)
  } else {
    set value [value $net]
  }
  return [expr {$inverted ? $value ^ $eco::mask : $value}]
}

proc rect::gate_value {operation old values} {
  lassign $values a b
  switch $operation {
    and { return [expr {$old & $a}] }
    or { return [expr {$old | $a}] }
    ao21 { return [expr {($old & $a) | $b}] }
    oa21 { return [expr {($old | $b) & $a}] }
  }
  error "unknown operation $operation"
}

# the nets of the layout and of the netlist that a driver reads
proc rect::sources {driver} {
  switch [lindex $driver 0] {
    layout - netlist { return [list $driver] }
    gate { return [lindex $driver 2] }
  }
  return {}
}

proc rect::is_sequential {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [eco::is_flop $inst] || [regexp {^(DLL|DHL|ICG)} [$master getName]]}
}

# the loads of a net: its input pins on cells, output ports, and the points that read it
proc rect::loads {net} {
  variable extra_loads
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend result [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend result [list bterm $bterm]
    }
  }
  if {[info exists extra_loads($net)]} {
    foreach point $extra_loads($net) {
      lappend result [list point $point]
    }
  }
  return $result
}

# the fan-out of a net to the outputs: the nets of the gates in between, in an order where each comes
# after its inputs, and the outputs (register, latch, clock gate and macro input pins, output ports)
proc rect::fanout {net limit} {
  variable fanout_order
  variable fanout_outputs
  variable fanout_seen
  set fanout_order {}
  set fanout_outputs {}
  array unset fanout_seen
  array set fanout_seen {}
  if {[catch {fanout_visit $net $limit}]} {
    return {}
  }
  return [list [lreverse $fanout_order] $fanout_outputs]
}

proc rect::fanout_visit {net limit} {
  variable fanout_order
  variable fanout_outputs
  variable fanout_seen
  variable fixed
  if {[info exists fanout_seen($net)]} {
    return
  }
  set fanout_seen($net) 1
  foreach load [loads $net] {
    lassign $load kind object
    if {$kind eq "bterm"} {
      lappend fanout_outputs $load
      continue
    }
    if {$kind eq "point"} {
      fanout_visit $object $limit
      continue
    }
    set inst [$object getInst]
    if {[is_sequential $inst]} {
      lappend fanout_outputs $load
      continue
    }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal]} continue
      set output_net [$output getNet]
      if {$output_net eq "NULL"} continue
      # a net with a new driver no longer takes the old one's value
      if {[info exists fixed($output_net)] && [lindex $fixed($output_net) 0] ne "gate"} continue
      fanout_visit $output_net $limit
    }
  }
  lappend fanout_order $net
  if {[llength $fanout_order] > $limit} {
    error "fan-out over $limit"
  }
}

# the value that an output must have: the new synthesis's, none for a pin that the ECO removes or that
# carries scan, and the present one for anything else
proc rect::target {load} {
  variable targets
  variable fallback
  global netlist netlist_flops removed
  # an output rebuilt whole from the new synthesis takes its value whatever its fan-in does
  if {[info exists fallback($load)]} {
    return ""
  }
  if {[info exists targets($load)]} {
    return $targets($load)
  }
  lassign $load kind object
  set value ""
  if {$kind eq "bterm"} {
    set port [$netlist findBTerm [$object getName]]
    if {[string match scan_out* [$object getName]]} {
      set value ""
    } elseif {$port eq "NULL"} {
      error "output [$object getName] is not in the netlist"
    } else {
      set value [eco::value [$port getNet]]
    }
  } else {
    set inst [$object getInst]
    set pin [[$object getMTerm] getName]
    if {[eco::is_flop $inst]} {
      set name [eco::register_name [$inst getName]]
      if {$pin ne "D" || $name in $removed} {
        set value ""
      } elseif {[dict exists $netlist_flops $name]} {
        set value [eco::value [[[dict get $netlist_flops $name] findITerm D] getNet]]
      } else {
        error "register $name is neither kept nor removed"
      }
    } elseif {[[$inst getMaster] isBlock]} {
      set netlist_inst [$netlist findInst [$inst getName]]
      set netlist_net [[$netlist_inst findITerm $pin] getNet]
      set value [expr {$netlist_net eq "NULL" ? 0 : [eco::value $netlist_net]}]
    } elseif {[regexp {^DLL} [[$inst getMaster] getName]]} {
      # lockup latches carry scan only
      set value ""
    } else {
      set value [eco::value [$object getNet]]
    }
  }
  set targets($load) $value
  return $value
}

proc rect::load_net {load} {
  lassign $load kind object
  return [$object getNet]
}

# values of the fan-out with the net forced to a value
proc rect::forced {net forced_value order} {
  variable fixed
  array set local [list $net $forced_value]
  foreach other [lrange $order 1 end] {
    set driver [expr {[info exists fixed($other)] ? $fixed($other) : ""}]
    switch [lindex $driver 0] {
      constant {
        set local($other) [point_value $driver $other]
        continue
      }
      layout - netlist {
        set local($other) [source_value $driver local]
        continue
      }
    }
    lassign [gate $other] function inputs
    set arguments {}
    foreach input $inputs {
      lappend arguments [expr {[info exists local($input)] ? $local($input) : [value $input]}]
    }
    set value [$function {*}$arguments]
    if {$driver ne ""} {
      # one gate on the old driver: its other inputs may be in the fan-out too
      lassign $driver kind operation sources
      set value [gate_value $operation $value [lmap source $sources {source_value $source local}]]
    }
    set local($other) $value
  }
  return [array get local]
}


# where the net must be 1 and 0 so that the outputs it reaches agree, and which differing outputs that mends
proc rect::need {net} {
  set fanout [fanout $net 6000]
  if {$fanout eq ""} {
    return {}
  }
  lassign $fanout order outputs
  array set zero [forced $net 0 $order]
  array set one [forced $net $eco::mask $order]
  set need_one 0
  set need_zero 0
  set mended {}
  set differing {}
  foreach load $outputs {
    set target [target $load]
    if {$target eq ""} continue
    set load_net [load_net $load]
    set present [value $load_net]
    set at_zero [expr {[info exists zero($load_net)] ? $zero($load_net) : $present}]
    set at_one [expr {[info exists one($load_net)] ? $one($load_net) : $present}]
    set good_zero [expr {($at_zero ^ $target) ^ $eco::mask}]
    set good_one [expr {($at_one ^ $target) ^ $eco::mask}]
    if {$present == $target} {
      set need_one [expr {$need_one | ($good_one & ~$good_zero & $eco::mask)}]
      set need_zero [expr {$need_zero | ($good_zero & ~$good_one & $eco::mask)}]
    } else {
      lappend differing [list $load $good_zero $good_one]
    }
  }
  foreach entry $differing {
    lassign $entry load good_zero good_one
    if {(($good_zero | $good_one) ^ $eco::mask) != 0} continue
    set one_here [expr {$good_one & ~$good_zero & $eco::mask}]
    set zero_here [expr {$good_zero & ~$good_one & $eco::mask}]
    if {(($need_one | $one_here) & ($need_zero | $zero_here)) != 0} continue
    set need_one [expr {$need_one | $one_here}]
    set need_zero [expr {$need_zero | $zero_here}]
    lappend mended $load
  }
  return [list $need_one $need_zero $mended $order]
}

# new cells that the builder would copy for a net of the netlist, beyond those already counted
proc rect::netlist_cost {net counted_name} {
  variable netlist_built
  upvar $counted_name counted
  if {[info exists counted($net)] || [info exists netlist_built($net)]} {
    return 0
  }
  set counted($net) 1
  lassign [eco::driver $net] kind object
  if {$kind ne "pin"} {
    return 0
  }
  set inst [$object getInst]
  set function [eco::output_function [[$inst getMaster] getName] [[$object getMTerm] getName]]
  if {[lindex $function 0] ne "combinational"} {
    return 0
  }
  set value [eco::value $net]
  if {($value == 0 || $value == $eco::mask) && [llength [eco::support $net]] == 0} {
    return 0
  }
  if {[reusable [eco::match_key $net 0]]} {
    return 0
  }
  if {[reusable [eco::match_key $net 1]]} {
    return 1
  }
  set cost [expr {[regexp {^BUFx} [[$inst getMaster] getName]] ? 0 : 1}]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      incr cost [netlist_cost [$iterm getNet] counted]
    }
  }
  return $cost
}

# a layout net of that key that the builder may still take: one outside every point's fan-out
proc rect::reusable {key} {
  global layout_nets
  variable tainted
  if {![info exists layout_nets($key)]} {
    return 0
  }
  foreach net $layout_nets($key) {
    if {![info exists tainted($net)]} {
      return 1
    }
  }
  return 0
}

# the cheapest driver for a need, from a pool of {kind net value cost} sorted by cost
proc rect::driver_for {net need_one need_zero pool fanout_set_name} {
  upvar $fanout_set_name in_fanout
  set mask $eco::mask
  set care [expr {$need_one | $need_zero}]
  if {$need_one == 0} {
    return [list {constant 0} 0.5]
  }
  if {$need_zero == 0} {
    return [list {constant 1} 0.5]
  }
  set usable {}
  foreach entry $pool {
    lassign $entry kind source value cost
    if {$kind eq "layout" && [info exists in_fanout($source)]} continue
    lappend usable $entry
  }
  set best {}
  set best_cost 1e9
  # a net as it is, or inverted
  foreach entry $usable {
    lassign $entry kind source value cost
    if {$cost >= $best_cost} break
    set difference [expr {($value ^ $need_one) & $care}]
    if {$difference == 0} {
      set best [list $kind $source 0]
      set best_cost $cost
    } elseif {$difference == $care && $cost + 1 < $best_cost} {
      set best [list $kind $source 1]
      set best_cost [expr {$cost + 1}]
    }
  }
  # one gate on the old driver
  set old [driver_value $net]
  set single {}
  if {($need_one & ~$old & $mask) == 0} {
    lappend single and $need_one [expr {$need_one | ($need_zero & $old)}]
  }
  if {($need_zero & $old) == 0} {
    lappend single or [expr {$need_one & ~$old & $mask}] [expr {$need_zero | ($need_one & ~$old & $mask)}]
  }
  foreach {operation want form_care} $single {
    set found [cheapest $usable $want $form_care [expr {$best_cost - 1}]]
    if {$found ne ""} {
      lassign $found source cost
      set best [list gate $operation [list $source]]
      set best_cost [expr {$cost + 1}]
    }
  }
  # ao21 ((old & a) | b): b is 0 where 0 is needed and 1 where 1 is needed and old is 0, then a is 1 where
  # 1 is needed and b is 0, and 0 where 0 is needed and old is 1. oa21 ((old | b) & a) the other way round.
  foreach operation {ao21 oa21} {
    if {$operation eq "ao21"} {
      set first_want [expr {$need_one & ~$old & $mask}]
      set first_care [expr {$need_zero | $first_want}]
    } else {
      set first_want $need_one
      set first_care [expr {$need_one | ($need_zero & $old)}]
    }
    set tried 0
    foreach entry $usable {
      lassign $entry kind source value cost
      if {$cost + 2 >= $best_cost || $tried >= 40} break
      foreach inverted {0 1} {
        set first_value [expr {$inverted ? $value ^ $mask : $value}]
        set first_cost [expr {$cost + $inverted}]
        if {$first_cost + 2 >= $best_cost} continue
        if {(($first_value ^ $first_want) & $first_care) != 0} continue
        incr tried
        if {$operation eq "ao21"} {
          set second_want [expr {$need_one & ~$first_value & $mask}]
          set second_care [expr {$second_want | ($need_zero & $old)}]
        } else {
          set second_want [expr {$need_one & ~$old & $mask}]
          set second_care [expr {$second_want | ($need_zero & ~$old & $first_value & $mask)}]
        }
        set found [cheapest $usable $second_want $second_care [expr {$best_cost - 1 - $first_cost}]]
        if {$found eq ""} continue
        lassign $found second second_cost
        set first [list $kind $source $inverted]
        # the sources in the order of the operation: a, then b
        set best [list gate $operation [expr {$operation eq "ao21" ? [list $second $first] : [list $first $second]}]]
        set best_cost [expr {$first_cost + $second_cost + 1}]
      }
    }
  }
  if {$best eq ""} {
    return {}
  }
  return [list $best $best_cost]
}

# the cheapest source, as it is or inverted, that equals want wherever care is set, under a cost limit
proc rect::cheapest {usable want care limit} {
  foreach entry $usable {
    lassign $entry kind source value cost
    if {$cost >= $limit} break
    set difference [expr {($value ^ $want) & $care}]
    if {$difference == 0} {
      return [list [list $kind $source 0] $cost]
    }
    if {$difference == $care && $cost + 1 < $limit} {
      return [list [list $kind $source 1] [expr {$cost + 1}]]
    }
  }
  return {}
}

# the combinational fan-in of the given nets in the layout, down to the leaves
proc rect::fanin {nets} {
  variable fixed
  set seen {}
  set work $nets
  while {[llength $work]} {
    set work [lassign $work net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    if {[info exists fixed($net)] && [lindex $fixed($net) 0] ne "gate"} continue
    set gate [gate $net]
    if {$gate eq ""} continue
    lappend work {*}[lindex $gate 1]
  }
  return [dict keys $seen]
}

# the fan-in of nets in the netlist, down to its leaves
proc rect::netlist_fanin {nets} {
  set seen {}
  set work $nets
  while {[llength $work]} {
    set work [lassign $work net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    lassign [eco::driver $net] kind object
    if {$kind ne "pin"} continue
    set inst [$object getInst]
    set function [eco::output_function [[$inst getMaster] getName] [[$object getMTerm] getName]]
    if {[lindex $function 0] ne "combinational"} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend work [$iterm getNet]
      }
    }
  }
  return [dict keys $seen]
}

proc rect::forget_fanout {net} {
  variable cur
  set fanout [fanout $net 1000000]
  foreach other [lindex $fanout 0] {
    unset -nocomplain cur($other)
  }
  return $fanout
}

proc rect::ones {value} {
  string length [string map {0 {}} [format %llb $value]]
}

# the outputs that still differ from the new synthesis, among the given ones
proc rect::differing {loads} {
  set result {}
  foreach load $loads {
    set target [target $load]
    if {$target eq ""} continue
    if {[value [load_net $load]] != $target} {
      lappend result $load
    }
  }
  return $result
}

# loads once each, in name order. A load holds database handles, whose text is a memory address, so an order
# taken from the handles follows the heap and changes between machines
proc rect::by_name {loads} {
  set named [lmap load [lsort -unique $loads] {list [load_name $load] $load}]
  return [lmap entry [lsort -index 0 $named] {lindex $entry 1}]
}

proc rect::load_name {load} {
  lassign $load kind object
  if {$kind eq "bterm"} {
    return "output [$object getName]"
  }
  return "[[$object getInst] getName]/[[$object getMTerm] getName]"
}

# the net of the new synthesis that an output must equal, or "" where it has none (a removed register, scan)
proc rect::counterpart {load} {
  global netlist netlist_flops removed
  lassign $load kind object
  if {$kind eq "bterm"} {
    if {[string match scan_out* [$object getName]]} {
      return ""
    }
    return [[$netlist findBTerm [$object getName]] getNet]
  }
  set inst [$object getInst]
  set pin [[$object getMTerm] getName]
  if {[eco::is_flop $inst]} {
    set name [eco::register_name [$inst getName]]
    if {$pin ne "D" || $name in $removed} {
      return ""
    }
    return [[[dict get $netlist_flops $name] findITerm D] getNet]
  }
  set netlist_inst [$netlist findInst [$inst getName]]
  if {$netlist_inst eq "NULL" || [regexp {^DLL} [[$inst getMaster] getName]]} {
    return ""
  }
  set iterm [$netlist_inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  return [$iterm getNet]
}

# a point proved before it is taken: every output in its fan-out that is right now stays right, and every
# output that it mends becomes right, by one miter in abc; patterns alone can miss a change that needs a
# wide compare
proc rect::verify {net driver mended wrong_name tag} {
  variable fixed
  upvar $wrong_name wrong
  set fixed($net) $driver
  set outputs [lindex [fanout $net 1000000] 1]
  set pairs {}
  set names {}
  foreach load $outputs {
    if {[info exists wrong($load)] && $load ni $mended} continue
    set other [counterpart $load]
    if {$other eq ""} continue
    lappend pairs [list $other [load_net $load] 0]
    lappend names $load
  }
  eco::forget_proofs
  set failed {}
  foreach load $names verdict [eco::prove $pairs $::proof_folder $tag] {
    if {!$verdict} {
      lappend failed $load
    }
  }
  eco::forget_proofs
  unset fixed($net)
  return $failed
}

# the points for the given differing outputs; each point is {net driver cost mended-loads}
proc rect::solve {watched_loads report} {
  variable watched
  variable fixed
  variable points
  variable tainted
  variable netlist_built
  variable extra_loads
  global block
  variable fallback
  array set tainted {}
  set watched [by_name $watched_loads]
  # the outputs that differ from the new synthesis, by the patterns or by the proof
  array set wrong {}
  foreach load $watched {
    set wrong($load) 1
  }
  set proofs 0
  for {set round 1} {1} {incr round} {
    set differ [differing $watched]
    if {[llength $differ] == 0} {
      # an output that the proof found changed but no pattern shows is rebuilt whole
      foreach load [by_name [array names wrong]] {
        set fallback($load) 1
        puts $report "rebuilt whole, since no pattern shows its change: [load_name $load]"
      }
      array unset wrong
      break
    }
    if {$round > 200} {
      error "outputs still differ after 200 points"
    }
    # candidates: the layout nets in the fan-in of the differing outputs, not ports
    set candidates {}
    foreach net [fanin [lmap load $differ {load_net $load}]] {
      if {[llength [$net getBTerms]] || [$net getSigType] ne "SIGNAL"} continue
      if {[info exists fixed($net)]} continue
      lassign [eco::driver $net] kind object
      if {$kind ne "pin"} continue
      set inst [$object getInst]
      if {[is_sequential $inst] && [eco::register_name [$inst getName]] ni $::removed} continue
      lappend candidates $net
    }
    # drivers on offer: those layout nets and their leaves, and the new synthesis's fan-in of the same outputs
    set pool {}
    foreach net $candidates {
      lappend pool [list layout $net [value $net] 0]
    }
    set netlist_roots {}
    foreach load $differ {
      lassign $load kind object
      if {$kind eq "bterm"} {
        lappend netlist_roots [[$::netlist findBTerm [$object getName]] getNet]
      } elseif {[eco::is_flop [$object getInst]]} {
        set name [eco::register_name [[$object getInst] getName]]
        lappend netlist_roots [[[dict get $::netlist_flops $name] findITerm D] getNet]
      } else {
        lappend netlist_roots [[[$::netlist findInst [[$object getInst] getName]] findITerm [[$object getMTerm] getName]] getNet]
      }
    }
    foreach net [netlist_fanin $netlist_roots] {
      array unset counted
      array set counted {}
      lappend pool [list netlist $net [eco::value $net] [netlist_cost $net counted]]
    }
    set pool [lsort -real -index 3 $pool]

    set offers {}
    foreach net $candidates {
      set need [need $net]
      if {$need eq ""} continue
      lassign $need need_one need_zero mended order
      if {[llength $mended] == 0} continue
      array unset in_fanout
      array set in_fanout {}
      foreach other $order {
        set in_fanout($other) 1
      }
      set found [driver_for $net $need_one $need_zero $pool in_fanout]
      if {$found eq ""} continue
      lassign $found driver cost
      lappend offers [list [expr {double($cost) / [llength $mended]}] [expr {-[llength $mended]}] $net $driver $mended $cost]
    }
    # the cheapest offers for each output mended, each proved before it is taken
    set best {}
    foreach offer [lrange [lsort -real -index 0 [lsort -integer -index 1 $offers]] 0 7] {
      lassign $offer score minus net driver mended cost
      set failed [verify $net $driver $mended wrong point_[incr proofs]]
      if {[llength $failed] == 0} {
        set best $offer
        break
      }
      puts $report "offer not taken, since the proof fails at [load_name [lindex $failed 0]]: [$net getName], [describe $driver]"
    }
    if {$best eq ""} {
      # no proved point: the first differing output is rebuilt whole
      set load [lindex $differ 0]
      set fallback($load) 1
      unset -nocomplain wrong($load)
      puts $report "rebuilt whole, since no point for it is proved: [load_name $load]"
      continue
    }
    lassign $best score minus net driver mended cost
    foreach load $mended {
      unset -nocomplain wrong($load)
    }
    set fixed($net) $driver
    # the layout nets that the point reads become its loads
    foreach source [sources $driver] {
      if {[lindex $source 0] eq "layout"} {
        lappend extra_loads([lindex $source 1]) $net
      }
    }
    set fanout [forget_fanout $net]
    foreach other [lindex $fanout 0] {
      set tainted($other) 1
    }
    lappend watched {*}[lindex $fanout 1]
    set watched [by_name $watched]
    foreach source [sources $driver] {
      if {[lindex $source 0] eq "netlist"} {
        foreach other [netlist_fanin [list [lindex $source 1]]] {
          set netlist_built($other) 1
        }
      }
    }
    lappend points [list $net $driver $cost $mended]
    puts $report [format "point %d: %s, %s, about %s new cells, mends %d outputs" $round [$net getName] \
      [describe $driver] $cost [llength $mended]]
    puts $report "  mends: [join [lsort [lmap load $mended {regsub {(\$_\w+_)?/D$} [load_name $load] {}}]] {, }]"
    flush $report
  }

  # a removed register that logic still reads, whose value none of those outputs needs: a constant
  foreach name $::removed {
    set output [[[dict get $::layout_flops $name] findITerm QN] getNet]
    if {$output eq "NULL" || [info exists fixed($output)] || [llength [functional_loads $output]] == 0} continue
    set need [need $output]
    if {$need eq ""} {
      error "the fan-out of the removed register $name is too large to weigh"
    }
    lassign $need need_one need_zero
    if {$need_one == 0} {
      set driver {constant 0}
    } elseif {$need_zero == 0} {
      set driver {constant 1}
    } else {
      error "logic still reads the removed register $name and needs its value"
    }
    set fixed($output) $driver
    lappend watched {*}[lindex [forget_fanout $output] 1]
    lappend points [list $output $driver 0.5 {}]
    puts $report "point [llength $points]: [$output getName], [describe $driver], for the loads that still read the removed register $name"
  }
  return $points
}

# the loads of a net other than scan: scan inputs, scan enables and lockup latches stay where they are
proc rect::functional_loads {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master_name [[[$iterm getInst] getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^SDF} $master_name] && $pin in {SI SE}} continue
    if {[regexp {^DLL} $master_name]} continue
    if {[regexp {^(BUF|HB)} $master_name] && [llength [scan_successor [[[$iterm getInst] findITerm Y] getNet]]]} continue
    lappend result $iterm
  }
  return $result
}

proc rect::describe {driver} {
  switch [lindex $driver 0] {
    constant { return "constant [lindex $driver 1]" }
    layout - netlist { return [describe_source $driver] }
    gate {
      lassign $driver kind operation sources
      return "$operation of the old driver with [join [lmap source $sources {describe_source $source}] { and }]"
    }
  }
}

proc rect::describe_source {source} {
  lassign $source kind net inverted
  return "$kind net [$net getName][expr {$inverted ? " inverted" : ""}]"
}
