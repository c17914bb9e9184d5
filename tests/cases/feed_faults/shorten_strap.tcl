# A copy of a floorplan whose lowest VSS met5 strap stops 100 um short of the east die edge

read_db $::env(FEED_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set lowest ""
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} continue
    if {$lowest eq "" || [$box yMin] < [lindex $lowest 2]} {
      set lowest [list $swire $box [$box yMin]]
    }
  }
}
lassign $lowest swire box
set layer [$box getTechLayer]
set shape [list [$box xMin] [$box yMin] [expr {[$box xMax] - 100 * $dbu}] [$box yMax]]
set wire_type [$box getWireShapeType]
odb::dbSBox_destroy $box
odb::dbSBox_create $swire $layer {*}$shape $wire_type
write_db $::env(FEED_FAULTY)
