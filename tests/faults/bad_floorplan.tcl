# Damaged floorplan

# Read the placed design
# BALLINA_ODB names the placed database, BALLINA_BAD the damaged copy.
read_db $::env(BALLINA_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Flip a trace macro
# Its pins then face the macro above instead of its channel.
set macro [$block findInst u_core.u_trace0.u_macro]
$macro setPlacementStatus PLACED
$macro setOrient MX
$macro setPlacementStatus FIRM

# Close the seam of the back-to-back pair to release 1.0's 1.86 um
set upper [$block findInst u_core.u_trace1.u_macro]
set lower [$block findInst u_core.u_trace2.u_macro]
$upper setPlacementStatus PLACED
$upper setLocation [[$upper getBBox] xMin] [expr {[[$lower getBBox] yMax] + round(1.86 * $dbu)}]
$upper setPlacementStatus FIRM

# Move a cell into the notch
set cell [lindex [$block getInsts] 5000]
$cell setLocation [expr {2000 * $dbu}] [expr {600 * $dbu}]

# Route a signal net over TopMetal1
# The check then also holds utilization to the routed tolerance, since the
# design now has a wire, and fails it.
set net ""
foreach candidate [$block getNets] {
  if {![$candidate isSpecial] && [$candidate getSigType] eq "SIGNAL" && [llength [$candidate getITerms]] >= 2} {
    set net $candidate
    break
  }
}
set old_wire [$net getWire]
if {$old_wire ne "NULL" && $old_wire ne ""} {
  odb::dbWire_destroy $old_wire
}
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer TopMetal1] ROUTED
$encoder addPoint [expr {1000 * $dbu}] [expr {1500 * $dbu}]
$encoder addPoint [expr {1100 * $dbu}] [expr {1500 * $dbu}]
$encoder end
puts "bad_floorplan: flipped u_trace0, closed the T1 to T2 seam to 1.86 um, moved [$cell getName] into the notch, routed [$net getName] on TopMetal1"
write_db $::env(BALLINA_BAD)
