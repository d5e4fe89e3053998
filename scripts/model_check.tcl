# Largest excess of the model's or the hand-off SDC's slack over the flat block's, in ns
set tolerance 0.020

# Ports by group, in the order of the table, with buses by their names. A port that matches no
# group stops the comparison.
set port_groups {
  in_*        {in_bin in_valid in_last in_type in_index}
  in_credit   {in_credit}
  res_*       {res_shift res_quality res_index res_valid}
  res_ready   {res_ready}
  {reg_* in}  {reg_req reg_write reg_addr reg_wdata}
  {reg_* out} {reg_ack reg_rdata}
  scan_in     {scan_in}
  scan_out    {scan_out}
  scan_en     {scan_en}
  test_mode   {test_mode}
  RST_*       {RST_CORE_N RST_HOST_N RST_SMP_N}
}

# FLAT BLOCK AND MODEL
proc read_flat {} {
  read_liberty $::env(CELL_LIB)
  foreach library $::env(MACRO_LIBS) {
    read_liberty $library
  }
  read_db $::env(DATABASE)

  # As in sign-off, the SDC is read on the extracted wires, so that the helper picks the register
  # at the mean arrival from the final delays. The second read times the SDC's loads.
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)
}

# The hand-off SDC times the same database alone, as the chip's side reads it: the SDC, which
# propagates the clocks itself, and then the extraction.
proc read_handoff {} {
  read_liberty $::env(CELL_LIB)
  foreach library $::env(MACRO_LIBS) {
    read_liberty $library
  }
  read_db $::env(DATABASE)
  read_sdc $::env(SDC)
  read_spef $::env(SPEF)
}

# The model stands alone in a top level of the same ports, written from its own pins.
proc read_model {} {
  read_liberty $::env(CELL_LIB)
  read_liberty $::env(MODEL)
  set cells [get_lib_cells -quiet $::env(MODEL_CELL)]
  if {[llength $cells] != 1} {
    error "no cell $::env(MODEL_CELL) in $::env(MODEL)"
  }
  set directions [dict create]
  set bits [dict create]
  foreach pin [get_lib_pins $::env(MODEL_CELL)/*] {
    set name [get_name $pin]
    if {[get_property $pin direction] ni {input output}} {
      continue
    } elseif {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
      dict lappend bits $base $bit
      dict set directions $base [get_property $pin direction]
    } elseif {[regexp {^\w+$} $name] && ![dict exists $directions $name]} {
      dict set directions $name [get_property $pin direction]
    }
  }
  set declarations {}
  set connections {}
  dict for {name direction} $directions {
    set width ""
    if {[dict exists $bits $name]} {
      set indices [dict get $bits $name]
      set width "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
    }
    lappend declarations "  $direction $width$name;"
    lappend connections ".$name\($name\)"
  }
  set wrapper $::env(REPORT).v
  set file [open $wrapper w]
  puts $file "module model_top ([join [dict keys $directions] {, }]);"
  puts $file [join $declarations "\n"]
  puts $file "  $::env(MODEL_CELL) block ([join $connections {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design model_top
  read_sdc $::env(SDC)
}

proc write_port_slacks {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set lines {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name ni $clock_ports && [get_property $port direction] in {input output}} {
      lappend lines [format "PORT %s %s %s %s" $name [get_property $port direction] \
        [get_property $port slack_max] [get_property $port slack_min]]
    }
  }
  set file [open $::env(REPORT) w]
  puts $file [join [lsort -dictionary $lines] "\n"]
  puts $file "END [llength $lines] ports"
  close $file
}

# COMPARISON
proc read_report {path} {
  if {![file exists $path] || [file size $path] == 0} {
    error "$path is missing"
  }
  set file [open $path]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  set slacks [dict create]
  set ended 0
  foreach line $lines {
    if {[regexp {^PORT (\S+) (input|output) (\S+) (\S+)$} $line -> port direction setup hold]} {
      foreach value [list $setup $hold] {
        if {$value ne "INF" && ![string is double -strict $value]} {
          error "$path: slack '$value' of $port is not a number"
        }
      }
      dict set slacks $port [dict create setup $setup hold $hold]
    } elseif {[regexp {^END (\d+) ports$} $line -> count] && $count == [dict size $slacks]} {
      set ended 1
    } else {
      error "$path: unparsed line '$line'"
    }
  }
  if {!$ended} {
    error "$path has no closing line"
  }
  return $slacks
}

proc port_group {port} {
  regsub {\[\d+\]$} $port {} name
  foreach {group names} $::port_groups {
    if {$name in $names} {
      return $group
    }
  }
  error "port $port is in no group"
}

proc worst {values} {
  set numbers [lsearch -all -inline -not -exact $values INF]
  if {![llength $numbers]} {
    return INF
  }
  return [tcl::mathfunc::min {*}$numbers]
}

proc slack_text {value} {
  return [expr {$value eq "INF" ? "none" : [format %+.3f $value]}]
}

# A row fails where the model, or the hand-off SDC, has more slack than the flat block, or keeps
# no path where the flat block has one. A port whose own slack is optimistic fails its row too,
# since a group's worst port can hide it, and the worst such port of the row is named below the
# table.
proc compare {folder modes corners side} {
  set rows 0
  set failures 0
  set port_lines {}
  puts [format "%-10s %-6s %-13s %-6s %9s %9s %9s" "port group" mode corner check flat $side difference]
  foreach mode $modes {
    foreach corner $corners {
      set flat [read_report $folder/flat_${mode}_$corner.txt]
      set other [read_report $folder/${side}_${mode}_$corner.txt]
      if {[lsort [dict keys $flat]] ne [lsort [dict keys $other]]} {
        error "$mode $corner: the flat block and the $side have different ports"
      }
      set members [dict create]
      dict for {port values} $flat {
        dict lappend members [port_group $port] $port
      }
      foreach {group names} $::port_groups {
        if {![dict exists $members $group]} {
          continue
        }
        foreach check {setup hold} {
          set flat_values {}
          set other_values {}
          set optimistic {}
          foreach port [dict get $members $group] {
            set flat_slack [dict get $flat $port $check]
            set other_slack [dict get $other $port $check]
            lappend flat_values $flat_slack
            lappend other_values $other_slack
            if {$flat_slack eq "INF"} {
              continue
            }
            set excess [expr {$other_slack eq "INF" ? "INF" : $other_slack - $flat_slack}]
            if {$excess eq "INF" || $excess > $::tolerance} {
              lappend optimistic [list $excess $port $flat_slack $other_slack]
            }
          }
          set flat_worst [worst $flat_values]
          set other_worst [worst $other_values]
          if {$flat_worst eq "INF"} {
            set difference "-"
            set pass 1
          } elseif {$other_worst eq "INF"} {
            set difference "-"
            set pass 0
          } else {
            set difference [format %+.3f [expr {$other_worst - $flat_worst}]]
            set pass [expr {$other_worst <= $flat_worst + $::tolerance}]
          }
          if {[llength $optimistic]} {
            set pass 0
            lassign [lindex [lsort -real -decreasing -index 0 [lmap item $optimistic {
              lreplace $item 0 0 [expr {[lindex $item 0] eq "INF" ? 1e9 : [lindex $item 0]}]
            }]] 0] excess port flat_slack other_slack
            lappend port_lines [format "%s %s %s %s: %d ports optimistic, worst %s flat %s %s %s FAIL" $group \
              $mode $corner $check [llength $optimistic] $port [slack_text $flat_slack] $side [slack_text $other_slack]]
          }
          puts [format "%-10s %-6s %-13s %-6s %9s %9s %9s %s" $group $mode $corner $check \
            [slack_text $flat_worst] [slack_text $other_worst] $difference [expr {$pass ? "PASS" : "FAIL"}]]
          incr rows
          if {!$pass} {
            incr failures
          }
        }
      }
    }
  }
  foreach line $port_lines {
    puts $line
  }
  puts [format "%s check: %d rows, %d failed, tolerance %.3f ns %s" [dict get $::check_names $side] $rows $failures \
    $::tolerance [expr {$failures ? "FAIL" : "PASS"}]]
  return [expr {$failures == 0}]
}

# RUN
# In tclsh the file compares the reports of a folder against the flat block's:
# tclsh model_check.tcl FOLDER MODES CORNERS [model|handoff]. In the timer it writes one side's
# report to REPORT, the flat block's (SIDE flat), the model's (model) or the hand-off SDC's (handoff).
set check_names {model model handoff sdc}
if {[info commands read_liberty] eq ""} {
  lassign $argv folder modes corners side
  if {$side eq ""} {
    set side model
  }
  if {![dict exists $check_names $side]} {
    puts "model check: no side '$side' FAIL"
    exit 1
  }
  if {[catch {compare $folder $modes $corners $side} passed]} {
    puts "[dict get $check_names $side] check: $passed FAIL"
    exit 1
  }
  exit [expr {$passed ? 0 : 1}]
}

switch $::env(SIDE) {
  flat {read_flat}
  model {read_model}
  handoff {read_handoff}
  default {error "no side $::env(SIDE)"}
}
write_port_slacks
