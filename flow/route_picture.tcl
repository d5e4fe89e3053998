set kit $::env(PDK_ROOT)/sky130A/libs.ref
set out $::env(FLOW_OUT)

set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $out/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_def $out/6_final.def

# Signal and clock wires over the cells and macros; grid, fill and taps hidden
save_image -resolution 4 -display_option {Instances/Physical/* false} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $out/6_final.png
