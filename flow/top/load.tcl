source flow/top/settings.tcl
source flow/top/geometry.tcl
set build $::env(TOP_LAYOUT)

foreach lib $cell_libs {
  read_liberty $lib
}
read_liberty $bank_lib
read_db $build/$previous.odb
read_sdc $::env(TOP_SDC)
set_dont_use $DONT_USE_CELLS

# WIRES
# The platform gives M8 and M9 no resistance; these are the extraction rules' values.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
