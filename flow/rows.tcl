# Placement rows

source $::env(BALLINA_FLOW_DIR)/outline.tcl

# Cut rows around the macros
# A row's NWell reaches past its cells' top or bottom edge, and the kit
# wants 1.8 um between NWells on different nets (SG13G2 design rules, 5.1
# NWell, NW.b1). With a 2 um halo, r07h's row under the candidate table
# ended 2.1 um below the macro, and an antenna cell there gave one NW.b1
# item (run r07h). The same halo let the cell rows beside the table run
# under the TopMetal1 strap that straddles its left edge, where pdngen
# stacked rail vias between the macro grid's Metal5 straps and their
# TopVia1 arrays: three TV1.b items and one M5.b (run r07h). Rows now stop
# 4 um from every macro edge; a trial floorplan of r07h's netlist then had
# no rail via under that strap beside the table (the rails end 0.14 um
# into it, PDN-0110) and no row within 4.38 um of a macro's top or bottom.
cut_rows -halo_width_x 4.0 -halo_width_y 4.0

# Remove rows from the notch
# Rows below the notch's top edge end at its left edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set edge_x [expr {round($notch_x0 * $dbu)}]
set edge_y [expr {round($notch_y1 * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $edge_y || [$box xMax] <= $edge_x} {
    continue
  }
  set site [$row getSite]
  set name [$row getName]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set orient [$row getOrient]
  set pitch [$row getSpacing]
  odb::dbRow_destroy $row
  set sites [expr {($edge_x - $x0) / $pitch}]
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $x0 $y0 $orient HORIZONTAL $sites $pitch
  }
}
