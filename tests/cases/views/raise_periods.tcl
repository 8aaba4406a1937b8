# Period raising of the timing views on the model that argv names, with a
# period check inside for each clock of stsr_top
set root [file dirname [file dirname [file dirname [file dirname [file normalize [info script]]]]]]
source $root/flow/model_periods.tcl
raise_model_periods [lindex $argv 0] {clk 936.00940 clk_reg 700.00000}
