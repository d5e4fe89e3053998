# CROSSING REGISTERS
# The result and register ports hold both ends of the CK_CORE to CK_HOST crossing. A fence
# at the south centre, between the table macros, keeps the two clock trees' leaves together.
set members {}
set member_area 0.0
foreach inst [$block getInsts] {
  if {[regexp [plan_pattern u_result] [$inst getName]] || [regexp [plan_pattern u_regs] [$inst getName]]} {
    lappend members $inst
    set master [$inst getMaster]
    set member_area [expr {$member_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set fence_area [expr {max($member_area / 0.5, 10000.0)}]
set fence_width [expr {min(sqrt(2 * $fence_area), $corridor - 100)}]
set fence_height [expr {$fence_area / $fence_width}]
set fence_x0 [expr {$centre_x - $fence_width / 2}]
set fence_y0 [expr {$core_y0 + 20}]

set region [odb::dbRegion_create $block crossing]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {round($fence_x0 * $dbu)}] [expr {round($fence_y0 * $dbu)}] \
  [expr {round(($fence_x0 + $fence_width) * $dbu)}] [expr {round(($fence_y0 + $fence_height) * $dbu)}]
set group [odb::dbGroup_create $region crossing]
foreach inst $members {
  $group addInst $inst
}
puts [format "crossing fence: %d cells in %.0f x %.0f um" [llength $members] $fence_width $fence_height]
