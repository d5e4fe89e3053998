# RUN
set_thread_count 4
set design pampanga_rsc
set out $::env(FLOW_OUT)

# KIT VIEWS
# Layout reads the sky130hd platform's LEF views, which sign-off reads too. The kit's own cell LEF
# gives the antenna diode a gate area, so a diode-protected net there passes with a ratio that
# sign-off refuses.
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set platform $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform/lef/sky130_fd_sc_hd_merged.lef
set slow_lib $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

# CELLS NOT USED
# Probe and low-power cells carry metal on every layer or a second supply, and the smallest and2
# leaves its npc layer too close to some neighbours (the kit's npc.2 rule).
set excluded_cells {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__and2_0}

# The macro's LEF states no antenna values, so the router could leave long wires on its inputs.
# A run-time copy gives each input pin a gate area, and antenna repair then covers them.
set sram_lef $out/sky130_sram_2kbyte_1rw1r_32x512_8.lef

# The macro's own Liberty limits its address pins to 40 ps, which stops slew repair at
# the slow corner. We read a run-time copy without that limit, and the SDC holds the pins.
set sram_lib $out/sky130_sram_2kbyte_1rw1r_32x512_8.lib

# ROUTING AND WIRES
# met5 belongs to the chip grid, so signals and clocks stop at met4. The upper levels of the
# clock trees keep to met3 and met4, whose resistance is a sixth of met1's and met2's.
set signal_layers met1-met4
set clock_layers met3-met4

# Per micron, in kohm and pF. Extraction with the sign-off rules found 1.85 times the wire
# capacitance of the kit LEF's figures on signal nets and 1.95 times on clock nets, so the
# estimates take the LEF's met2 and met3 resistance with the extracted capacitance.
set signal_wire {8.93e-4 1.45e-4}
set clock_wire {1.57e-4 1.65e-4}

proc set_wires {} {
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_wire_rc -signal -resistance [lindex $::signal_wire 0] -capacitance [lindex $::signal_wire 1]
  set_wire_rc -clock -resistance [lindex $::clock_wire 0] -capacitance [lindex $::clock_wire 1]
}

# CORNERS
# Each corner reads its own cell library and the same typical macro view, which the SDC derates.
# Extraction takes the kit's rules for the matching wire corner.
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
set corner_rules [dict create ss_100C_1v60 $rules.max.calibre tt_025C_1v80 $rules.nom.calibre \
  ff_n40C_1v95 $rules.min.calibre]

# CLOCK TREES
# The strip's far ends lie 3.6 mm of wire from the CK_CORE pin. At the slow corner a clkbuf_16
# stage costs 0.35 to 0.5 ns and a clkinv_16 stage 0.1 to 0.3 ns at the same loads, since the
# buffer is two inverters; the tree's depth, not its leaf wires, sets the insertion (run R13
# record: eight clkbuf_16 stages of about 0.4 ns made the 3.3 to 3.7 ns of the earlier trees). The
# builder may therefore use clkinv_16 as well, and the root and the trunk stay clkbuf_16.
#
# Leaf clusters follow from the slew limit, not from trials. The kit's clkbuf_16 at the typical
# corner gave an output slew of about 0.017 ns + 0.97 ns/pF times its load on the R12 database, so
# 0.150 ns allows 0.137 pF a leaf; the flow holds each leaf to leaf_load, 0.10 pF by the placement
# estimate, for the estimate's error. A flop's clock pin is about 2.2 fF and clock wire about
# 0.19 fF/um once extracted: 30 sinks (0.066 pF) leave about 0.034 pF, some 180 um of wire, which a
# cluster 150 um across stays within. Leaves that still come out over leaf_load are split by
# leaves.tcl.
set trunk_cell sky130_fd_sc_hd__clkbuf_16
set leaf_cells {sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkbuf_16}
set cluster_size 30
set cluster_diameter 150
set tree_skew 0.25

# Largest load of a leaf net, in pF by the placement estimate (derivation above and in leaves.tcl)
set leaf_load 0.10

# A design may hold its leaves lower (LEAF_LOAD, in pF), where routing lengthens leaf wires more than
# the estimate allows for; its leaves are then split again once the spare flops have joined them.
set leaf_resplit 0
if {[info exists ::env(LEAF_LOAD)] && $::env(LEAF_LOAD) ne ""} {
  set leaf_load $::env(LEAF_LOAD)
  set leaf_resplit 1
}

# CK_CORE tree: trunk or builder
set core_tree trunk

# CK_CORE trunk, in microns and ns. Sinks beyond the gated registers' span are split among
# about far_taps taps, none wider than tap_span. A trunk cell delays about 0.21 ns at the slow
# corner into a short wire, which is the step of the tap balance.
set trunk_segment 650.0
set trunk_clearance 12.0
set far_taps 6
set tap_span 500.0
set balance_step 0.21
set balance_rounds 3

# Each tap hangs on the trunk cell nearest it (nearest), or on the nearest one on its root side
# (inner), which spares a tap just short of a trunk cell the stage out and back.
set tap_feed inner

# Wire rule of the trunk's long runs. A wider wire lowers their resistance but adds capacitance
# that each trunk cell must drive; on these short cell-to-cell runs the load counts for more, so
# only the spacing is doubled, against coupling.
set trunk_rule {-spacing *2}

# Links of the CK_HOST root chain, short so that cell delay, which the estimates get right, sets
# its delay. With 320 um links extraction found the chain 0.3 ns faster than estimated.
set host_link 60.0

# TIMING REPAIR
set setup_margin 0.10
set hold_margin 0.10

# ECO ROUND ON EXTRACTED WIRES
set eco_setup_margin 0.05
set eco_hold_margin 0.05

# A design may have the round repair setup below a slack above zero (ECO_SETUP_MARGIN, in ns), to
# leave sign-off's extraction a margin.
set eco_setup_floor 0.0
if {[info exists ::env(ECO_SETUP_MARGIN)] && $::env(ECO_SETUP_MARGIN) ne ""} {
  set eco_setup_margin $::env(ECO_SETUP_MARGIN)
  set eco_setup_floor $::env(ECO_SETUP_MARGIN)
}

# Share of each slew and capacitance limit, in percent, that the round keeps in hand. A repair
# buffer's net that runs over a macro read 199.2 fF in sign-off's extraction, over the 198.7 fF
# limit, and 170 fF in the round's own, which does not see the macro's metal (run R14).
set eco_limit_margin 20

# A design may also have the round repair hold below a slack above zero (ECO_HOLD_MARGIN, in ns),
# and keep a larger share of each capacitance limit (ECO_CAP_MARGIN, in percent): on 2.2 the
# round read shift hold at ff 14 ps better than sign-off did, and a macro read pin's load 20% lower.
set eco_hold_floor 0.0
if {[info exists ::env(ECO_HOLD_MARGIN)] && $::env(ECO_HOLD_MARGIN) ne ""} {
  set eco_hold_margin $::env(ECO_HOLD_MARGIN)
  set eco_hold_floor $::env(ECO_HOLD_MARGIN)
}
set eco_cap_margin $eco_limit_margin
if {[info exists ::env(ECO_CAP_MARGIN)] && $::env(ECO_CAP_MARGIN) ne ""} {
  set eco_cap_margin $::env(ECO_CAP_MARGIN)
}

# GLOBAL ROUTE
# Capacity kept back on each layer for the detailed router
array set route_adjustment {met1 0.45 met2 0.35 met3 0.15 met4 0.10}

# Detailed routing goes on only if no corner misses by more than this after global route
set route_slack_allowance 0.05

# STAGE START
proc open_stage {database} {
  read_liberty $::slow_lib
  read_liberty $::sram_lib
  read_db $::out/$database
  read_sdc $::env(SDC)
  set_dont_use $::excluded_cells
  set_wires
}

# From the clock tree on, every stage times all three corners. Once the trees stand, the SDC
# puts the port delays at the registers' mean clock arrival, so it is read with the flag set.
proc open_corners {database {tree_built 1}} {
  define_corners {*}$::corners
  foreach corner $::corners {
    read_liberty -corner $corner $::kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
    read_liberty -corner $corner $::sram_lib
  }
  read_db $::out/$database
  set ::clock_tree_built $tree_built
  read_sdc $::env(SDC)
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  set_dont_use $::excluded_cells
  set_wires
}

proc save_stage {name} {
  write_db $::out/$name.odb
  write_def $::out/$name.def
  write_verilog $::out/$name.v
}

# PLAN NAMES
# The netlist joins hierarchy levels with a dot or a slash, so plan names match either.
proc plan_pattern {name} {
  return "^[string map {. {[./]}} $name]\[./\]"
}

proc plan_macro {name} {
  set pattern [plan_pattern $name]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "no macro under $name"
}

source [file join [file dirname [info script]] scan.tcl]

# HOLD CELLS
# Each cell that hold repair adds is named after the paths through it, so that the hold area can
# be split by cause: scan shift, macro pins, the CK_CORE to CK_HOST crossing, and the rest.
proc hold_cause {name} {
  set starts [get_fanin -to [get_pins $name/A] -startpoints_only]
  set ends [get_fanout -from [get_pins $name/X] -endpoints_only]
  set pins [concat $starts $ends]
  foreach pin $pins {
    if {[regexp {(/SCD$|^scan_)} [get_full_name $pin]]} {
      return scan
    }
  }
  foreach pin $pins {
    if {![get_property $pin is_port] && [get_property [get_property $pin instance] is_memory]} {
      return macro
    }
  }
  set start_clocks {}
  foreach pin $starts {
    if {![get_property $pin is_port]} {
      lappend start_clocks {*}[lmap clock [get_property $pin clocks] {get_name $clock}]
    }
  }
  set end_clocks {}
  foreach pin $ends {
    set clock_pin [get_pins -quiet [get_full_name [get_property $pin instance]]/CLK]
    if {$clock_pin ne ""} {
      lappend end_clocks {*}[lmap clock [get_property $clock_pin clocks] {get_name $clock}]
    }
  }
  if {("CK_CORE" in $start_clocks && "CK_HOST" in $end_clocks) ||
      ("CK_HOST" in $start_clocks && "CK_CORE" in $end_clocks)} {
    return crossing
  }
  return other
}

# Hold repair names its buffers holdN, also those it adds during setup repair.
proc name_hold_cells {stage} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      $inst rename "hold_[hold_cause [$inst getName]]_${stage}_$count"
      incr count
    }
  }
}

proc report_hold_cells {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set cell_area 0.0
  set areas [dict create crossing 0.0 macro 0.0 scan 0.0 other 0.0 delay 0.0]
  set counts [dict create crossing 0 macro 0 scan 0 other 0 delay 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {__(tapvpwrvgnd|fill|decap|diode)} [$master getName]]} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold_([a-z]+)_} [$inst getName] -> cause]} {
    } elseif {[regexp {__(dlygate|dlymetal|clkdlybuf)} [$master getName]]} {
      set cause delay
    } else {
      continue
    }
    dict incr counts $cause
    dict set areas $cause [expr {[dict get $areas $cause] + $area}]
  }
  set total 0.0
  puts "hold cells by cause (delay: delay cells that hold repair did not add)"
  foreach cause {crossing macro scan other delay} {
    set area [dict get $areas $cause]
    set total [expr {$total + $area}]
    puts [format "  %-8s %6d cells %9.1f um2 %6.2f%%" $cause [dict get $counts $cause] $area \
      [expr {100.0 * $area / $cell_area}]]
  }
  puts [format "  total             %9.1f um2 %6.2f%% of %.0f um2 of standard cells" $total \
    [expr {100.0 * $total / $cell_area}] $cell_area]
}

# SLACK REPORT
proc report_corner_slacks {} {
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    puts [format "%s setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f" $corner \
      [expr {1e9 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e9 * [sta::worst_slack_scene $scene min]}] \
      [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
}

# ROUTER REPORT
proc router_markers {report} {
  set file [open $report]
  set count [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  return $count
}

# CLOCK REPORT
# Latency of each register clock pin at one corner, midway between its early and late arrival.
proc clock_latencies {clock pins corner} {
  set head "($clock ^) r "
  set times {}
  foreach pin $pins {
    with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      lappend times [expr {($early + $late) / 2}]
    }
  }
  return $times
}

proc report_clock_trees {} {
  set crossing_pattern {^u_(result|regs)[./]}
  foreach corner $::corners {
    set crossing [dict create]
    foreach clock {CK_CORE CK_HOST CK_SMP} {
      set registers {}
      set macros {}
      set crossers {}
      foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_property $pin instance]
        if {[get_property $cell is_memory]} {
          lappend macros $pin
        } else {
          lappend registers $pin
          if {[regexp $crossing_pattern [get_full_name $cell]]} {
            lappend crossers $pin
          }
        }
      }
      set times [clock_latencies $clock $registers $corner]
      set least [tcl::mathfunc::min {*}$times]
      set most [tcl::mathfunc::max {*}$times]
      set line [format "%s %s: %d registers %.3f to %.3f ns, spread %.3f ns" $corner $clock [llength $times] \
        $least $most [expr {$most - $least}]]
      if {[llength $macros]} {
        set macro_times [clock_latencies $clock $macros $corner]
        append line [format ", macros %.3f to %.3f ns" [tcl::mathfunc::min {*}$macro_times] \
          [tcl::mathfunc::max {*}$macro_times]]
      }
      puts $line
      if {[llength $crossers]} {
        set times [clock_latencies $clock $crossers $corner]
        dict set crossing $clock [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      }
    }
    puts [format "%s crossing registers: CK_CORE mean %.3f ns, CK_HOST mean %.3f ns, apart %.3f ns" $corner \
      [dict get $crossing CK_CORE] [dict get $crossing CK_HOST] \
      [expr {abs([dict get $crossing CK_CORE] - [dict get $crossing CK_HOST])}]]
  }
}
