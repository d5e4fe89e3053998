# ADDRESS DRIVERS
# Each address pin allows 40 ps of transition, so its inverter in rsc_sram_512x32 sits
# against the pin, outside the macro face that holds it, and is fixed there.
set taken [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$row getOrient]]
}

proc free_spot {x y width} {
  foreach row $::rows {
    lassign $row row_x0 row_y row_x1 orient
    if {$row_y == $y && $x >= $row_x0 && $x + $width <= $row_x1} {
      if {[dict exists $::taken $y]} {
        foreach span [dict get $::taken $y] {
          if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
            return ""
          }
        }
      }
      return $orient
    }
  }
  return ""
}

set site [expr {round($site_width * $dbu)}]
set pitch [expr {round($row_height * $dbu)}]
set base_x [expr {round($core_x0 * $dbu)}]
set base_y [expr {round($core_y0 * $dbu)}]
set driver_count 0
foreach inst [$block getInsts] {
  # The netlist reader keeps a backslash before brackets inside escaped names.
  if {![regexp {[./]gen_addr\\?\[[0-9]+\\?\][./]u_addr[01]_inv$} [$inst getName]]} {
    continue
  }
  set pin ""
  foreach load [[[$inst findITerm Y] getNet] getITerms] {
    if {[[[$load getInst] getMaster] isBlock]} {
      set pin $load
    }
  }
  if {$pin eq ""} {
    error "[$inst getName] drives no macro pin"
  }
  set macro [[$pin getInst] getBBox]
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set width [[$inst getMaster] getWidth]

  # Face that holds the pin
  set faces [list \
    [expr {$pin_y - [$macro yMin]}] bottom [expr {[$macro yMax] - $pin_y}] top \
    [expr {$pin_x - [$macro xMin]}] left [expr {[$macro xMax] - $pin_x}] right]
  set face [lindex [lsort -integer -stride 2 -index 0 $faces] 1]
  switch $face {
    top {
      set x [expr {$pin_x - $width / 2}]
      set y [expr {[$macro yMax] + $pitch - 1}]
    }
    bottom {
      set x [expr {$pin_x - $width / 2}]
      set y [expr {[$macro yMin] - $pitch}]
    }
    left {
      set x [expr {[$macro xMin] - $width - 4 * $site}]
      set y $pin_y
    }
    right {
      set x [expr {[$macro xMax] + 4 * $site}]
      set y $pin_y
    }
  }
  set x [expr {$base_x + (($x - $base_x) / $site) * $site}]
  set y [expr {$base_y + (($y - $base_y) / $pitch) * $pitch}]

  set placed 0
  foreach away {0 1 2} {
    foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
      switch $face {
        top {
          set try_x [expr {$x + $step * $site * 4}]
          set try_y [expr {$y + $away * $pitch}]
        }
        bottom {
          set try_x [expr {$x + $step * $site * 4}]
          set try_y [expr {$y - $away * $pitch}]
        }
        left {
          set try_x [expr {$x - $away * ($width + $site)}]
          set try_y [expr {$y + $step * $pitch}]
        }
        right {
          set try_x [expr {$x + $away * ($width + $site)}]
          set try_y [expr {$y + $step * $pitch}]
        }
      }
      set orient [free_spot $try_x $try_y $width]
      if {$orient ne ""} {
        $inst setOrient $orient
        $inst setLocation $try_x $try_y
        $inst setPlacementStatus FIRM
        dict lappend taken $try_y [list $try_x [expr {$try_x + $width}]]
        set placed 1
        break
      }
    }
    if {$placed} {
      break
    }
  }
  if {!$placed} {
    error "no room beside [[$pin getInst] getName] for [$inst getName]"
  }
  $inst setDoNotTouch 1
  [$pin getNet] setDoNotTouch 1
  incr driver_count
}
puts "address drivers placed: $driver_count"
