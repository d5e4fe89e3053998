set clock_gate {__(sdlclkp|dlclkp)_[0-9]+$}
set tree_cell {__(clkbuf|clkinv|clkinvlp|buf|inv|clkdlybuf4s[0-9]+|dlygate4sd[0-9]+|dlymetal6s[0-9]+s)_[0-9]+$}

# REGISTERS OF A CLOCK
proc clock_registers {clock} {
  set registers [dict create]
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    dict lappend registers [get_full_name [get_cells -of_objects $pin]] $pin
  }
  return $registers
}

# CROSSING REGISTERS
# A register crosses when it captures a timed path from the other clock, or launches one that the
# other clock captures. Capturing registers come from the timer's paths, so exceptions count, and
# launching ones from the structural fan-in of those captures.
proc crossing_side {from to from_registers to_registers} {
  set captured {}
  set ends {}
  foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[catch {get_full_name [get_cells -of_objects $pin]} name] || ![dict exists $to_registers $name]} {
      continue
    }
    dict set captured $name 1
    lappend ends $pin
  }

  set launched {}
  if {[llength $ends] > 0} {
    foreach pin [get_fanin -to $ends -flat -startpoints_only] {
      if {[catch {get_full_name [get_cells -of_objects $pin]} name]} {
        continue
      }
      if {[dict exists $from_registers $name]} {
        dict set launched $name 1
      }
    }
  }
  return [list [dict keys $launched] [dict keys $captured]]
}

proc crossing_registers {first second} {
  set first_registers [clock_registers $first]
  set second_registers [clock_registers $second]
  lassign [crossing_side $first $second $first_registers $second_registers] first_launch second_capture
  lassign [crossing_side $second $first $second_registers $first_registers] second_launch first_capture
  set first_set [lsort -unique [concat $first_launch $first_capture]]
  set second_set [lsort -unique [concat $second_launch $second_capture]]
  return [dict create $first $first_set $second $second_set]
}

# CLOCK TREE
# Walks a clock from its port through buffers and clock gates. A sink with no buffer in front of
# it means that the tree has not been built. A sink behind an odd number of inverters, gates and
# macros included, would take its clock from the port's falling edge. A clock gate behind an odd
# number would close its latch on the rising edge and give its enable half a period.
proc clock_tree {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no clock port $port"
  }
  set sinks 0
  set inverted {}
  set gates 0
  set inverted_gates {}
  set unbuffered 0
  set cells {}
  set todo [list [list [$bterm getNet] 0 0]]
  set seen [dict create]
  while {[llength $todo] > 0} {
    set todo [lassign $todo item]
    lassign $item net depth inversions
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
        continue
      }
      set output "NULL"
      if {[regexp $::clock_gate $master]} {
        incr gates
        if {$inversions % 2} {
          lappend inverted_gates "[$inst getName]/[[$iterm getMTerm] getName]"
        }
        set output [$inst findITerm GCLK]
        set next_depth $depth
        set next_inversions $inversions
      } elseif {[regexp $::tree_cell $master]} {
        set output [$inst findITerm X]
        set next_inversions $inversions
        if {$output eq "NULL"} {
          set output [$inst findITerm Y]
          incr next_inversions
        }
        set next_depth [expr {$depth + 1}]
        lappend cells [$inst getName]
      }
      if {$output ne "NULL"} {
        if {[$output getNet] ne "NULL"} {
          lappend todo [list [$output getNet] $next_depth $next_inversions]
        }
        continue
      }
      incr sinks
      if {$inversions % 2} {
        lappend inverted "[$inst getName]/[[$iterm getMTerm] getName]"
      }
      if {$depth == 0} {
        incr unbuffered
      }
    }
  }
  return [dict create sinks $sinks unbuffered $unbuffered cells $cells inverted $inverted gates $gates \
    inverted_gates $inverted_gates]
}
