# The die is the outline frozen with the RTL. Beside it the sizing from the synthesized netlist is reported:
# standard cells, the hold-buffer budget and the macros' LEF outlines filling the core to the planned
# utilization, in a 3:2 rectangle.
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

set utilization $::env(PARTITION_UTILIZATION)
set aspect $::env(PARTITION_ASPECT)
set hold_budget $::env(PARTITION_HOLD_BUDGET_UM2)
set margin $::env(PARTITION_MARGIN_UM)
set core_area [expr { ($cell_area + $hold_budget + $macro_area) / $utilization }]

# die height H from (aspect * H - 2 margin) (H - 2 margin) = core area, on whole rows and sites
set row 0.27
set site 0.054
set b [expr { 2.0 * $margin * ($aspect + 1.0) }]
set c [expr { 4.0 * $margin * $margin - $core_area }]
set height [expr { ($b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect) }]
set height [expr { ceil($height / $row) * $row }]
set width [expr { round($aspect * $height / $site) * $site }]
puts "outline: sized from the netlist [format %.3f $width] x [format %.3f $height] um"
lassign $::env(PARTITION_DIE_UM) width height
set core_width [expr { $width - 2.0 * $margin }]
set core_height [expr { $height - 2.0 * $margin }]

puts "outline: standard cells [format %.1f $cell_area] um2 + hold budget [format %.1f $hold_budget] um2\
  + macros [format %.1f $macro_area] um2 = [format %.1f [expr { $cell_area + $hold_budget + $macro_area }]] um2"
puts "outline: at [format %.0f [expr { 100 * $utilization }]]% the core needs [format %.1f $core_area] um2"
puts "outline: die [format %.3f $width] x [format %.3f $height] um (aspect [format %.3f [expr { $width / $height }]]),\
  core [format %.3f $core_width] x [format %.3f $core_height] um inside a [format %.2f $margin] um margin,\
  [format %.1f [expr { 100 * ($cell_area + $hold_budget + $macro_area) / ($core_width * $core_height) }]]% utilized"

set ::env(DIE_AREA) [list 0 0 $width $height]
set ::env(CORE_AREA) [list $margin $margin [expr { $width - $margin }] [expr { $height - $margin }]]
