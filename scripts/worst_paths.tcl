# WORST PATHS
# A report, not a check: the three worst setup and hold paths of one mode at one corner, with
# start, end and slack, on the final database and the parasitics that sign-off extracted.
# Inputs: DATABASE, CORNER, SPEF, SDC, SRAM_LIB, MODE.

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$::env(CORNER).lib
read_liberty $::env(SRAM_LIB)
read_db $::env(DATABASE)

# As in sign-off, the SDC is read on the extracted wires, so that the helper picks the register at
# the mean arrival from the final delays. The second read times the SDC's loads.
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 3 -endpoint_path_count 1 -sort_by_slack]
  foreach path [lrange $paths 0 2] {
    puts [format "%s %s %s %+.3f ns from %s to %s" $::env(MODE) $::env(CORNER) $check \
      [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
}
