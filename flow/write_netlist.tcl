# Verilog netlist of a layout database
source [file join [file dirname [info script]] open.tcl]

# Cells without a signal pin (taps, fill) have no function to compare.
set physical_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    lappend physical_cells [$master getName]
  }
}

write_verilog -remove_cells [lsort -unique $physical_cells] $::env(OUTPUT_NETLIST)
