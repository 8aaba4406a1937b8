# stsr_top settings that name an eleventh spare cluster, which the placed
# layout lacks, so the floorplan check must fail on it

source $root/flow/stsr_top.cfg.tcl
lappend spare_clusters 10 406.08 114.0
