# Stage check on the placed tile with the kit's own SEQ Liberty in OpenSTA,
# which leaves the shift mode's gated registers unclocked
source flow/open.tcl
set ::env(GATE_LIBERTY) $platform/lib/NLDM
source flow/check_stage.tcl
