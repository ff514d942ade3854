source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(PICTURE_DEF)

# supply straps and the M9 supply pins hide the cells, so drop them from this copy
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    foreach port [$net getBTerms] {
      foreach pin [$port getBPins] { odb::dbBPin_destroy $pin }
    }
  }
}

save_image -resolution 0.25 $::env(PICTURE)
