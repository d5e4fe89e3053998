# ARGUMENTS
set out_dir [lindex $argv 0]
set sdc [lindex $argv 1]
set sources [lrange $argv 2 end]
set top pampanga_rsc
set kit $::env(PDK_ROOT)/sky130A/libs.ref

# LIBRARIES
# The first library sets the units. The macro's typical view comes last.
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# Without the technology LEF the wire estimate falls back on the library's wire load model.
read_lef -tech $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef -library $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef -library $kit/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef

# CELLS
# Probe and low-power cells carry metal on every layer or a second supply. Scan flops are swapped in
# by the layout flow, and hold delay is bought there too, so synthesis maps to plain flops and
# builds no delay lines. The smallest and2 leaves its npc layer too close to some neighbours, which
# broke the kit's npc.2 rule 102 times in the first routed layout.
set_dont_use {
  sky130_fd_sc_hd__probe*
  sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__and2_0
  sky130_fd_sc_hd__sdf*
  sky130_fd_sc_hd__sedf*
  sky130_fd_sc_hd__dlygate*
  sky130_fd_sc_hd__dlymetal*
  sky130_fd_sc_hd__clkdlybuf*
}

# SETTINGS
set_thread_count 4

# Registers keep the names and values of the RTL, so that the register-by-register checks of the
# netlist can pair them. Constant and equal registers stay too.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Logic is optimised across the units, and each cell is then named after the unit that holds it,
# which the cell counts below read.
set_keep_hierarchy -all -across

# DESIGN
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# LAYOUT ESTIMATE
# gatesyn builds each path to just meet its estimate, which leaves out the SDC's derates. A design may
# give it figures (SYNTH_FIGURES, names and values), such as the late derate and a share of the
# period to aim at, which leave the layout its margin.
if {[info exists ::env(SYNTH_FIGURES)] && $::env(SYNTH_FIGURES) ne ""} {
  set_layout_estimate -figures $::env(SYNTH_FIGURES)
}

# The clock gates and the strong inverters in front of the macro address pins stay as written.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]
set_dont_touch [get_cells -hierarchical -filter "ref_name == sky130_fd_sc_hd__clkinv_8"]

# SYNTHESIS
synthesize -stages $out_dir/stages

# NETLIST AND REPORTS
write_netlist -flat -paths $out_dir/$top.v
report_results > $out_dir/$top.results.txt
report_estimate > $out_dir/$top.estimate.txt
report_cell_usage -flat > $out_dir/$top.usage.txt

# CELL COUNTS BY UNIT
# The first prefix that fits a cell's name takes it. Buffers and ties are counted apart from logic.
set units {
  u_input.u_fifo u_input u_detector u_segbuf u_correlator.gen_lane u_correlator u_peak u_result
  u_regs u_rst_core u_rst_host u_rst_smp
}
foreach unit [concat $units top] {
  foreach kind {logic buffer tie macro} {
    set count($unit,$kind) 0
  }
}

foreach cell [get_cells -hierarchical *] {
  set name [string map {/ .} [get_full_name $cell]]
  set reference [get_property $cell ref_name]
  set owner top
  foreach unit $units {
    if {[string first $unit $name] == 0 && [string index $name [string length $unit]] in {. [}} {
      set owner $unit
      break
    }
  }
  if {[get_property $cell is_macro]} {
    set kind macro
  } elseif {[regexp {__(buf|clkbuf|bufbuf|bufinv)_} $reference]} {
    set kind buffer
  } elseif {[regexp {__conb_} $reference]} {
    set kind tie
  } else {
    set kind logic
  }
  incr count($owner,$kind)
}

set report [open $out_dir/$top.cells.txt w]
puts $report [format "%-24s %8s %8s %8s %8s %8s" unit logic buffers ties macros total]
foreach kind {logic buffer tie macro} {
  set sum($kind) 0
}
foreach unit [concat $units top] {
  set total 0
  foreach kind {logic buffer tie macro} {
    incr total $count($unit,$kind)
    incr sum($kind) $count($unit,$kind)
  }
  puts $report [format "%-24s %8d %8d %8d %8d %8d" $unit $count($unit,logic) $count($unit,buffer) \
    $count($unit,tie) $count($unit,macro) $total]
}
set total [expr {$sum(logic) + $sum(buffer) + $sum(tie) + $sum(macro)}]
puts $report [format "%-24s %8d %8d %8d %8d %8d" all $sum(logic) $sum(buffer) $sum(tie) \
  $sum(macro) $total]
close $report
