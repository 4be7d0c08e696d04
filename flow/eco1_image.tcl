source flow/settings_common.tcl

read_kit_lefs
foreach lef [env_or IMAGE_LEFS ""] {
    read_lef $lef
}
read_db $::env(IMAGE_DB)

# A view 60 by 40 um around the new cells, whose names the picture shows.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set xs {}
set ys {}
foreach inst [$block getInsts] {
    if {[string match eco1_cell_* [$inst getName]]} {
        set box [$inst getBBox]
        lappend xs [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]
        lappend ys [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]
    }
}
set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
save_image -area [list [expr {$x - 30}] [expr {$y - 20}] [expr {$x + 30}] [expr {$y + 20}]] -width 1200 $::env(IMAGE_PNG)
