# EAST COLUMN BESIDE THE SNOOP ENGINE
# Only the snp_ wires cross this column, because their port flops sit inside the snoop engine. A soft blockage
# keeps the strip's logic out of it and still lets repair put buffers there.
set block [ord::get_db_block]
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ilex_snoop"} continue
  set box [$inst getBBox]
  set column [odb::dbBlockage_create $block [$box xMax] [$box yMin] [$die xMax] [$die yMax]]
  $column setSoft
}
