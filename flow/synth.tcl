# ==============================================================================
# synth.tcl                         Yosys synthesis to ASAP7 cells
# ==============================================================================

yosys -import

set results $::env(RESULTS)
set period  $::env(CLOCK_PERIOD_PS)

set dont_use {}
foreach pattern $::env(SYNTH_DONT_USE) {
    lappend dont_use -dont_use $pattern
}

set liberty {}
foreach lib $::env(SYNTH_LIBS) {
    lappend liberty -liberty $lib
}

# ------------------------------------------------------------------------------
# Read
# ------------------------------------------------------------------------------

foreach lib $::env(SYNTH_LIBS) {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}
read_liberty -overwrite -setattr liberty_cell -lib $::env(MACRO_LIB)

foreach file $::env(RTL_FILES) {
    read_verilog -defer -sv $file
}
hierarchy -check -top $::env(DESIGN)

# ------------------------------------------------------------------------------
# Generic synthesis
# ------------------------------------------------------------------------------

# Booth multipliers here and five rounds of delay mapping below took the
# worst slack at zero wire load from -120 ps to +52 ps, for 12% more area
synth -top $::env(DESIGN) -flatten -noabc -booth \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# Name every register cell after the signal that it holds
yosys rename -wire
opt -purge

# ------------------------------------------------------------------------------
# Flops
# ------------------------------------------------------------------------------

# DFFHQNx1 alone, because it is the only flop with a scan twin (SDFHx1)
dfflibmap -liberty $::env(SYNTH_FLOP_LIB) {*}$dont_use
opt
setundef -zero

# ------------------------------------------------------------------------------
# Logic
# ------------------------------------------------------------------------------

set constraints $results/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $::env(SYNTH_BUFFER)"
puts $file "set_load 3.898"
close $file

set rounds {}
for {set round 0} {$round < 5} {incr round} {
    lappend rounds &st &syn2 "&if -g -K 6" &synch2 &nf
}
set script "+[join [list "&get -n" &st &dch &nf {*}$rounds &put \
    "buffer -c" topo "stime -c" "upsize -c" "dnsize -c"] {;}]"
abc -script $script -D $period -constr $constraints {*}$liberty {*}$dont_use

splitnets
opt_clean -purge
hilomap -singleton -hicell $::env(TIE_HI_CELL) H -locell $::env(TIE_LO_CELL) L
insbuf -buf $::env(SYNTH_BUFFER) A Y

# ------------------------------------------------------------------------------
# Reports and netlist
# ------------------------------------------------------------------------------

tee -o $results/reports/1_synth_check.txt check -assert -mapped
tee -o $results/reports/1_synth_stat.txt stat {*}$liberty -liberty $::env(MACRO_LIB)

write_verilog -noattr -noexpr -nohex -nodec $results/1_synth.v
