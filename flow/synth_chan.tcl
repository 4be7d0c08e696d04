yosys -import

set out_dir $::env(SYNTH_OUT)
file mkdir $out_dir

# LIBRARIES
read_liberty -lib -overwrite -setattr liberty_cell $::env(CELL_LIB)
foreach lib $::env(SRAM_LIBS) {
    read_liberty -lib -overwrite -setattr liberty_cell $lib
}

# SOURCES
read_slang --top $::env(SYNTH_TOP) -D OFDR_TAPS=$::env(TAPS) {*}$::env(RTL_FILES)
setattr -unset init

set constr [open $out_dir/abc.constr w]
puts $constr "set_driving_cell sg13g2_buf_4"
puts $constr "set_load 10.0"
close $constr

source [file join [file dirname [info script]] synth_map.tcl]
