source flow/settings_common.tcl
source flow/settings_[env_or LEVEL chan].tcl

set view_dir $::env(VIEW_DIR)

read_kit_lefs
foreach lef [level_lefs] {
    read_lef $lef
}
read_db $build_dir/final.odb

# PHYSICAL-ONLY CELLS

# Masters without a signal pin (fill here; the flow places no decap or tap cells)
# hold no device that LVS compares, so both netlists leave them out.
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {$inst getMaster}]] {
    set signals 0
    foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {$signals == 0} {
        lappend physical [$master getName]
    }
}
set report [open $view_dir/physical_cells.txt w]
puts $report [lsort $physical]
close $report

# NETLISTS

write_verilog -remove_cells $physical $view_dir/$design.v
write_verilog -include_pwr_gnd -remove_cells $physical $view_dir/$design.pg.v
