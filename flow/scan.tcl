# FLOP SWAP
# Every flop, with or without a data enable, takes its scan twin of the same drive. The enable joins scan_en at once,
# and the scan data inputs wait for the stitch after global placement.
proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set count 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+)_([0-9]+)$} $master_name -> prefix kind size]} {
      continue
    }
    set scan_master [$db findMaster ${prefix}s${kind}_$size]
    if {$scan_master eq "NULL"} {
      set scan_master [$db findMaster ${prefix}s${kind}_1]
    }
    if {$scan_master eq "NULL"} {
      error "$master_name has no scan twin"
    }

    set name [$inst getName]
    set group [$inst getGroup]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend pins [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $pins {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    if {$group ne "NULL"} {
      $group addInst $scan_inst
    }
    incr count
  }
  puts "scan flops: $count"
}

# CLOCK OF A FLOP
# Before the clock trees only clock gates, buffers and inverters stand between a port and a flop.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# CHAIN ORDER
# A chain runs up and down columns of its area, so that it starts and ends at its pins' edge.
proc serpentine {flops from_top} {
  set xs {}
  foreach flop $flops {
    lappend xs [lindex [$flop getLocation] 0]
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set columns [expr {max(2, 2 * round(($x1 - $x0) / 100000.0))}]
  set column_width [expr {max(1.0, double($x1 - $x0 + 1) / $columns)}]
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set column [expr {int(($x - $x0) / $column_width)}]
    set upward [expr {($column % 2 == 0) != $from_top}]
    lappend keyed [list $column [expr {$upward ? $y : -$y}] $flop]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# Removes what drove a scan output before the stitch, and what then drives nothing.
proc drop_unloaded {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return
      }
    } else {
      lappend inputs $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        drop_unloaded [$iterm getInst]
      }
    }
  }
}

# CHAIN STITCH
# Chain 0 takes the CK_SMP flops, chain 1 the CK_HOST flops, and chains 2 to 7 the CK_CORE
# flops in six bands of equal count from west to east. No chain changes clock, so none
# needs a lockup latch.
proc stitch_scan_chains {} {
  set block [ord::get_db_block]
  set domains [dict create CK_SMP {} CK_HOST {} CK_CORE {}]
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} {
      set clock [$inst findITerm CLK_N]
    }
    set port [clock_port $clock]
    if {![dict exists $domains $port]} {
      error "[$inst getName] is clocked from '$port'"
    }
    dict lappend domains $port $inst
  }

  set chains [dict create 0 [serpentine [dict get $domains CK_SMP] 1] \
    1 [serpentine [dict get $domains CK_HOST] 0]]
  set core [lsort -integer -index 0 [lmap flop [dict get $domains CK_CORE] {
    list [lindex [$flop getLocation] 0] $flop
  }]]
  set count [llength $core]
  for {set band 0} {$band < 6} {incr band} {
    set first [expr {$band * $count / 6}]
    set last [expr {($band + 1) * $count / 6 - 1}]
    set flops [lmap item [lrange $core $first $last] {lindex $item 1}]
    dict set chains [expr {$band + 2}] [serpentine $flops 0]
  }

  dict for {chain flops} $chains {
    # Flops on the falling edge go first, ahead of those on the rising edge
    set falling {}
    set rising {}
    foreach flop $flops {
      if {[$flop findITerm CLK_N] ne "NULL"} {
        lappend falling $flop
      } else {
        lappend rising $flop
      }
    }
    set flops [concat $falling $rising]

    # The last flop may not be a synchronizer's first stage, whose value is not settled
    set end [expr {[llength $flops] - 1}]
    for {set k $end} {$k > 0} {incr k -1} {
      if {![regexp {[./]stage1(\\?\[[0-9]+\\?\])?[^./]*$} [[lindex $flops $k] getName]]} {
        break
      }
    }
    if {$k != $end} {
      set flops [concat [lreplace $flops $k $k] [list [lindex $flops $k]]]
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in_$chain"]
      $scan_in connect $net
    }
    foreach flop $flops {
      [$flop findITerm SCD] connect $net
      set net [output_net $flop Q]
    }

    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$scan_out getNet]
    $scan_out disconnect
    if {$old_net ne "NULL"} {
      set drivers [lmap iterm [$old_net getITerms] {$iterm getInst}]
      odb::dbNet_destroy $old_net
      foreach driver $drivers {
        drop_unloaded $driver
      }
    }
    $scan_out connect $net
    puts "scan chain $chain: [llength $flops] flops, ends on [[lindex $flops end] getName]"
  }
}
