# Stage check on the placed tile with the VDD pin of one flop taken off its net
source flow/open.tcl

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}

source flow/check_stage.tcl
