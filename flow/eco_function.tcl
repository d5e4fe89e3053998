source [file join [file dirname [info script]] settings.tcl]

set stage $::env(ECO_STAGE)
set step $::env(ECO_STEP)
open_corners $::env(ECO_INPUT).odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# CELLS OF RELEASE 1.0
# The patch step writes the names of the released database's cells, and the repair rounds after it
# keep those cells as they stand, so that only the patch and its repair cells change.
set start_file $out/eco_start_cells.txt
set start [dict create]
if {$step eq "patch"} {
  set file [open $start_file w]
  foreach inst [$block getInsts] {
    if {![string match FILLER_* [$inst getName]]} {
      puts $file [$inst getName]
    }
  }
  close $file
}
set file [open $start_file]
foreach name [split [string trim [read $file]] "\n"] {
  dict set start $name 1
}
close $file

proc is_start {inst} {
  return [dict exists $::start [$inst getName]]
}

# EXTRACTED PARASITICS
proc read_extraction {stem} {
  foreach corner $::corners {
    extract_parasitics -ext_model_file [dict get $::corner_rules $corner]
    write_spef $::out/${stem}_$corner.spef
  }
  foreach corner $::corners {
    read_spef -corner $corner $::out/${stem}_$corner.spef
  }
}

proc misses_side {side} {
  foreach corner $::corners {
    if {[sta::worst_slack_scene [sta::find_scene $corner] $side] < 0} {
      return 1
    }
  }
  return 0
}

proc misses_limits {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  return [regexp {VIOLATED} $text]
}

proc is_load {iterm} {
  return [expr {[$iterm getIoType] ne "OUTPUT"}]
}

proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

# Fill is taken out by its instance names, since the platform's LEF gives it class CORE.
proc remove_fill {} {
  foreach inst [$::block getInsts] {
    if {[string match FILLER_* [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
}

proc route_touched {touched} {
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::out/${::stage}_drc.rpt -verbose 1
  if {[check_antennas] > 0} {
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
    detailed_route -output_drc $::out/${::stage}_drc.rpt -verbose 1
  }
}

proc place_fill {} {
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
  global_connect
  check_placement -verbose
}

# Only cells that are not locked move: the released cells keep their sites.
proc legalize_new {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[is_start $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

if {$step eq "patch"} {
  remove_fill
  global_route -start_incremental

  # FUNCTIONAL PATCH
  # The cones of the changed registers come from the patched netlist. Each register's data pin
  # leaves its old cone for the new one.
  source $::env(ECO_PATCH)
  puts "ECO patch: [llength $eco_new_cells] cells and [llength $eco_new_nets] nets added, [llength $eco_old_nets] register pins moved"

  # DEAD CELLS
  # The old cones are swept back from the pins that left them, as far as no other load remains.
  set touched [dict create]
  set removed {}
  set queue [lmap old $eco_old_nets {list [[lindex $old 0] getName] [lindex $old 1]}]
  while {[llength $queue]} {
    lassign [lindex $queue 0] name origin
    set queue [lrange $queue 1 end]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    dict set touched $name $net
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[is_load $iterm]} {
        incr loads
      } else {
        lappend drivers [$iterm getInst]
      }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} {
      continue
    }
    foreach inst $drivers {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential]} {
        continue
      }
      set live 0
      foreach iterm [$inst getITerms] {
        set output [$iterm getNet]
        if {![is_load $iterm] && $output ne "NULL" && [$output getName] ne $name} {
          foreach other [$output getITerms] {
            if {[is_load $other]} {
              set live 1
            }
          }
        }
      }
      if {$live} {
        continue
      }
      set inputs {}
      foreach input [signal_nets $inst] {
        if {[$input getName] ne $name} {
          lappend inputs [list [$input getName] $origin]
        }
      }
      lappend removed "[$inst getName] [[$inst getMaster] getName] $origin"
      odb::dbInst_destroy $inst
      lappend queue {*}$inputs
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      dict unset touched $name
      odb::dbNet_destroy $net
    }
  }
  set file [open $out/${stage}_removed.txt w]
  puts $file [join [lsort $removed] "\n"]
  close $file
  puts "ECO patch: [llength $removed] cells of the old cones removed"

  # PLACEMENT OF NEW CELLS
  # Each new cell starts at the mean of the placed cells that it connects to. A few rounds then move
  # every new cell to the mean of its nets' other pins, new cells included, which pulls chains of
  # new cells together. Legalization takes the nearest free sites.
  set position [dict create]
  foreach inst $eco_new_cells {
    foreach net [signal_nets $inst] {
      dict set touched [$net getName] $net
    }
  }
  set pending $eco_new_cells
  while {[llength $pending]} {
    set waiting {}
    foreach inst $pending {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach net [signal_nets $inst] {
        foreach iterm [$net getITerms] {
          set other [$iterm getInst]
          if {$other eq $inst} {
            continue
          }
          if {[dict exists $position [$other getName]]} {
            lassign [dict get $position [$other getName]] x y
          } elseif {[is_start $other]} {
            lassign [$other getLocation] x y
          } else {
            continue
          }
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
      }
      if {$count == 0} {
        lappend waiting $inst
      } else {
        dict set position [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      }
    }
    if {[llength $waiting] == [llength $pending]} {
      error "ECO: [llength $waiting] new cells connect to no placed cell"
    }
    set pending $waiting
  }
  for {set round 0} {$round < 20} {incr round} {
    set moved [dict create]
    foreach inst $eco_new_cells {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach net [signal_nets $inst] {
        foreach iterm [$net getITerms] {
          set other [$iterm getInst]
          if {$other eq $inst} {
            continue
          }
          if {[dict exists $position [$other getName]]} {
            lassign [dict get $position [$other getName]] x y
          } else {
            lassign [$other getLocation] x y
          }
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
      }
      dict set moved [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
    set position $moved
  }
  foreach inst $eco_new_cells {
    lassign [dict get $position [$inst getName]] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
  }
  legalize_new
  puts "ECO patch: [dict size $touched] nets routed again"
  route_touched $touched
  place_fill
  save_stage $stage

  read_extraction $stage
  puts "after the patch"
  report_corner_slacks
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  exit
}

# REPAIR ROUNDS
# As the round of the released flow, but the released cells are kept from resizing, so that only
# cells of the patch and new buffers change. Repair sees the new wires only as estimates, so the
# round is repeated on the extraction of its own result while anything still misses.
set eco_rounds 3
for {set round 1} {$round <= $eco_rounds} {incr round} {
  read_extraction ${stage}_before_$round
  puts "before round $round"
  report_corner_slacks
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  if {![misses_side max] && ![misses_side min] && ![misses_limits]} {
    puts "nothing to repair in round $round"
    break
  }
  if {$round == $eco_rounds} {
    puts "ECO: misses remain after [expr {$round - 1}] rounds"
    break
  }

  set before [dict create]
  remove_fill
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[is_start $inst]} {
      $inst setDoNotTouch 1
    }
  }
  global_route -start_incremental
  repair_design -slew_margin $eco_limit_margin -cap_margin $eco_limit_margin
  if {[misses_side max]} {
    repair_timing -setup -setup_margin $eco_setup_margin
  }
  if {[misses_side min]} {
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
    name_hold_cells ${stage}_$round
  }
  foreach inst [$block getInsts] {
    if {[is_start $inst]} {
      $inst setDoNotTouch 0
    }
  }
  legalize_new

  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach net [signal_nets $inst] {
      dict set touched [$net getName] $net
    }
  }
  puts "ECO round $round: [dict size $touched] nets routed again"
  route_touched $touched
  place_fill
}
save_stage $stage
report_hold_cells
