source [file join [file dirname [info script]] settings.tcl]

# MEAN CLOCK ARRIVALS
# The mean arrival of each clock at its registers, at one corner and mode, on the final database
# with its extraction; the hand-off SDC adds it to the port budgets.
set corner $::env(VIEW_CORNER)
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $sram_lib
read_db $out/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $out/6_final_$corner.spef

set file [open $::env(ARRIVALS) w]
foreach clock {CK_CORE CK_HOST CK_SMP} {
  puts $file [format "%s %.4f" $clock [mean_clock_arrival $clock]]
}
close $file
