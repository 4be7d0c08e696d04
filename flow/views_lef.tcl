source flow/settings_common.tcl
source flow/settings_[env_or LEVEL chan].tcl

set view_lef $::env(VIEW_LEF)
set flow_lef [env_or FLOW_LEF ""]

read_kit_lefs
foreach lef [level_lefs] {
    read_lef $lef
}
read_db $build_dir/final.odb

# ABSTRACT

# A level whose flow writes an abstract hands over that one, the view that the level
# above was built with. Otherwise each layer that the block uses is obstructed whole,
# as in the partition's abstract.
if {$flow_lef ne ""} {
    file copy -force $flow_lef $view_lef.abstract
} else {
    write_abstract_lef -bloat_occupied_layers $view_lef.abstract
}

# PIN ANTENNA DATA

proc has_antenna_data {lef} {
    set channel [open $lef]
    set found [regexp -line {^\s*ANTENNA(GATE|DIFF)AREA\s} [read $channel]]
    close $channel
    return $found
}

# A partition's own abstract from before the annotation is annotated here by the same
# procedure. At the top, the partition's pins count the gates behind them, so the
# partition's annotated view is among the cell views.
if {[has_antenna_data $view_lef.abstract]} {
    puts "pin antenna data: kept from $flow_lef"
    file rename -force $view_lef.abstract $view_lef
} elseif {[file exists flow/lef_antenna.tcl]} {
    source flow/lef_antenna.tcl
    set cell_views [list $::cell_lef {*}[lmap sram $::srams {sram_view $sram .lef}] {*}[env_or ANTENNA_LEFS ""]]
    annotate_lef_antenna $view_lef.abstract $view_lef $cell_views
    file delete $view_lef.abstract
} else {
    puts "note: flow/lef_antenna.tcl not found, $view_lef has no pin antenna data"
    file rename -force $view_lef.abstract $view_lef
}
