# Layout picture

# PICTURE_LEFS (technology LEF first), PICTURE_DEF and PICTURE_PNG name the
# views, the layout and the picture.
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Drop the supply grid and bumps from this session, since at the scale of the
# whole die they cover the cells and the display controls need the GUI.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  }
}

puts "Drawing $::env(PICTURE_DEF) to $::env(PICTURE_PNG)"
save_image -resolution [expr {[[$block getDieArea] dx] / 1600.0 / [$block getDbUnitsPerMicron]}] $::env(PICTURE_PNG)
