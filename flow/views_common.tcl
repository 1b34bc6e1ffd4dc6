# ==============================================================================
# views_common.tcl                  Settings shared by the views and their checks
# ==============================================================================

set design    lochsa_sus
set views     [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "build/views"}]
set database  [expr {[info exists ::env(VIEWS_DB)] ? $::env(VIEWS_DB) : "build/lochsa_sus/7_recovered.odb"}]
set spef      [expr {[info exists ::env(VIEWS_SPEF)] ? $::env(VIEWS_SPEF) : "[file rootname $database].spef"}]
set corners   {ss tt ff}

# The Liberty files of a corner, the macro's last. With 'copies', each
# sequential library is read from its run-time copy whose clock gates pass
# the clock whatever their enables hold (Makefile, timing-libs), as sign-off
# reads them: with the kit's view, OpenSTA passes no clock through a gate
# whose test enable is held at 1, as the shift mode holds it.
proc view_libraries {corner {gates kit}} {
    switch $corner {
        ss      { set files $::env(SS_LIBS) }
        tt      { set files [string map {_SS_ _TT_} $::env(SS_LIBS)] }
        ff      { set files $::env(FF_LIBS) }
        default { error "unknown corner '$corner'" }
    }
    if {$gates eq "copies"} {
        set files [lmap file $files {
            if {[string match *_SEQ_* [file tail $file]]} {
                set file $::env(TIMING_LIB_DIR)/[file rootname [file tail $file]].lib
                if {![file exists $file]} {
                    error "no copy of the sequential library: $file"
                }
            }
            set file
        }]
    } elseif {$gates ne "kit"} {
        error "unknown library choice '$gates'"
    }
    lappend files $::env(MACRO_LIB)
    return $files
}
