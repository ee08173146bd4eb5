read_db $::env(HANDOFF_ODB)

# SUPPLY PINS
# At the top the grid leaves its supply pins as slivers at the die edge. They are replaced by the straps on the named
# layers, so that the chip's grid can land on them. The database is not written back.
set block [ord::get_db_block]
set layers $::env(HANDOFF_SUPPLY_LAYERS)
if {[llength $layers]} {
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
      set bpin [odb::dbBPin_create $bterm]
      set straps 0
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} continue
          set layer [$box getTechLayer]
          if {[$layer getName] ni $layers} continue
          odb::dbBox_create $bpin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          incr straps
        }
      }
      if {!$straps} {
        error "no strap of [$net getName] on $layers"
      }
      $bpin setPlacementStatus FIRM
      puts "[$bterm getName]: $straps straps on $layers"
    }
  }
}

# ABSTRACT
# Every layer in use is blocked over the whole outline.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
