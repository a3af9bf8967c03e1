# WEST COLUMN BESIDE THE FIRST BANK
# Every CXL.mem pin stands beside the strip, so nothing belongs in the column above it. Its rows are taken
# out before they are cut around the partitions. With rows there, the APB port buffers were set down in it
# as the rows nearest the APB pins, and every APB wire then ran round the first bank.
set block [ord::get_db_block]
set west_box ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ($west_box eq "" || [[$inst getBBox] xMin] < [$west_box xMin])} {
    set west_box [$inst getBBox]
  }
}
set trimmed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < [$west_box yMin] || [$box xMin] >= [$west_box xMin]} continue
  set site [$row getSite]
  set step [$site getWidth]
  set x0 [expr {[$box xMin] + ([$west_box xMin] - [$box xMin] + $step - 1) / $step * $step}]
  set sites [expr {([$box xMax] - $x0) / $step}]
  set name [$row getName]
  set y0 [$box yMin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x0 $y0 $orient HORIZONTAL $sites $step
  incr trimmed
}
puts "West column: $trimmed rows start at the first bank"
