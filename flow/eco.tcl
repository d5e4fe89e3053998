source [file join [file dirname [info script]] settings.tcl]

set stage $::env(ECO_STAGE)
open_corners $::env(ECO_INPUT).odb
set block [ord::get_db_block]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# EXTRACTED PARASITICS
# The round repairs what extraction with the sign-off rules shows, which the estimates of the
# earlier stages can miss.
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
  set floor [expr {($side eq "max" ? $::eco_setup_floor : $::eco_hold_floor) * 1e-9}]
  foreach corner $::corners {
    if {[sta::worst_slack_scene [sta::find_scene $corner] $side] < $floor} {
      return 1
    }
  }
  return 0
}

proc misses_limits {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  return [regexp {VIOLATED} $text]
}

read_extraction ${stage}_before
puts "before the round"
report_corner_slacks
report_check_types -max_slew -max_capacitance -max_fanout -violators

if {![misses_side max] && ![misses_side min] && ![misses_limits]} {
  puts "nothing to repair: the routed database stands"
  save_stage $stage
  exit
}

# Cells as they stand, to find the moved, resized and new ones after the round
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REPAIR
# Setup and hold are repaired only where they miss, since a repair of an end that meets still
# pads it.
# The platform's LEF gives the decap and fill cells class CORE, so remove_fillers would leave them
# in place and repair would move logic around them. Fill is taken out by its instance names.
foreach inst [$block getInsts] {
  if {[string match FILLER_* [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}
global_route -start_incremental
repair_design -slew_margin $eco_limit_margin -cap_margin $eco_cap_margin
if {[misses_side max]} {
  repair_timing -setup -setup_margin $eco_setup_margin
}
if {[misses_side min]} {
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
  name_hold_cells $stage
}

# LEGALIZATION
# Unchanged cells are locked, so only new and resized cells move.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ROUTES OF CHANGED NETS
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [llength $changed] new or resized cells, [dict size $touched] nets routed again"
global_route -end_incremental

# DETAILED ROUTE
detailed_route -output_drc $out/${stage}_drc.rpt -verbose 1
if {[check_antennas] > 0} {
  repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
  detailed_route -output_drc $out/${stage}_drc.rpt -verbose 1
}

# FILL
# Fill may stand beside the tie cells. Their padding only keeps logic cells from them, and
# the placement check would count fill in it as a fault.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
  sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose
save_stage $stage

# REPORTS
read_extraction $stage
puts "after the round"
report_corner_slacks
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_hold_cells
