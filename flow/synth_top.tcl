yosys -import

set out_dir $::env(SYNTH_OUT)
file mkdir $out_dir

# LIBRARIES
read_liberty -lib -overwrite -setattr liberty_cell $::env(CELL_LIB)
foreach lib $::env(SRAM_LIBS) {
    read_liberty -lib -overwrite -setattr liberty_cell $lib
}

# SOURCES
# The partition is hardened on its own, so only its ports are read here.
set blackboxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
    lappend blackboxes --blackboxed-module $module
}
read_slang --top $::env(SYNTH_TOP) -D OFDR_TAPS=$::env(TAPS) {*}$blackboxes {*}$::env(RTL_FILES)
setattr -unset init

# PARTITION RESET SYNCHRONIZERS
# The four are equal, and synthesis would merge them into one register that drives
# every partition's reset across the die; the plan gives each partition its own, so
# their flops are kept apart. The RTL frontend has already flattened the design.
select -assert-count 8 {c:$driver$g_chan_reset*}
setattr -set keep 1 {c:$driver$g_chan_reset*}

# The black box carries the partition's default TAPS, and netlist readers take no parameters.
foreach module $::env(SYNTH_BLACKBOXES) {
    setparam -unset TAPS t:$module
}

set constr [open $out_dir/abc.constr w]
puts $constr "set_driving_cell sg13g2_buf_4"
puts $constr "set_load 10.0"
close $constr

source [file join [file dirname [info script]] synth_map.tcl]
