source flow/settings_common.tcl
source flow/settings_top.tcl

read_kit_lefs
read_partition_lef
read_db $build_dir/2_floorplan.odb

# SUPPLY NETS

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID

# Metal1, Metal5 and TopMetal2 all run horizontally, so the vertical TopMetal1
# straps over the arm and both channels join them. One strap pair is centred in
# each 40 um channel, which also powers the clock trunk buffers there.
set block [ord::get_db_block]
set partition_width [expr {double([[[$block findInst u_chan0] getMaster] getWidth]) / [$block getDbUnitsPerMicron]}]
set pair_width [expr {2 * $topmetal1_strap_width + $topmetal1_strap_spacing}]
set channel_offset [expr {$partition_width + ($channel_width - $pair_width) / 2}]
set topmetal1_offset [expr {fmod($channel_offset, $topmetal1_strap_pitch)}]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_strap_width -pitch $topmetal1_strap_pitch \
    -spacing $topmetal1_strap_spacing -offset $topmetal1_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $topmetal2_strap_width -pitch $topmetal2_strap_pitch \
    -offset [expr {$topmetal2_strap_pitch / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM GRID

set sram_masters {}
set partition_masters {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![$inst isBlock]} {
        continue
    }
    if {$master eq $partition} {
        lappend partition_masters $master
    } elseif {$master ni $sram_masters} {
        lappend sram_masters $master
    }
}
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $metal5_strap_width -pitch $metal5_strap_pitch -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# PARTITION CONNECTIONS

# The partitions' supply pins are their TopMetal1 straps; the top's TopMetal2 straps
# cross them and only vias are added.
define_pdn_grid -name partition -macro -cells [lsort -unique $partition_masters] -voltage_domains CORE \
    -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen

# CHECKS

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $build_dir/3_pdn_$net.rpt
}

write_stage $build_dir/3_pdn.odb
