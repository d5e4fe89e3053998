read_db $::env(DATABASE)
set db [ord::get_db]
set block [ord::get_db_block]
set fault $::env(FAULT)

proc place_beside {inst anchor} {
  lassign [$anchor getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Puts a new cell between a net and one of its input pins.
proc insert_before {iterm master name} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set inst [odb::dbInst_create $block $master $name]
  set new_net [odb::dbNet_create $block ${name}_net]
  $iterm disconnect
  $iterm connect $new_net
  [$inst findITerm A] connect $net
  set output [$inst findITerm X]
  if {$output eq "NULL"} {
    set output [$inst findITerm Y]
  }
  $output connect $new_net
  place_beside $inst [$iterm getInst]
  return $inst
}

# HOLD CELLS
# Delay cells with the hold repair's names in front of scan data pins, far past the share.
if {$fault eq "hold-cells"} {
  set master [$db findMaster sky130_fd_sc_hd__dlygate4sd3_1]
  set count 0
  foreach inst [$block getInsts] {
    set scan_data [$inst findITerm SCD]
    if {$scan_data eq "NULL" || [$scan_data getNet] eq "NULL"} {
      continue
    }
    insert_before $scan_data $master hold9[format %05d $count]
    incr count
    if {$count >= $::env(COUNT)} {
      break
    }
  }
  puts "$count delay cells added before scan data pins"
}

# CLOCK DELAY
# A chain of small clock buffers in front of one CK_CORE register, well past the skew limit.
if {$fault eq "clock-delay"} {
  set master [$db findMaster sky130_fd_sc_hd__clkbuf_1]
  set target ""
  foreach inst [$block getInsts] {
    if {[regexp {^u_correlator[./]} [$inst getName]] && [$inst findITerm SCD] ne "NULL"} {
      set target $inst
      break
    }
  }
  if {$target eq ""} {
    error "no CK_CORE register found under u_correlator"
  }
  set clock_pin [$target findITerm CLK]
  for {set k 0} {$k < $::env(COUNT)} {incr k} {
    insert_before $clock_pin $master skew_delay_$k
  }
  puts "$::env(COUNT) clock buffers added before [$target getName]"
}

# CLOCK INVERSION
# One inverter in front of a CK_CORE register's clock pin, which then takes the falling edge.
if {$fault eq "clock-invert"} {
  set master [$db findMaster sky130_fd_sc_hd__clkinv_4]
  set target ""
  foreach inst [$block getInsts] {
    if {[regexp {^u_correlator[./]} [$inst getName]] && [$inst findITerm SCD] ne "NULL"} {
      set target $inst
      break
    }
  }
  if {$target eq ""} {
    error "no CK_CORE register found under u_correlator"
  }
  insert_before [$target findITerm CLK] $master clock_invert
  puts "one inverter added before [$target getName]"
}

# GATE CLOCK SLEW
# The cell that drives one clock gate's clock net becomes a clkbuf_1, far too weak for the net.
if {$fault eq "gate-slew"} {
  set master [$db findMaster sky130_fd_sc_hd__clkbuf_1]
  set target ""
  foreach inst [$block getInsts] {
    if {[string match *__sdlclkp_* [[$inst getMaster] getName]]} {
      set target $inst
      break
    }
  }
  if {$target eq ""} {
    error "no clock gate found"
  }
  set driver ""
  foreach iterm [[[$target findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [[$driver getMaster] getName] ne "sky130_fd_sc_hd__clkbuf_16"} {
    error "the clock net of [$target getName] has no clkbuf_16 driver"
  }
  $driver swapMaster $master
  puts "[$driver getName] before [$target getName] is now a clkbuf_1"
}

# GATE BELOW ONE INVERTER
# An inverter in front of one clock gate's clock pin and another behind its output, so that its
# registers keep their edge while the gate's latch sees the inverted clock.
if {$fault eq "gate-invert"} {
  set master [$db findMaster sky130_fd_sc_hd__clkinv_4]
  set pattern [expr {[info exists ::env(GATE_PATTERN)] ? $::env(GATE_PATTERN) : {}}]
  set target ""
  foreach inst [$block getInsts] {
    if {[string match *__sdlclkp_* [[$inst getMaster] getName]] && [regexp $pattern [$inst getName]]} {
      set target $inst
      break
    }
  }
  if {$target eq ""} {
    error "no clock gate found"
  }
  insert_before [$target findITerm CLK] $master gate_invert_in
  set output [$target findITerm GCLK]
  set gated_net [$output getNet]
  set inverter [odb::dbInst_create $block $master gate_invert_out]
  set new_net [odb::dbNet_create $block gate_invert_out_net]
  $output disconnect
  $output connect $new_net
  [$inverter findITerm A] connect $new_net
  [$inverter findITerm Y] connect $gated_net
  place_beside $inverter $target
  puts "[$target getName] now sits between two inverters"
}

write_db $::env(OUT)
