# ==============================================================================
# recover.tcl                       Leakage recovery by Vt swap on slack
# ==============================================================================

suppress_message STA 1212

# The FF release of the SIMPLE RVT library has arcs on the XOR, XNOR and HA
# cells that the TT release lacks. Every scene reports them once.
suppress_message STA 1111

set closed    [expr {[info exists ::env(CLOSED)] ? $::env(CLOSED) : "build/lochsa_sus/6_final.odb"}]
set recovered [expr {[info exists ::env(RECOVERED)] ? $::env(RECOVERED) : "build/lochsa_sus/7_recovered.odb"}]
set spef      [expr {[info exists ::env(CLOSED_SPEF)] ? $::env(CLOSED_SPEF) : "[file rootname $closed].spef"}]
set margin_ps [expr {[info exists ::env(RECOVER_MARGIN_PS)] ? $::env(RECOVER_MARGIN_PS) : 20.0}]
set modes     {func}
set corners   {tt ss ff}

# ------------------------------------------------------------------------------
# Libraries, database and corners
# ------------------------------------------------------------------------------

# The swap is judged in the func mode at each corner, in one session of
# corners as the flow's stages time the block: the corner's Liberty, the
# database, the routed extraction of the closed database and then the SDC.
# Run r09 judged on placement estimates, which read the long nets faster
# than extracted, and the recovered database lost 154 ps of setup at SS. A
# session of six scenes over both modes was tried on the routed database
# 5_2_route and read -52.4 ps of setup at SS and -149.2 ps of hold at FF
# where the flow and one session for each mode and corner read -34.5 ps and
# -9.3 ps: it left the reference pin's clock arrival out of the port budgets.
# The shift mode is not judged here (its setup has more than 5 ns of slack);
# the slack comparison and sign-off judge it on the recovered database.
set libraries [dict create \
    tt [string map {_SS_ _TT_} $::env(SS_LIBS)] \
    ss $::env(SS_LIBS) \
    ff $::env(FF_LIBS)]
define_corners {*}$corners
foreach corner $corners {
    foreach file [dict get $libraries $corner] {
        read_liberty -corner $corner $file
    }
    read_liberty -corner $corner $::env(MACRO_LIB)
}
read_db $closed

set db    [ord::get_db]
set block [ord::get_db_block]

# A swap keeps footprint, pins and wires, so the same extraction holds for
# the recovered database
if {![file exists $spef]} {
    error "no extraction of the closed database: $spef"
}
foreach corner $corners {
    read_spef -corner $corner $spef
}

set ::clock_tree_built 0
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        set ::clock_tree_built 1
    }
}
read_sdc constraints/lochsa_sus_func.sdc

# Drivers without parasitics, from the annotation report of every scene
proc unannotated {} {
    utl::redirectStringBegin
    report_parasitic_annotation
    set text [utl::redirectStringEnd]
    if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
        error "unread parasitic annotation report:\n$text"
    }
    return $count
}

proc measure {} {
    set begin [clock milliseconds]
    set missing [unannotated]
    if {$missing != $::unannotated_closed} {
        error "$missing drivers without parasitics, against $::unannotated_closed on the closed database"
    }
    set result {}
    foreach mode $::modes {
        foreach corner $::corners {
            set scene [sta::find_scene $corner]
            dict set result ${mode}_$corner [list \
                [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
                [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
        }
    }
    puts "    timing [expr {[clock milliseconds] - $begin}] ms"
    return $result
}

# Scenes that lose setup or hold slack against the closed database
proc losses {slack} {
    set lost {}
    dict for {scene values} $slack {
        lassign $values setup hold
        lassign [dict get $::baseline $scene] setup_closed hold_closed
        if {$setup < $setup_closed || $hold < $hold_closed} {
            lappend lost $scene
        }
    }
    return $lost
}

# Swapped cells on the paths that fall below the closed worst slack, and
# the swapped loads of their nets, whose input capacitance slows the path.
# Nets of more than 100 loads (clock, reset) are passed over, because one
# load more or less hardly moves them.
proc culprits {lost kept} {
    set found {}
    foreach scene $lost {
        lassign [dict get $::baseline $scene] setup_closed hold_closed
        foreach {delay limit} [list max $setup_closed min $hold_closed] {
            set ends [find_timing_paths -scenes [regsub {^[a-z]+_} $scene {}] -path_delay $delay -group_path_count 200 \
                -endpoint_path_count 1 -slack_max [sta::time_sta_ui [expr {$limit * 1e-12}]]]
            foreach end $ends {
                foreach pin [[$end path] pins] {
                    if {[$pin is_top_level_port]} {
                        continue
                    }
                    set inst [sta::sta_to_db_inst [$pin instance]]
                    foreach iterm [$inst getITerms] {
                        set net [$iterm getNet]
                        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}
                            || [llength [$net getITerms]] > 100} {
                            continue
                        }
                        foreach load [$net getITerms] {
                            set name [[$load getInst] getName]
                            if {[dict exists $kept $name]} {
                                dict set found $name 1
                            }
                        }
                    }
                }
            }
        }
    }
    return [dict keys $found]
}

set start_time [clock seconds]
set unannotated_closed [unannotated]
puts "closed database: $unannotated_closed drivers without parasitics in $spef"
set baseline [measure]
puts "baseline measured in [expr {[clock seconds] - $start_time}] s"

# ------------------------------------------------------------------------------
# Candidates
# ------------------------------------------------------------------------------

# Clock cells keep their Vt: clock gates, and every cell that drives a net
# of the clock network
proc clock_cell {inst} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        return 1
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        if {[[$iterm getNet] getSigType] eq "CLOCK"} {
            return 1
        }
        set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin ne "NULL" && [sta::is_clock $pin]} {
            return 1
        }
    }
    return 0
}

# The next higher Vt of a master, on the same footprint and pins
proc higher {master} {
    set name [$master getName]
    if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $name -> stem vt]} {
        return NULL
    }
    set next [$::db findMaster ${stem}[dict get {SL L L R} $vt]]
    if {$next eq "NULL" || [$next getWidth] != [$master getWidth] || [$next getHeight] != [$master getHeight]} {
        return NULL
    }
    foreach mterm [$master getMTerms] {
        if {[$next findMTerm [$mterm getName]] eq "NULL"} {
            return NULL
        }
    }
    return $next
}

# Worst setup slack over every scene at the outputs of an instance, in ps
proc instance_slack {inst} {
    set worst 1e30
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set worst [expr {min($worst, [get_property $pin slack_max] )}]
    }
    return $worst
}

set moves       [dict create SL->L 0 L->R 0]
set rejected    {}
set batch_limit 4000

# ------------------------------------------------------------------------------
# Swap passes
# ------------------------------------------------------------------------------

# A cell moved from SLVT to LVT in one pass can move on to RVT in the next
for {set pass 1} {$pass <= 3} {incr pass} {
    set candidates {}
    set clock_cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [dict exists $rejected [$inst getName]]} {
            continue
        }
        set next [higher $master]
        if {$next eq "NULL"} {
            continue
        }
        if {[clock_cell $inst]} {
            incr clock_cells
            continue
        }
        set slack [instance_slack $inst]
        if {$slack > $margin_ps} {
            lappend candidates [list $slack $inst $master $next]
        }
    }
    set candidates [lsort -real -decreasing -index 0 $candidates]
    puts [format "pass %d: %d candidates with more than %.0f ps of setup slack" $pass [llength $candidates] $margin_ps]
    if {![llength $candidates]} {
        break
    }

    # Largest slack first. Where a batch loses slack in a scene, its cells on
    # or beside the paths under the closed worst slack go back, and what is
    # left is measured again. A batch that still loses after eight rounds
    # goes back whole.
    set accepted 0
    for {set start 0} {$start < [llength $candidates]} {incr start $batch_limit} {
        set last [expr {min($start + $batch_limit, [llength $candidates]) - 1}]
        set kept {}
        foreach item [lrange $candidates $start $last] {
            lassign $item slack inst master next
            $inst swapMaster $next
            dict set kept [$inst getName] $item
        }
        set lost [losses [measure]]
        for {set round 1} {[llength $lost] && [dict size $kept] && $round <= 8} {incr round} {
            set culprits [culprits $lost $kept]

            # With no swapped cell on those paths, the half with less slack
            # goes back instead
            if {![llength $culprits]} {
                set names [dict keys $kept]
                set culprits [lrange $names [expr {[llength $names] / 2}] end]
            }
            foreach name $culprits {
                lassign [dict get $kept $name] slack inst master next
                $inst swapMaster $master
                dict unset kept $name
                dict set rejected $name 1
            }
            puts [format "  cells %5d to %5d: %d back for %s" $start $last [llength $culprits] [join $lost {, }]]
            set lost [losses [measure]]
        }
        if {[llength $lost]} {
            dict for {name item} $kept {
                lassign $item slack inst master next
                $inst swapMaster $master
                dict set rejected $name 1
            }
            set kept {}
        }
        dict for {name item} $kept {
            dict incr moves [expr {[string match *_SL [[lindex $item 2] getName]] ? "SL->L" : "L->R"}]
        }
        incr accepted [dict size $kept]
        puts [format "  cells %5d to %5d: %d kept, %d s" $start $last [dict size $kept] \
            [expr {[clock seconds] - $start_time}]]
    }
    puts [format "pass %d: %d cells swapped, %d s" $pass $accepted [expr {[clock seconds] - $start_time}]]
    if {!$accepted} {
        break
    }
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

set final [measure]
set lost [losses $final]

puts [format "%-12s %12s %12s %12s %12s" Scene "Setup (ps)" Recovered "Hold (ps)" Recovered]
foreach mode $modes {
    foreach corner $corners {
        lassign [dict get $baseline ${mode}_$corner] setup_closed hold_closed
        lassign [dict get $final ${mode}_$corner] setup hold
        puts [format "%-12s %12.3f %12.3f %12.3f %12.3f" ${mode}_$corner $setup_closed $setup $hold_closed $hold]
    }
}

set mix [dict create SLVT 0 LVT 0 RVT 0]
set cells 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    switch -regexp -- $name {
        {^(TAPCELL|FILLER|DECAP)} { continue }
        {_ASAP7_75t_SL$} { dict incr mix SLVT }
        {_ASAP7_75t_L$}  { dict incr mix LVT }
        {_ASAP7_75t_R$}  { dict incr mix RVT }
        default          { continue }
    }
    incr cells
}
puts [format "moves: %d SLVT to LVT, %d LVT to RVT, %d clock cells left alone" \
    [dict get $moves SL->L] [dict get $moves L->R] $clock_cells]
puts [format "mix: SLVT %.2f%%, LVT %.2f%%, RVT %.2f%% of %d cells" \
    [expr {100.0 * [dict get $mix SLVT] / $cells}] [expr {100.0 * [dict get $mix LVT] / $cells}] \
    [expr {100.0 * [dict get $mix RVT] / $cells}] $cells]

if {[llength $lost]} {
    error "the recovered database loses slack in $lost"
}

write_db $recovered
puts "wrote $recovered"

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

# Streamed as the final stage streams 6_final.gds, from a DEF and a run-time
# copy of the kit's .lyt that names every LEF by its full path

set stem [file rootname $recovered]
write_def $stem.def

set file [open $::env(PLATFORM_DIR)/KLayout/asap7.lyt]
set technology [read $file]
close $file
set lefs ""
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEF)] {
    append lefs "<lef-files>[file normalize $lef]</lef-files>"
}
regsub {<lef-files>.*?</lef-files>} $technology $lefs technology
set file [open $stem.lyt w]
puts -nonewline $file $technology
close $file

set ::env(GDS_ALLOW_EMPTY) fakeram.*
exec klayout -zz \
    -rd design_name=$::env(DESIGN) \
    -rd in_def=$stem.def \
    -rd in_files=$::env(GDS_FILES) \
    -rd seal_file= \
    -rd layer_map= \
    -rd out_file=$stem.gds \
    -rd tech_file=$stem.lyt \
    -r $::env(FLOW_HOME)/util/def2stream.py \
    > $stem.gds.log 2>@1
puts "wrote $stem.gds"

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The swap moves no wire, so the recovered database is extracted as the
# closed one is, for the slack comparison. Extraction drops the router's
# patches, so it comes after the DEF is written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stem.spef
