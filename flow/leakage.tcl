# LEAKAGE OF ONE LEVEL
# Standard-cell leakage of a level's final netlist at the typical corner, the corner of the sign-off's power,
# with the macros (the SRAM in the bank, the banks' views at the top) apart. Leakage needs no activity; the
# timer's default activity only picks the state of each cell. Not part of the sign-off: the delay-cell census
# reports it beside the cells that cost it.
foreach lib $::env(LEAKAGE_LIBS) {
  read_liberty $lib
}
read_verilog $::env(LEAKAGE_NETLIST)
link_design $::env(LEAKAGE_DESIGN)
set report $::env(LEAKAGE_OUT)
report_power -digits 6 > $report

set cells 0.0
set macros ""
set stream [open $report]
while {[gets $stream line] >= 0} {
  if {[regexp {^(Sequential|Combinational|Clock|Macro)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
    if {$group eq "Macro"} {
      set macros $leakage
    } else {
      set cells [expr {$cells + $leakage}]
    }
  }
}
close $stream
if {$macros eq ""} {
  error "leakage: no Macro row in $report"
}
puts [format "leakage: %s standard cells %.1f uW, macros apart %.1f uW (typical corner)" \
  $::env(LEAKAGE_DESIGN) [expr {$cells * 1e6}] [expr {$macros * 1e6}]]
