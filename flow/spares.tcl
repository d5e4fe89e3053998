set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# POOL
# Every cluster of ten spares shares one tie cell. The and-or alternates between a21o and a22o.
set spare_masters [dict create inv sky130_fd_sc_hd__inv_2 buf sky130_fd_sc_hd__buf_2 \
  nand2 sky130_fd_sc_hd__nand2_2 nor2 sky130_fd_sc_hd__nor2_2 a21o sky130_fd_sc_hd__a21o_2 \
  a22o sky130_fd_sc_hd__a22o_2 mux2 sky130_fd_sc_hd__mux2_2 dfrtp sky130_fd_sc_hd__dfrtp_1]
set spare_types {inv buf nand2 nor2 a21o a22o mux2 dfrtp}
set cluster_mixes {
  {inv inv buf nand2 nand2 nor2 nor2 a21o mux2 dfrtp}
  {inv inv buf nand2 nand2 nor2 nor2 a22o mux2 dfrtp}
}
set tie_master sky130_fd_sc_hd__conb_1

# Region, its units and its clusters. The input port gets half the pool, since the one ECO so far
# took 258 cells there.
set spare_regions {
  {input {u_input} 28}
  {crossing {u_regs u_result} 10}
  {peak {u_peak} 10}
  {segbuf {u_segbuf} 8}
}

# FLOP CLOCKS
# Each spare flop joins the leaf net of the nearest ungated register of its region (leaf), so that
# the leaf's load and the block's skew count it from the start. With tie its clock pin goes to the
# tie cell. Sign-off's early, structure and crossing checks pass either way, but a metal-only ECO
# cannot rebalance a leaf that it wires a tied flop onto.
set spare_flop_clock leaf

# INPUT PORT REACH
# The input clusters stay within 240 um of the in_* pins, which leaves 60 um of the 300 um reach for
# the cluster's spread and legalization. There the input register and the FIFO hold few gates of
# their own, so the clusters follow the unit's cells of every kind, between the pins and the credit
# logic south of them.
set input_anchor_reach 240.0

set pin_x0 1e9
set pin_y0 1e9
set pin_x1 -1e9
set pin_y1 -1e9
foreach bterm [$block getBTerms] {
  if {[string match in_* [$bterm getName]]} {
    set box [$bterm getBBox]
    set pin_x0 [expr {min($pin_x0, [$box xMin] / double($dbu))}]
    set pin_y0 [expr {min($pin_y0, [$box yMin] / double($dbu))}]
    set pin_x1 [expr {max($pin_x1, [$box xMax] / double($dbu))}]
    set pin_y1 [expr {max($pin_y1, [$box yMax] / double($dbu))}]
  }
}
if {$pin_x1 < $pin_x0} {
  error "no in_* pins for the input spares"
}

proc input_distance {x y} {
  set dx [expr {max($::pin_x0 - $x, 0.0, $x - $::pin_x1)}]
  set dy [expr {max($::pin_y0 - $y, 0.0, $y - $::pin_y1)}]
  return [expr {hypot($dx, $dy)}]
}

# CROSSING FENCE
# The fence is exclusive, so its spares join its group and the other regions keep their clusters
# 15 um clear of it.
set fence_region [$block findRegion crossing]
set fence_group [$block findGroup crossing]
set fence_box [lindex [$fence_region getBoundaries] 0]
set fence_margin 15.0

proc near_fence {x y} {
  set margin [expr {$::fence_margin * $::dbu}]
  set x [expr {$x * $::dbu}]
  set y [expr {$y * $::dbu}]
  return [expr {$x > [$::fence_box xMin] - $margin && $x < [$::fence_box xMax] + $margin &&
                $y > [$::fence_box yMin] - $margin && $y < [$::fence_box yMax] + $margin}]
}

# CONTROL LOGIC
# Clusters go where a unit's random logic is dense and its arithmetic sparse. Adders, XORs and
# muxes mark a datapath, and flops, buffers and inverters count for neither. A bin's weight is its
# control cells times their share of the bin, and the clusters are shared out over the bins in
# proportion to it.
set datapath_cells {__(fa|ha|maj3|xor2|xor3|xnor2|xnor3|mux2|mux2i|mux4)_[0-9]+$}
set neutral_cells {__(s?e?df|dl|buf|clkbuf|inv|clkinv|conb|sdlclkp|dlygate|clkdlybuf|tap|fill|decap|diode)}
set spare_bin 50.0

proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {[$box xCenter] / double($::dbu)}] [expr {[$box yCenter] / double($::dbu)}]]
}

proc region_cells {units} {
  set patterns [lmap unit $units {plan_pattern $unit}]
  set cells {}
  foreach inst [$::block getInsts] {
    if {[$inst isBlock] || ![$inst isPlaced]} {
      continue
    }
    foreach pattern $patterns {
      if {[regexp $pattern [$inst getName]]} {
        lappend cells $inst
        break
      }
    }
  }
  return $cells
}

proc cluster_anchors {region cells count} {
  set bins [dict create]
  foreach inst $cells {
    lassign [cell_centre $inst] x y
    if {$region ne "crossing" && [near_fence $x $y]} {
      continue
    }
    if {$region eq "input" && [input_distance $x $y] > $::input_anchor_reach} {
      continue
    }
    set key [list [expr {int($x / $::spare_bin)}] [expr {int($y / $::spare_bin)}]]
    if {![dict exists $bins $key]} {
      dict set bins $key [dict create control {} datapath 0]
    }
    set master [[$inst getMaster] getName]
    if {$region eq "input"} {
      dict with bins $key {lappend control [list $x $y]}
    } elseif {[regexp $::datapath_cells $master]} {
      dict with bins $key {incr datapath}
    } elseif {![regexp $::neutral_cells $master]} {
      dict with bins $key {lappend control [list $x $y]}
    }
  }

  set weights [dict create]
  dict for {key bin} $bins {
    set control [llength [dict get $bin control]]
    if {$control > 0} {
      dict set weights $key [expr {double($control) * $control / ($control + [dict get $bin datapath])}]
    }
  }
  if {[dict size $weights] == 0} {
    error "region $region has no control logic for its spares"
  }

  set picks [dict create]
  for {set k 0} {$k < $count} {incr k} {
    set best ""
    set best_quotient -1.0
    foreach key [lsort [dict keys $weights]] {
      set taken [expr {[dict exists $picks $key] ? [dict get $picks $key] : 0}]
      set quotient [expr {[dict get $weights $key] / ($taken + 1)}]
      if {$quotient > $best_quotient} {
        set best $key
        set best_quotient $quotient
      }
    }
    dict incr picks $best
  }

  set anchors {}
  foreach key [lsort [dict keys $picks]] {
    set taken [dict get $picks $key]
    set points [lsort -real -index 0 [dict get $bins $key control]]
    for {set k 0} {$k < $taken} {incr k} {
      lappend anchors [lindex $points [expr {int(($k + 0.5) * [llength $points] / $taken)}]]
    }
  }
  return $anchors
}

# Clock net of the register nearest a point, on a branch that no clock gate stops, so that a spare
# flop runs whatever the unit's gates do. Once the trees stand, that is the register's leaf net.
proc ungated_clock {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {__(clkbuf|clkinv|buf|inv)_[0-9]+$} $master]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

proc root_clock_registers {cells} {
  set registers {}
  foreach inst $cells {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [string match *__sdlclkp_* [[$inst getMaster] getName]]} {
      continue
    }
    set net [$clock getNet]
    if {$net ne "NULL" && [ungated_clock $net]} {
      lappend registers [concat [cell_centre $inst] [list $net]]
    }
  }
  return $registers
}

proc nearest_clock {registers x y} {
  set best NULL
  set best_distance 1e12
  foreach register $registers {
    lassign $register rx ry net
    set distance [expr {hypot($rx - $x, $ry - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# SPARE CREATION
# A cluster stands in three columns about its tie cell, and detailed placement legalizes it with
# the rest. Logic spares and ties are kept from repair by dont_touch. The flops stay free, because
# a dont_touch flop stops the tree builder, which later stages may run again.
# Every input goes to the tie's low output, the flop's reset too, so a spare flop holds 0 and its
# output never switches.
set low_pins {A A0 A1 A2 B B1 B2 S D RESET_B}
set plan_lines {}
set counts [dict create]
set spare_area 0.0
set tie_area 0.0
set tie_count 0

proc spare_instance {name master x y group} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  return $inst
}

proc master_area {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

foreach entry $spare_regions {
  lassign $entry region units clusters
  set cells [region_cells $units]
  set anchors [cluster_anchors $region $cells $clusters]
  set registers [root_clock_registers $cells]
  set group [expr {$region eq "crossing" ? $fence_group : "NULL"}]
  lappend plan_lines "region $region $units"
  foreach type $spare_types {
    dict set counts $region $type 0
  }

  set cluster 0
  foreach anchor $anchors {
    lassign $anchor x y
    set tie [spare_instance spare_${region}_tie_$cluster $tie_master $x $y $group]
    set low [odb::dbNet_create $block spare_${region}_low_$cluster]
    [$tie findITerm LO] connect $low
    $tie setDoNotTouch 1
    set tie_area [expr {$tie_area + [master_area $tie]}]
    incr tie_count
    lappend plan_lines "tie [$tie getName] $tie_master $region"

    set slot 0
    foreach type [lindex $cluster_mixes [expr {$cluster % [llength $cluster_mixes]}]] {
      incr slot
      set column [expr {$slot % 3 - 1}]
      set row [expr {$slot / 3 - 1.5}]
      set master [dict get $spare_masters $type]
      set name spare_${region}_${type}_[dict get $counts $region $type]
      set inst [spare_instance $name $master [expr {$x + 6.0 * $column}] [expr {$y + 2.72 * $row}] $group]
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in $low_pins} {
          $iterm connect $low
        }
      }
      set clock [$inst findITerm CLK]
      if {$clock eq "NULL"} {
        $inst setDoNotTouch 1
      } elseif {$spare_flop_clock eq "tie"} {
        $clock connect $low
      } else {
        set clock_net [nearest_clock $registers $x $y]
        if {$clock_net eq "NULL"} {
          error "region $region has no register on a root clock net for $name"
        }
        $clock connect $clock_net
      }
      dict set counts $region $type [expr {[dict get $counts $region $type] + 1}]
      set spare_area [expr {$spare_area + [master_area $inst]}]
      lappend plan_lines "spare $name $master $region"
    }
    $low setDoNotTouch 1
    incr cluster
  }
}
global_connect

# PLAN AND COUNTS
set file [open $out/spare_plan.txt w]
puts $file "clock $spare_flop_clock"
puts $file [join $plan_lines "\n"]
close $file

puts [format "%-10s %s %6s" "spares" [join [lmap type $spare_types {format %6s $type}] ""] total]
set total 0
foreach entry $spare_regions {
  set region [lindex $entry 0]
  set row [lmap type $spare_types {dict get $counts $region $type}]
  set sum [tcl::mathop::+ {*}$row]
  incr total $sum
  puts [format "%-10s %s %6d" $region [join [lmap count $row {format %6d $count}] ""] $sum]
}
set column_sums [lmap type $spare_types {
  tcl::mathop::+ {*}[lmap entry $spare_regions {dict get $counts [lindex $entry 0] $type}]
}]
puts [format "%-10s %s %6d" all [join [lmap count $column_sums {format %6d $count}] ""] $total]
puts [format "spare pool: %d spares %.1f um2, %d ties %.1f um2, flop clocks %s" $total $spare_area \
  $tie_count $tie_area $spare_flop_clock]
