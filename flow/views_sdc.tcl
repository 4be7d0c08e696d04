source flow/settings_common.tcl
source flow/settings_[env_or LEVEL chan].tcl

set corner $::env(CORNER)
read_design_views $corner
read_db $build_dir/final.odb
read_spef $::env(VIEW_SPEF)

# The port budgets refer to the register nearest the mean clock arrival, which the
# constraints find on the routed tree of this corner, as sign-off does. The written
# file names that register, so it no longer needs the sign-off helper that the
# constraints source.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 6 $::env(VIEW_OUT)
