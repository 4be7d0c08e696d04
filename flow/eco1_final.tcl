source flow/settings_common.tcl
source flow/settings_top.tcl
source flow/clock.tcl

set eco_dir [env_or ECO_DIR build/ofdr_top_eco1]

read_design_views slow
read_db $eco_dir/eco.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# DATABASE AND NETLIST

write_stage $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog -remove_cells $fill_cells $eco_dir/final.v

# PARASITICS

# As for the routed top: nominal rules, with the slow and fast capacitance scaled by
# 1.12 and 0.88 as sign-off scales them.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $eco_dir/final.typ.spef
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $eco_dir/final.slow.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $eco_dir/final.fast.spef
read_spef $eco_dir/final.slow.spef
write_stage_report $eco_dir/final.rpt
report_checks -path_delay max -group_path_count 10 -digits 3 > $eco_dir/final_paths.rpt
report_checks -path_delay min_max -through [get_pins eco1_cell_*/X] -digits 3 > $eco_dir/final_eco_paths.rpt
