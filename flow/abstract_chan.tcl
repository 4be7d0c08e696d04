source flow/settings_common.tcl
source flow/settings_chan.tcl
source flow/lef_antenna.tcl

# One corner per session: with several loaded, the fast view takes the slow
# corner's clock-to-output and hides hold misses at the top.
set corner [env_or CORNER slow]
read_kit_lefs
read_kit_libs $corner
read_db $build_dir/final.odb
set_kit_rc

# The driving cell of the ports would be counted into every arc of the model, and
# the top derates the model's arcs itself, so both commands are skipped while the
# SDC is read.
rename set_driving_cell sdc_set_driving_cell
rename set_timing_derate sdc_set_timing_derate
proc set_driving_cell {args} {}
proc set_timing_derate {args} {}
set ::clock_tree_built 1
read_sdc $func_sdc
rename set_driving_cell {}
rename set_timing_derate {}
rename sdc_set_driving_cell set_driving_cell
rename sdc_set_timing_derate set_timing_derate
set_propagated_clock [all_clocks]

# The model's arcs carry the partition's own clock tree from its clock pin.
read_spef $build_dir/final.$corner.spef
write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/$design.$corner.lib

# Each routing layer is obstructed whole, so that the top routes over the partition
# only on TopMetal1 and above.
if {$corner eq "slow"} {
    # KLayout reads every LEF beside the DEF when it streams the GDS, so the bare
    # abstract is not left there as a second ofdr_chan.
    write_abstract_lef -bloat_occupied_layers $build_dir/$design.bare.tmp
    annotate_lef_antenna $build_dir/$design.bare.tmp $build_dir/$design.lef [list $::cell_lef]
    file delete $build_dir/$design.bare.tmp
}
