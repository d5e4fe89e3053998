set out $::env(FLOW_OUT)

set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $out/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_def $out/6_final.def
set block [ord::get_db_block]

# CK_CORE TREE ABOVE THE LEAVES
# Nets from the CK_CORE port down through buffers, inverters and clock gates whose loads are all
# tree cells. A net that reaches a register or a macro clock pin is a leaf and stays grey.
set upper_nets {}
set tree_cells {}
set queue [list [[$block findBTerm CK_CORE] getNet]]
set seen [dict create]
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output NULL
    if {[regexp {__(clkbuf|clkinv|buf|inv)_[0-9]+$} $master]} {
      set output [$inst findITerm X]
      if {$output eq "NULL"} {
        set output [$inst findITerm Y]
      }
    } elseif {[regexp {__sdlclkp_[0-9]+$} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      set output [$inst findITerm GCLK]
    } else {
      set leaf 1
      continue
    }
    lappend tree_cells [$inst getName]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend queue [$output getNet]
    }
  }
  if {!$leaf} {
    lappend upper_nets [$net getName]
  }
}

# MACRO PORT GATES
set gates {}
foreach inst [$block getInsts] {
  if {[regexp {u_clk[01]_gate[./]u_cell$} [$inst getName]]} {
    lappend gates [$inst getName]
  }
}
if {[llength $gates] != 16} {
  error "[llength $gates] macro port gates in $out/6_final.def, not 16"
}
set gate_nets {}
foreach name $gates {
  set net [[[$block findInst $name] findITerm CLK] getNet]
  lappend gate_nets [$net getName]
}
set trunk {}
foreach name $tree_cells {
  if {[string match clock_core_* $name]} {
    lappend trunk $name
  }
}
puts "clock picture: [llength $upper_nets] nets above the leaves, [llength $trunk] trunk, tap and pad cells, [llength $gates] macro port gates"

# PICTURE
# Highlights are kept only by the GUI, so the image is drawn from a GUI session without a window.
# The nets into the macro port gates are drawn in the first colour, the rest of the tree above the
# leaves in the third. The second image shows the west end, u_ref0 and u_ref2 with their gates.
gui::show {
  foreach name $upper_nets {
    if {[lsearch -exact $gate_nets $name] < 0} {
      gui::highlight_net $name 2
    }
  }
  foreach name $gate_nets {
    gui::highlight_net $name 0
  }
  foreach name $trunk {
    gui::highlight_inst $name 1
  }
  foreach name $gates {
    gui::highlight_inst $name 0
  }
  save_image -resolution 2 -display_option {Layers/* false} -display_option {Instances/Physical/* false} \
    $out/6_final_clock.png
  save_image -resolution 0.6 -area {0 0 1200 1363} -display_option {Layers/* false} \
    -display_option {Instances/Physical/* false} $out/6_final_clock_zoom.png
} false
