# Stage check on the placed tile with an SDC that names a missing port
source flow/open.tcl
set check_sdcs [list func tests/cases/flow_checks/unmatched_name.sdc]
source flow/check_stage.tcl
