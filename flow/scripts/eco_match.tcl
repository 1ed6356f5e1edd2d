# functional matching between a synthesis netlist and the layout
# every net of both databases gets a value under the same random words at the registers, ports and macro
# outputs, while the layout's buffers, sizes, hold cells and scan flops leave its values unchanged. Equal
# values are only candidates: a difference that needs the 16-bit header check to pass shows in one pattern
# of 65,536, so every equality that the patch relies on is proved with abc
namespace eval eco {
  variable width 8192
  variable mask [expr {(1 << 8192) - 1}]
  variable functions
  variable leaves
  variable values
  variable emitted
  variable affine
  variable supports
  variable inputs_used
  variable assigns
  variable aliases
  variable wires 0
  variable biased 0
  variable selectors
  array set selectors {}
  array set aliases {}
  array set affine {}
  array set supports {}
  array set functions {}
  array set leaves {}
  array set values {}
  array set emitted {}
  array set inputs_used {}
  set assigns {}
}

proc eco::uniform_word {} {
  variable width
  set word 0
  for {set bit 0} {$bit < $width} {incr bit 24} {
    set word [expr {($word << 24) | int(rand() * 16777216)}]
  }
  return [expr {$word & $eco::mask}]
}

# the patterns are uniform, unless the proof finds a change that they miss (eco_patch.tcl sets biased).
# Then half of them stay uniform, and in the other half the bits of one bus (a register's or a macro
# output's bits, by name without the index) lean together: in each pattern of the third quarter a bus is
# either sparse (a bit is 1 with a probability of 1/16) or dense (15/16), and in the last quarter 1/4 or 3/4.
# A change behind a wide compare, such as ECO 2's restart on a 16-bit sequence number of zero while other
# registers enable the check, then shows in many patterns instead of one in 65,536
proc eco::random_word {key} {
  variable width
  variable biased
  variable selectors
  if {!$biased} {
    return [uniform_word]
  }
  set half [expr {$width / 2}]
  set quarter [expr {$width / 4}]
  set wide [expr {((1 << $quarter) - 1) << $half}]
  set narrow [expr {((1 << $quarter) - 1) << ($half + $quarter)}]
  regsub {\\?\[\d+\\?\]$} $key {} bus
  if {![info exists selectors($bus)]} {
    set selectors($bus) [uniform_word]
  }
  set select $selectors($bus)
  set one_in_four [expr {[uniform_word] & [uniform_word]}]
  set one_in_sixteen [expr {$one_in_four & [uniform_word] & [uniform_word]}]
  set three_in_four [expr {[uniform_word] | [uniform_word]}]
  set fifteen_in_sixteen [expr {$three_in_four | [uniform_word] | [uniform_word]}]
  set leaning_wide [expr {($select & $fifteen_in_sixteen) | (~$select & $one_in_sixteen)}]
  set leaning_narrow [expr {($select & $three_in_four) | (~$select & $one_in_four)}]
  return [expr {([uniform_word] & ((1 << $half) - 1)) | ($leaning_wide & $wide) | ($leaning_narrow & $narrow)}]
}

proc eco::leaf {key} {
  variable leaves
  if {![info exists leaves($key)]} {
    set leaves($key) [random_word $key]
  }
  return $leaves($key)
}

proc eco::register_name {name} {
  regsub {\$_[A-Z0-9]+(_[A-Z0-9]+)*_$} $name {}
}

# a register of the netlist can stand for one of the layout under another name
proc eco::register_of {inst} {
  variable aliases
  if {[info exists aliases($inst)]} {
    return $aliases($inst)
  }
  return [register_name [$inst getName]]
}

proc eco::forget {} {
  foreach name {values affine supports emitted inputs_used} {
    variable $name
    array unset $name
  }
  variable assigns {}
  variable wires 0
}

# the written cones only, before a proof with other rectification points than the last one
proc eco::forget_proofs {} {
  foreach name {affine emitted inputs_used} {
    variable $name
    array unset $name
  }
  variable assigns {}
  variable wires 0
}

# a rectification point that is only planned yet (eco_rectify.tcl) takes its new driver in a proof
proc eco::planned_driver {net} {
  if {[namespace exists ::rect] && [info exists ::rect::fixed($net)]} {
    return $::rect::fixed($net)
  }
  return ""
}

proc eco::is_flop {inst} {
  regexp {^(DFF|SDF)} [[$inst getMaster] getName]
}

# liberty functions as tcl expressions
# the precedence is that of liberty: inversion, then exclusive or, then and, then or
proc eco::parse_or {} {
  variable tokens
  variable position
  set terms [list [parse_and]]
  while {[lindex $tokens $position] in {+ |}} {
    incr position
    lappend terms [parse_and]
  }
  return "([join $terms { | }])"
}

proc eco::parse_and {} {
  variable tokens
  variable position
  set factors [list [parse_xor]]
  while {1} {
    set token [lindex $tokens $position]
    if {$token in {* &}} {
      incr position
    } elseif {$token eq "" || $token in {+ | ) ^ '}} {
      break
    }
    lappend factors [parse_xor]
  }
  return "([join $factors { & }])"
}

proc eco::parse_xor {} {
  variable tokens
  variable position
  set terms [list [parse_unary]]
  while {[lindex $tokens $position] eq "^"} {
    incr position
    lappend terms [parse_unary]
  }
  return "([join $terms { ^ }])"
}

proc eco::parse_unary {} {
  variable tokens
  variable position
  if {[lindex $tokens $position] eq "!"} {
    incr position
    return "(\$::eco::mask ^ [parse_unary])"
  }
  set token [lindex $tokens $position]
  incr position
  if {$token eq "("} {
    set value [parse_or]
    if {[lindex $tokens $position] ne ")"} {
      error "unbalanced function"
    }
    incr position
  } elseif {$token eq "0"} {
    set value 0
  } elseif {$token eq "1"} {
    set value "\$::eco::mask"
  } elseif {[regexp {^[A-Za-z_]} $token]} {
    variable inputs
    if {$token ni $inputs} {
      error "state $token"
    }
    set value "\${$token}"
  } else {
    error "token $token"
  }
  while {[lindex $tokens $position] eq "'"} {
    incr position
    set value "(\$::eco::mask ^ $value)"
  }
  return $value
}

# {combinational proc inputs}, {state inverted} for a flop or latch output, or {leaf} for a macro
proc eco::output_function {master_name pin} {
  variable functions
  set key $master_name/$pin
  if {[info exists functions($key)]} {
    return $functions($key)
  }
  set cell [lindex [get_lib_cells -quiet */$master_name] 0]
  set functions($key) {leaf}
  if {$cell eq ""} {
    return $functions($key)
  }
  set input_pins {}
  set text ""
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    set direction [sta::liberty_port_direction $port]
    if {$direction eq "input"} {
      lappend input_pins [$port bus_name]
    } elseif {[$port bus_name] eq $pin} {
      set text [$port function]
    }
  }
  $iterator finish
  if {$text eq ""} {
    return $functions($key)
  }
  if {[regexp {^\s*(IQN?)\s*$} $text -> state]} {
    set functions($key) [list state [expr {$state eq "IQN"}]]
    return $functions($key)
  }
  variable tokens [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[!'*&+|^()01]} $text]
  variable position 0
  variable inputs $input_pins
  set body [parse_or]
  if {$position != [llength $tokens]} {
    error "$master_name/$pin: function $text not read to its end"
  }
  set name ::eco::function_[string map {/ _} $key]
  proc $name $input_pins "expr {$body}"
  set functions($key) [list combinational $name $input_pins]
  return $functions($key)
}

# the driving pin of a net: {port NAME}, {pin ITERM} or {none}
proc eco::driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return {none}
}

proc eco::value {net} {
  variable values
  if {[info exists values($net)]} {
    return $values($net)
  }
  lassign [driver $net] kind object
  switch $kind {
    port {
      set value [leaf port:$object]
    }
    none {
      set value 0
    }
    pin {
      set inst [$object getInst]
      set master [$inst getMaster]
      set pin [[$object getMTerm] getName]
      set function [output_function [$master getName] $pin]
      switch [lindex $function 0] {
        leaf {
          set value [leaf macro:[$inst getName]/$pin]
        }
        state {
          set value [leaf register:[register_of $inst]]
          if {[lindex $function 1]} {
            set value [expr {$value ^ $eco::mask}]
          }
        }
        combinational {
          set arguments {}
          foreach input [lindex $function 2] {
            set input_net [[$inst findITerm $input] getNet]
            lappend arguments [expr {$input_net eq "NULL" ? 0 : [value $input_net]}]
          }
          set value [[lindex $function 1] {*}$arguments]
        }
      }
    }
  }
  set values($net) $value
  return $value
}

# the leaves that a net depends on, by structure
proc eco::support {net} {
  variable supports
  if {[info exists supports($net)]} {
    return $supports($net)
  }
  set leaves {}
  lassign [driver $net] kind object
  if {$kind eq "port"} {
    set leaves [list port:$object]
  } elseif {$kind eq "pin"} {
    set inst [$object getInst]
    set pin [[$object getMTerm] getName]
    set function [output_function [[$inst getMaster] getName] $pin]
    switch [lindex $function 0] {
      leaf {
        set leaves [list macro:[$inst getName]/$pin]
      }
      state {
        set leaves [list register:[register_of $inst]]
      }
      combinational {
        foreach input [lindex $function 2] {
          set input_net [[$inst findITerm $input] getNet]
          if {$input_net ne "NULL"} {
            lappend leaves {*}[support $input_net]
          }
        }
        set leaves [lsort -unique $leaves]
      }
    }
  }
  set supports($net) $leaves
  return $leaves
}

# the key under which nets of one function meet
# a value that is nearly constant says little about its function (a passing header check is one pattern
# in 65,536), so such a value is keyed together with the leaves that the net depends on
proc eco::match_key {net inverted} {
  variable width
  set value [value $net]
  if {$inverted} {
    set value [expr {$value ^ $eco::mask}]
  }
  set ones [string length [string map {0 {}} [format %llb $value]]]
  if {$ones >= 64 && $ones <= $width - 64} {
    return [format %llx $value]
  }
  return "[format %llx $value]|[join [support $net] ,]"
}

# cones as verilog for the proofs, with the leaves as inputs named by their keys
proc eco::leaf_input {key} {
  variable inputs_used
  if {![info exists inputs_used($key)]} {
    set inputs_used($key) leaf_[array size inputs_used]
  }
  return $inputs_used($key)
}

# parity logic as a constant and a sorted set of leaves
# two parity trees of different shape, such as the header check's syndrome in two syntheses, are beyond
# the SAT solver, so cones of exclusive-or, inverter and buffer cells down to the leaves are written in
# this canonical form, and equal ones become one node of the graph
proc eco::affine {net} {
  variable affine
  if {[info exists affine($net)]} {
    return $affine($net)
  }
  set form ""
  if {[planned_driver $net] ne ""} {
    set affine($net) $form
    return $form
  }
  lassign [driver $net] kind object
  switch $kind {
    port {
      set form [list 0 [leaf_input port:$object]]
    }
    none {
      set form {0}
    }
    pin {
      set inst [$object getInst]
      set master_name [[$inst getMaster] getName]
      set pin [[$object getMTerm] getName]
      set function [output_function $master_name $pin]
      if {[lindex $function 0] eq "state"} {
        set form [list [lindex $function 1] [leaf_input register:[register_of $inst]]]
      } elseif {[regexp {^(XOR2|XNOR2|INV|BUF|HB\d|TIELO|TIEHI)x} $master_name -> type]} {
        set constant [expr {$type in {XNOR2 INV TIEHI}}]
        set leaves {}
        set linear 1
        foreach input [lindex $function 2] {
          set input_net [[$inst findITerm $input] getNet]
          set input_form [expr {$input_net eq "NULL" ? {0} : [affine $input_net]}]
          if {$input_form eq ""} {
            set linear 0
            break
          }
          set constant [expr {$constant ^ [lindex $input_form 0]}]
          foreach leaf [lrange $input_form 1 end] {
            if {[dict exists $leaves $leaf]} {
              dict unset leaves $leaf
            } else {
              dict set leaves $leaf 1
            }
          }
        }
        if {$linear} {
          set form [list $constant {*}[lsort [dict keys $leaves]]]
        }
      }
    }
  }
  set affine($net) $form
  return $form
}

proc eco::emit {net} {
  variable emitted
  variable assigns
  variable wires
  if {[info exists emitted($net)]} {
    return $emitted($net)
  }
  set planned [planned_driver $net]
  if {$planned ne ""} {
    set emitted($net) [emit_planned $net $planned]
    return $emitted($net)
  }
  return [emit_driver $net]
}

proc eco::emit_source {source} {
  lassign $source kind net inverted
  set name [emit $net]
  return [expr {$inverted ? "(~$name)" : $name}]
}

proc eco::emit_planned {net planned} {
  variable assigns
  variable wires
  switch [lindex $planned 0] {
    constant {
      return "1'b[lindex $planned 1]"
    }
    layout - netlist {
      set body [emit_source $planned]
    }
    gate {
      lassign $planned kind operation sources
      set old [emit_driver $net 1]
      lassign [lmap source $sources {emit_source $source}] a b
      set body [dict get [list and "$old & $a" or "$old | $a" ao21 "($old & $a) | $b" oa21 "($old | $b) & $a"] $operation]
    }
  }
  set name w[incr wires]
  lappend assigns "  wire $name;" "  assign $name = $body;"
  return $name
}

# a net's own driver as written logic; with old set, not cached, since the net itself takes a new driver
proc eco::emit_driver {net {old 0}} {
  variable emitted
  variable assigns
  variable wires
  set form [expr {$old ? "" : [affine $net]}]
  if {$form ne "" && [llength $form] != 2} {
    set name w[incr wires]
    lappend assigns "  wire $name;" "  assign $name = [join [concat "1'b[lindex $form 0]" [lrange $form 1 end]] { ^ }];"
    set emitted($net) $name
    return $name
  }
  lassign [driver $net] kind object
  switch $kind {
    port {
      set name [leaf_input port:$object]
    }
    none {
      set name "1'b0"
    }
    pin {
      set inst [$object getInst]
      set pin [[$object getMTerm] getName]
      set function [output_function [[$inst getMaster] getName] $pin]
      switch [lindex $function 0] {
        leaf {
          set name [leaf_input macro:[$inst getName]/$pin]
        }
        state {
          set name [leaf_input register:[register_of $inst]]
          if {[lindex $function 1]} {
            set name "(~$name)"
          }
        }
        combinational {
          set body [info body [lindex $function 1]]
          regexp {^expr \{(.*)\}$} $body -> body
          set map [list {$::eco::mask} "1'b1"]
          foreach input [lindex $function 2] {
            set input_net [[$inst findITerm $input] getNet]
            lappend map "\${$input}" [expr {$input_net eq "NULL" ? "1'b0" : [emit $input_net]}]
          }
          set name w[incr wires]
          lappend assigns "  wire $name;" "  assign $name = [string map $map $body];"
        }
      }
    }
  }
  if {!$old} {
    set emitted($net) $name
  }
  return $name
}

# each pair {net other inverted} is proved, with other a net or a constant 0 or 1; the result is a list
# of flags, 1 where the two are equal
proc eco::prove {pairs folder tag} {
  variable assigns
  variable inputs_used
  if {[llength $pairs] == 0} {
    return {}
  }
  set outputs {}
  set differences {}
  foreach pair $pairs {
    lassign $pair net other inverted
    set left [emit $net]
    set right [expr {$other in {0 1} ? "1'b$other" : [emit $other]}]
    set difference difference_[llength $differences]
    lappend differences $difference
    lappend outputs "  assign $difference = $left ^ $right ^ 1'b$inverted;"
  }
  set inputs [lmap key [array names inputs_used] {set inputs_used($key)}]
  set verilog [file join $folder $tag.v]
  set channel [open $verilog w]
  puts $channel "module miter ([join [concat $inputs $differences] {, }]);"
  foreach input $inputs {
    puts $channel "  input $input;"
  }
  foreach difference $differences {
    puts $channel "  output $difference;"
  }
  puts $channel [join $assigns \n]
  puts $channel [join $outputs \n]
  puts $channel "endmodule"
  close $channel

  # yosys maps the miter to an and-inverter graph, and abc proves each output constant where it can; an
  # output left undecided counts as a difference
  set aiger [file join $folder $tag.aig]
  set map [file join $folder $tag.map]
  set proved [file join $folder $tag.proved.aig]
  exec yosys -q -l [file join $folder $tag.yosys.log] -p \
    "read_verilog $verilog; hierarchy -top miter; aigmap; write_aiger -map $map $aiger" 2>@1
  exec yosys-abc -c "&r $aiger; &fraig -x; &sat -a -z -C 2000000; &w $proved" > [file join $folder $tag.abc.log] 2>@1

  set positions {}
  foreach line [split [exec cat $map] \n] {
    if {[regexp {^output (\d+) 0 difference_(\d+)$} $line -> position index]} {
      dict set positions $position $index
    }
  }
  set channel [open $proved rb]
  lassign [gets $channel] format variables inputs latches outputs
  if {$format ne "aig" || $outputs != [llength $pairs] || [dict size $positions] != $outputs} {
    close $channel
    error "abc wrote $proved with $outputs outputs for [llength $pairs] pairs"
  }
  for {set latch 0} {$latch < $latches} {incr latch} {
    gets $channel
  }
  set results [lrepeat [llength $pairs] 0]
  for {set position 0} {$position < $outputs} {incr position} {
    if {[string trim [gets $channel]] eq "0"} {
      lset results [dict get $positions $position] 1
    }
  }
  close $channel
  return $results
}

proc eco::location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# a pattern that shows a change which the random patterns miss: yosys's sat solver finds leaf values where
# the two nets differ, and the pattern at the given position takes them; leaves outside the two cones keep
# their random bits. Returns the number of leaves set, or 0 where the solver found no such values
proc eco::show_difference {net other folder tag position} {
  variable inputs_used
  variable leaves
  forget_proofs
  set left [emit $net]
  set right [emit $other]
  variable assigns
  set inputs [lmap key [array names inputs_used] {set inputs_used($key)}]
  set verilog [file join $folder $tag.v]
  set channel [open $verilog w]
  puts $channel "module miter ([join [concat $inputs difference] {, }]);"
  foreach input $inputs {
    puts $channel "  input $input;"
  }
  puts $channel "  output difference;"
  puts $channel [join $assigns \n]
  puts $channel "  assign difference = $left ^ $right;"
  puts $channel "endmodule"
  close $channel
  set log [file join $folder $tag.sat.log]
  catch {exec yosys -q -l $log -p "read_verilog $verilog; hierarchy -top miter; sat -set difference 1 -show-inputs -timeout 300"} 
  set text [exec cat $log]
  # a time-out would make the patterns, and so the patch, depend on the machine's speed
  if {[string match "*Interrupted SAT solver: TIMEOUT!*" $text]} {
    error "$tag: yosys's sat solver timed out, see $log"
  }
  if {[regexp {SAT solving finished - no model found} $text]} {
    forget_proofs
    return 0
  }
  if {![regexp {SAT solving finished - model found} $text]} {
    error "$tag: yosys's sat solver gave no result, see $log"
  }
  array set by_name {}
  foreach key [array names inputs_used] {
    set by_name($inputs_used($key)) $key
  }
  set count 0
  foreach line [split $text \n] {
    if {![regexp {^\s+\\(leaf_\d+)\s+(\d+)\s+\S+\s+([01])\s*$} $line -> name decimal bit]} continue
    set key $by_name($name)
    set word [leaf $key]
    set word [expr {$bit ? ($word | (1 << $position)) : ($word & ~(1 << $position))}]
    set leaves($key) $word
    incr count
  }
  forget_proofs
  if {$count != [llength $inputs]} {
    error "$tag: read $count of [llength $inputs] leaf values from $log"
  }
  return $count
}
