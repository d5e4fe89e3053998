set out $::env(FLOW_OUT)

set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $out/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_def $out/6_final.def

# NEW REGISTER GATES
# Each gate of the pattern in the first highlight colour, and the registers on its gated net, through
# any buffers below it, in the second.
set block [ord::get_db_block]
set gates {}
set registers {}
foreach inst [$block getInsts] {
  if {![regexp $::env(GATE_PATTERN) [$inst getName]]} {
    continue
  }
  lappend gates [$inst getName]
  set nets [list [[$inst findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      set master [[$sink getMaster] getName]
      if {[regexp {__(clkbuf|clkinv|buf|inv)_[0-9]+$} $master]} {
        foreach output [$sink getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[[$sink getMaster] getType] ne "CORE_ANTENNACELL"} {
        lappend registers [$sink getName]
      }
    }
  }
}
if {[llength $gates] == 0} {
  error "no gate of $::env(GATE_PATTERN) in $out/6_final.def"
}
puts "gating picture: [llength $gates] gates, [llength $registers] registers behind them"

# PICTURE
# Highlights are kept only by the GUI, so the image is drawn from a GUI session without a window.
gui::show {
  foreach name $registers {
    gui::highlight_inst $name 1
  }
  foreach name $gates {
    gui::highlight_inst $name 0
  }
  save_image -resolution 2 -display_option {Layers/* false} -display_option {Instances/Physical/* false} \
    $out/6_final_gates.png
} false
