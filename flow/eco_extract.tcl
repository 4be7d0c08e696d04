source flow/settings_common.tcl
source flow/settings_[env_or LEVEL chan].tcl

# Extraction drops the router's patches from the database, so it runs in a session of
# its own that writes only the parasitics.
read_design_views slow
read_db $build_dir/[env_or ECO_IN 7_route].odb

# SLOW AND FAST PARASITICS

# The kit's rules are nominal; the corners scale their capacitance as sign-off does.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $build_dir/[env_or ECO_OUT 8_eco]_slow.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $build_dir/[env_or ECO_OUT 8_eco]_fast.spef
