# Stage check on the placed tile with an SDC that leaves an output untimed
source flow/open.tcl
set check_sdcs [list func tests/cases/flow_checks/unconstrained_endpoint.sdc]
source flow/check_stage.tcl
