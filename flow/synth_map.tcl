set cell_lib $::env(CELL_LIB)
set out_dir $::env(SYNTH_OUT)
set period_ps [expr {round($::env(CLOCK_PERIOD_NS) * 1000)}]

set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
    lappend dont_use -dont_use $cell
}

set stat_libs [list -liberty $cell_lib]
foreach lib $::env(SRAM_LIBS) {
    lappend stat_libs -liberty $lib
}

# COARSE
hierarchy -check -top $::env(SYNTH_TOP)
synth -top $::env(SYNTH_TOP) -flatten -run :fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $::env(SYNTH_TOP) -run fine:check
chformal -remove
opt -purge

# REGISTER NAMES
# Flops are named after the RTL register they hold, so that equivalence matches them by name.
splitnets
yosys rename -wire t:*DFF*

# FLOPS
dfflibmap -liberty $cell_lib {*}$dont_use
opt

# LOGIC
# The delay-driven script with the period as target; buffering is left to placement.
setundef -zero
abc -script $::env(ABC_SCRIPT) -liberty $cell_lib {*}$dont_use -D $period_ps -constr $out_dir/abc.constr
splitnets
opt_clean -purge

# CONSTANTS AND FEEDTHROUGHS
hilomap -singleton -hicell {*}$::env(TIEHI_CELL) -locell {*}$::env(TIELO_CELL)
insbuf -buf {*}$::env(BUF_CELL)

# REPORTS
tee -o $out_dir/synth_check.txt check -assert -mapped
tee -o $out_dir/synth_stat.txt stat {*}$stat_libs

write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
