source [file join [file dirname [info script]] settings.tcl]

read_db $out/5_0_start.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(METAL_PATCH)

# SPARES OF THE CROSSING FENCE
# A spare is free while every input sits on its cluster's tie net and its output drives nothing.
set spare_masters [dict create nor2 sky130_fd_sc_hd__nor2_2 nand2 sky130_fd_sc_hd__nand2_2 a21o sky130_fd_sc_hd__a21o_2]
set fence [$block findGroup crossing]
if {$fence eq "NULL"} {
  error "no crossing fence in the database"
}

proc spare_is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        return 0
      }
    } elseif {$net eq "NULL" || ![regexp {^spare_crossing_low_[0-9]+$} [$net getName]]} {
      return 0
    }
  }
  return 1
}

set free [dict create]
foreach inst [$fence getInsts] {
  if {![regexp {^spare_crossing_([a-z0-9]+)_[0-9]+$} [$inst getName] -> type]} {
    continue
  }
  if {[dict exists $spare_masters $type] && [[$inst getMaster] getName] eq [dict get $spare_masters $type]
      && [spare_is_free $inst]} {
    dict lappend free $type $inst
  }
}
foreach type [dict keys $spare_masters] {
  set need [llength [lsearch -all -index 1 $metal_gates $type]]
  set have [expr {[dict exists $free $type] ? [llength [dict get $free $type]] : 0}]
  puts "spares $type: $need needed, $have free in the fence"
  if {$have < $need} {
    error "the fence has $have free $type spares for $need gates"
  }
}

# PLACES
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {[$box xCenter] / double($::dbu)}] [expr {[$box yCenter] / double($::dbu)}]]
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

# Places of a net's cells that the patch does not add, and of the spares already taken for it
proc net_points {name skip} {
  set points {}
  set net [$::block findNet $name]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      lappend points [centre [$iterm getInst]]
    }
  }
  foreach end $::metal_ends {
    if {[lindex $end 2] eq $name} {
      lappend points [centre [find_inst [lindex $end 0]]]
    }
  }
  foreach gate $::metal_gates {
    set gate_name [lindex $gate 0]
    if {$gate_name eq $skip || ![dict exists $::taken $gate_name]} {
      continue
    }
    if {$name in [concat [dict values [lindex $gate 2]] [lindex $gate 3 1]]} {
      lappend points [centre [dict get $::taken $gate_name]]
    }
  }
  return $points
}

proc gate_points {gate} {
  set points {}
  foreach name [concat [dict values [lindex $gate 2]] [lindex $gate 3 1]] {
    lappend points {*}[net_points $name [lindex $gate 0]]
  }
  return $points
}

# ASSIGNMENT
# Each gate takes the free spare of its type nearest the mean of its pins and of the spares taken
# so far for its neighbours. The and-or gates go first, since both of their ends are in place, and
# a second pass places every gate again with all its neighbours known.
set order [concat [lsearch -all -inline -index 1 $metal_gates a21o] [lsearch -all -inline -not -index 1 $metal_gates a21o]]
set taken [dict create]
foreach pass {1 2} {
  set used {}
  foreach gate $order {
    lassign $gate name type
    set points [gate_points $gate]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    set best NULL
    set best_distance 1e12
    foreach inst [dict get $free $type] {
      if {$inst in $used} {
        continue
      }
      lassign [centre $inst] sx sy
      set distance [expr {hypot($sx - $x, $sy - $y)}]
      if {$distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    lappend used $best
    dict set taken $name $best
    dict set target $name [list $x $y $best_distance]
  }
}

# CONNECTIONS
set low_nets {}
set new_nets {}
set tapped_nets {}
set assignment {}
set spare_lines {}
foreach gate $metal_gates {
  lassign $gate name type inputs output
  set inst [dict get $taken $name]
  set tie [[[$inst findITerm [lindex [dict keys $inputs] 0]] getNet] getName]
  if {$tie ni $low_nets} {
    lappend low_nets $tie
  }
  $inst setDoNotTouch 0
  [$block findNet $tie] setDoNotTouch 0
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  }
  foreach {pin net_name} [concat $inputs $output] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      if {![string match revision_* $net_name]} {
        error "$name: no net $net_name in the database"
      }
      set net [odb::dbNet_create $block $net_name]
      lappend new_nets $net_name
    } elseif {$net_name ni $tapped_nets && $net_name ni $new_nets} {
      lappend tapped_nets $net_name
    }
    [$inst findITerm $pin] connect $net
    lappend pins "$pin=$net_name"
  }

  # Farthest pin of the gate's nets from the spare
  lassign [centre $inst] sx sy
  set farthest 0.0
  foreach point [gate_points $gate] {
    set farthest [expr {max($farthest, hypot([lindex $point 0] - $sx, [lindex $point 1] - $sy))}]
  }
  lappend assignment [format "gate %-17s %-5s spare %-24s at %8.2f %8.2f, %6.2f um from its pins' mean, farthest pin %6.2f um" \
    $name $type [$inst getName] $sx $sy [lindex [dict get $target $name] 2] $farthest]
  lappend spare_lines "taken [$inst getName] [[$inst getMaster] getName] [join $pins]"
}

foreach end $metal_ends {
  lassign $end register pin net_name
  set iterm [[find_inst $register] findITerm $pin]
  $iterm disconnect
  $iterm connect [$block findNet $net_name]
}

# Wires of the changed nets go, so that only they are routed again.
set old_data [lmap gate [lsearch -all -inline -index 1 $metal_gates a21o] {dict get [lindex $gate 2] B1}]
set tapped_only {}
foreach name $tapped_nets {
  if {$name ni $old_data} {
    lappend tapped_only $name
  }
}
set file [open $out/metal_nets.txt w]
foreach {kind names} [list new $new_nets tapped $tapped_only old_data $old_data tie $low_nets] {
  foreach name $names {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts $file "net $name $kind"
  }
}
close $file

set file [open $out/metal_spares.txt w]
puts $file [join $spare_lines "\n"]
close $file
set file [open $out/metal_assignment.txt w]
puts $file [join $assignment "\n"]
close $file
puts [join $assignment "\n"]
puts [format "nets: %d new, %d tapped, %d old D nets, %d tie nets" [llength $new_nets] \
  [llength $tapped_only] [llength $old_data] [llength $low_nets]]

# DEF keeps no dont_touch, so the final stage sets it again from this list.
set file [open $out/metal_dont_touch.txt w]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $file "inst [$inst getName]"
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $file "net [$net getName]"
  }
}
close $file

save_stage 5_1_patch
