# ==============================================================================
# views_sdc.tcl                     Stand-alone constraints of one mode
# ==============================================================================

suppress_message STA 1212

# The FF release of the SIMPLE RVT library has arcs on the XOR, XNOR and HA
# cells that the TT release lacks. Every corner reports them once.
suppress_message STA 1111

set mode    $::env(VIEW_MODE)
set source  constraints/$::env(DESIGN)_$mode.sdc
source flow/views_common.tcl

# ------------------------------------------------------------------------------
# Libraries, database and extraction
# ------------------------------------------------------------------------------

# All three corners are loaded, so that the port delays refer to the register
# nearest the mean clock arrival at every corner.
#
# The clock gates' arcs are read from the run-time copies without their when
# condition (Makefile, timing-libs), as sign-off reads them. With the kit's
# view, OpenSTA passes no clock through a gate whose test enable the shift
# mode holds at 1, so the mean clock arrival of that mode would leave out
# every gated register and the shift constraints would refer to the wrong
# register.
define_corners {*}$corners
foreach corner $corners {
    foreach file [view_libraries $corner copies] {
        read_liberty -corner $corner $file
    }
}

read_db $::env(VIEWS_DB)
foreach corner $corners {
    read_spef -corner $corner $::env(VIEWS_SPEF)
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Clocks are propagated once the clk port drives a tree
set ::clock_tree_built 0
foreach iterm [[[[ord::get_db_block] findBTerm clk] getNet] getITerms] {
    if {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        set ::clock_tree_built 1
    }
}
read_sdc $source

# write_sdc gives the port delays as numbers against the reference register,
# with no call to the sign-off helper, but leaves the units out. The units of
# the source are put back in front.
set output $::env(VIEWS)/$::env(DESIGN)_$mode.sdc
write_sdc -no_timestamp $output

set file [open $source]
set text [read $file]
close $file
if {![regexp -line {^set_units .*$} $text units]} {
    error "$source sets no units"
}

set file [open $output]
set text [read $file]
close $file
if {[regexp {source |at_mean_arrival|mean_clock_arrival} $text]} {
    error "$output still calls the sign-off helper"
}
set file [open $output w]
puts $file $units
puts -nonewline $file $text
close $file
