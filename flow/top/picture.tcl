source flow/top/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $bank_lef
read_def $::env(DEF)

# The mesh covers the whole die: a picture of the cells leaves it out, in this session only.
if {!$::env(PICTURE_POWER)} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      foreach wire [$net getSWires] {
        odb::dbSWire_destroy $wire
      }
    }
  }
}
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE)
