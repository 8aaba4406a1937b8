# laypnr settings for every layout session, sourced by flow/open.tcl once the
# design is loaded

# No cures for nets that neighbours disturb: no limit of the project asks for
# them, and over the tiles they cost thousands of buffers.
set_signoff_parts -noise_cures 0

# Setup repair works on every failing end, as OpenROAD's does, and not only
# on the worst one, so that an end out of reach does not stop the rest of
# the repair.
set_opt_config -close_reachable 1

# Long late nets get double width from M4 up during repair on global routes.
# The tiles' scan inputs needed it while they crossed the die from the west
# edge, and it stays for the other long nets of the top.
set_opt_config -wide_late_nets 2

# A level whose tree is built for balance alone (cts_timing_driven 0) has the
# tree builder leave the data paths out.
set cts_untimed_options {-no_timing}
