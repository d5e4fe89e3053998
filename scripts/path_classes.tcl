# PATH CLASSES
# A report, not a check: the worst setup path to each endpoint of a placed or routed stage at one
# corner, with its start, end, slack and clocks, for scripts/path_classes.py to sort by class.
# Inputs: DATABASE, SDC, SRAM_LIB, CORNER, REPORT, and SPEF for a routed stage or none for the
# placement estimate. Clocks are ideal before the tree and propagated after it (TREE_BUILT 1).

source [file join [file dirname [info script]] .. flow settings.tcl]
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$::env(CORNER).lib
read_liberty $::env(SRAM_LIB)
read_db $::env(DATABASE)
set tree_built [expr {[info exists ::env(TREE_BUILT)] && $::env(TREE_BUILT) == 1}]
set ::clock_tree_built $tree_built
read_sdc $::env(SDC)
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
set_wires
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

set report [open $::env(REPORT) w]
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max 12.0 -sort_by_slack]
foreach path $paths {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set launch [get_property $path startpoint_clock]
  set capture [get_property $path endpoint_clock]
  puts $report [format "%.4f %s %s %s %s" [get_property $path slack] [get_full_name $start] \
    [get_full_name $end] [expr {$launch eq "" ? "-" : [get_name $launch]}] \
    [expr {$capture eq "" ? "-" : [get_name $capture]}]]
}
close $report
puts "[llength $paths] endpoints within 12 ns of their limit"
