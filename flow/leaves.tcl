# LEAF NETS
# A leaf net is a net of a clock tree, reached from a clock port through tree cells and clock
# gates, whose driver is a clock buffer or inverter and whose loads include register, macro or
# clock gate clock pins. Synthesis and repair use the same cells on data paths, so only nets found
# from the ports count. Its load sets the slew at the sinks: the final database of run R12 gave,
# for the kit's clkbuf_16 at the typical corner, an output slew of about 0.017 ns + 0.97 ns/pF times the
# net's load (0.044 pF gave 0.064 ns, 0.136 pF 0.150 ns, 0.234 pF 0.244 ns), with under 10 ps
# more at the farthest pin. The specification's 0.150 ns at the typical corner therefore allows
# about 0.137 pF a leaf; leaf_load keeps each leaf to 0.10 pF by the placement estimate, which
# leaves about 35 ps for the estimate's error. With a flop's clock pin at about 2 fF and clock wire
# at 0.165 to 0.19 fF/um, that is some 25 sinks over a 100 um square, or 30 closely packed.
#
# Each leaf over the limit is cut in two at the median of its sinks along its longer side, and the
# second half gets its own leaf driver of the same cell at its centre, fed from the same net as the
# first. Halves over the limit are cut again. The tree keeps its depth: a split leaf gains a
# sibling, not a level, and its delay falls with its load.

# CLOCK NETS
# Every net from the clock ports down through buffers, inverters and clock gates
proc clock_tree_nets {} {
  set nets [dict create]
  set queue {}
  foreach port {CK_CORE CK_HOST CK_SMP} {
    lappend queue [[$::block findBTerm $port] getNet]
  }
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set output NULL
      if {[regexp {__(sdlclkp|dlclkp)_[0-9]+$} $master]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          set output [$inst findITerm GCLK]
        }
      } elseif {[regexp {__(clkbuf|clkinv|buf|inv)_[0-9]+$} $master]} {
        set output [$inst findITerm X]
        if {$output eq "NULL"} {
          set output [$inst findITerm Y]
        }
      }
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
  return [dict values $nets]
}

proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] isDoNotTouch]} {
      return NULL
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {__(clkbuf|clkinv)_[0-9]+$} $master]} {
        return $iterm
      }
      return NULL
    }
  }
  return NULL
}

proc leaf_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    set name [$master getName]
    if {[regexp {__(clkbuf|clkinv|buf|inv)_[0-9]+$} $name] || [string match *__diode_* $name]} {
      continue
    }
    lappend sinks $iterm
  }
  return $sinks
}

proc iterm_xy {iterm} {
  set box [$iterm getBBox]
  return [list [expr {[$box xCenter] / double($::dbu)}] [expr {[$box yCenter] / double($::dbu)}]]
}

proc net_load {net} {
  return [get_property [get_nets [$net getName]] capacitance]
}

set ::leaf_count 0
proc split_leaf {net {sinks {}}} {
  set driver [leaf_driver $net]
  if {[llength $sinks] == 0} {
    set sinks [leaf_sinks $net]
  }
  if {$driver eq "NULL" || [llength $sinks] < 2} {
    return 0
  }
  set xs [lmap sink $sinks {lindex [iterm_xy $sink] 0}]
  set ys [lmap sink $sinks {lindex [iterm_xy $sink] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set ordered [lsort -real -index 0 [lmap sink $sinks {list [lindex [iterm_xy $sink] $axis] $sink}]]
  set half [lrange $ordered [expr {[llength $ordered] / 2}] end]
  set x 0.0
  set y 0.0
  foreach entry $half {
    lassign [iterm_xy [lindex $entry 1]] sx sy
    set x [expr {$x + $sx / [llength $half]}]
    set y [expr {$y + $sy / [llength $half]}]
  }
  set inst [$driver getInst]
  set input [[$inst findITerm A] getNet]
  set name clock_leaf_$::leaf_count
  incr ::leaf_count
  set leaf [odb::dbInst_create $::block [$inst getMaster] $name]
  $leaf setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $leaf setPlacementStatus PLACED
  [$leaf findITerm A] connect $input
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  set out_term [$leaf findITerm X]
  if {$out_term eq "NULL"} {
    set out_term [$leaf findITerm Y]
  }
  $out_term connect $output
  foreach entry $half {
    set sink [lindex $entry 1]
    $sink disconnect
    $sink connect $output
  }
  return 1
}

proc split_leaves {} {
  set rounds 0
  while {$rounds < 6} {
    estimate_parasitics -placement
    set over {}
    set leaves 0
    set worst 0.0
    foreach net [clock_tree_nets] {
      if {[leaf_driver $net] eq "NULL" || [llength [leaf_sinks $net]] == 0} {
        continue
      }
      incr leaves
      set load [net_load $net]
      set worst [expr {max($worst, $load)}]
      if {$load > $::leaf_load} {
        lappend over $net
      }
    }
    puts [format "leaf round %d: %d leaf nets, largest load %.3f pF, %d over %.3f pF" $rounds $leaves \
      $worst [llength $over] $::leaf_load]
    if {[llength $over] == 0} {
      break
    }
    foreach net $over {
      split_leaf $net
    }
    incr rounds
  }
  foreach net $over {
    puts [format "leaf left over: %s, %.3f pF, %d sinks" [$net getName] [net_load $net] [llength [leaf_sinks $net]]]
  }
  puts "leaf drivers added: $::leaf_count"
  global_connect
  detailed_placement
  estimate_parasitics -placement
}


# INNER NETS
# The builder drives up to seventeen clkinv_16 inputs from one tree cell below a clock gate, and
# such a net of 0.41 pF added 0.45 ns to a whole gated branch of the second 3.1 placement. A design
# may give every net of the trees above the leaves a load limit (INNER_LOAD, in pF): a net over it
# is cut in two like a leaf, its second half with a driver of its own from the same net, so the tree
# keeps its depth and polarity.
proc inner_loads {net} {
  set loads {}
  set tree 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [string match *__diode_* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    if {[regexp {__(clkbuf|clkinv|buf|inv)_[0-9]+$} [[[$iterm getInst] getMaster] getName]]} {
      incr tree
    }
    lappend loads $iterm
  }
  return [expr {$tree > 0 ? $loads : {}}]
}

proc split_inner_nets {limit} {
  set split 0
  for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set over {}
    foreach net [clock_tree_nets] {
      set loads [inner_loads $net]
      if {[llength $loads] > 1 && [leaf_driver $net] ne "NULL" && [net_load $net] > $limit} {
        lappend over [list $net $loads]
      }
    }
    if {[llength $over] == 0} {
      break
    }
    foreach entry $over {
      lassign $entry net loads
      puts [format "inner net %s: %.3f pF over %.3f pF, %d loads, cut in two" [$net getName] [net_load $net] \
        $limit [llength $loads]]
      incr split [split_leaf $net $loads]
    }
  }
  puts "inner nets cut: $split"
  global_connect
  detailed_placement
  estimate_parasitics -placement
}


# CLOCK GATE DRIVERS
# A clock gate shares its net with the registers or tree cells of its leaf, and where that net runs
# far the gate's clock pin had the slowest edge of the tree, 0.21 ns at the typical corner against
# the 0.15 ns limit (R20). A design may give each such gate, once the trees are balanced, a driver
# of its own beside it, of the same cell as the shared driver and fed from the same net, so that
# the tree keeps its depth and its polarity.
proc leaf_net {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [regexp {__(clkbuf|clkinv|buf|inv)_[0-9]+$} [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

proc isolate_clock_gates {} {
  set gates 0
  foreach inst [$::block getInsts] {
    if {![regexp {__sdlclkp_[0-9]+$} [[$inst getMaster] getName]]} {
      continue
    }
    if {[info exists ::macro_clock_gates] && $::macro_clock_gates && [macro_only_gate $inst]} {
      continue
    }
    set clock [$inst findITerm CLK]
    # GATE_DRIVERS_LEFT_OUT names gates that stay on a leaf like a register, so that a small group's
    # gate does not pay for a clkbuf_16 of its own (about 19 uW at tt). A gate that the builder hung
    # on a net of the tree above the leaves still gets one, since that net's slew is a leaf driver's.
    if {[info exists ::env(GATE_DRIVERS_LEFT_OUT)] && $::env(GATE_DRIVERS_LEFT_OUT) ne "" &&
        [regexp $::env(GATE_DRIVERS_LEFT_OUT) [$inst getName]] && [leaf_net [$clock getNet]]} {
      continue
    }
    set net [$clock getNet]
    set driver [leaf_driver $net]
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$driver eq "NULL" || $loads < 2} {
      continue
    }
    set shared [$driver getInst]
    lassign [iterm_xy $clock] x y
    # With MACRO_CLOCK_GATES=1 the own driver stands beside the shared one, as the macro gates' do,
    # so that the wire out to the gate loads only its own net.
    if {[info exists ::macro_clock_gates] && $::macro_clock_gates} {
      lassign [$shared getLocation] x y
      set x [expr {$x / double($::dbu)}]
      set y [expr {$y / double($::dbu)}]
    }
    set name clock_gate_driver_$gates
    set own [odb::dbInst_create $::block [$shared getMaster] $name]
    $own setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $own setPlacementStatus PLACED
    [$own findITerm A] connect [[$shared findITerm A] getNet]
    set output [odb::dbNet_create $::block ${name}_net]
    $output setSigType CLOCK
    set out_term [$own findITerm X]
    if {$out_term eq "NULL"} {
      set out_term [$own findITerm Y]
    }
    $out_term connect $output
    $clock disconnect
    $clock connect $output
    incr gates
  }
  puts "clock gates given a driver of their own: $gates"

  # The gate takes the strongest size, since its edge drives the whole gated tree.
  set strong [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
  set resized 0
  foreach inst [$::block getInsts] {
    if {[regexp {__sdlclkp_[0-9]+$} [[$inst getMaster] getName]] && [$inst getMaster] ne $strong} {
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $inst swapMaster $strong
      $inst setDoNotTouch $kept
      incr resized
    }
  }
  puts "clock gates resized to sdlclkp_4: $resized"
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
