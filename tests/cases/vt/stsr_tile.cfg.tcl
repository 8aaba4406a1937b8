# stsr_tile settings under which Vt recovery swaps every LVT cell with no
# timing between the batches, so that its result breaks setup
source $root/flow/stsr_tile.cfg.tcl
set vt_candidate_slack -1e9
set vt_batch_modes {}
