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
set guard_ps  [expr {[info exists ::env(RECOVER_GUARD_PS)] ? $::env(RECOVER_GUARD_PS) : 20.0}]
set sessions  [expr {[info exists ::env(RECOVER_SESSIONS)] ? $::env(RECOVER_SESSIONS) : 6}]
set rounds    [expr {[info exists ::env(RECOVER_ROUNDS)] ? $::env(RECOVER_ROUNDS) : 8}]
set corners   {tt ss ff}
set scenes    {}
foreach mode {func shift} {
    foreach corner $corners {
        lappend scenes [list $mode $corner]
    }
}
set work_dir [file rootname $recovered]_scenes
file mkdir $work_dir

# A swap keeps footprint, pins and wires, so the same extraction holds for
# the recovered database
if {![file exists $spef]} {
    error "no extraction of the closed database: $spef"
}

# ------------------------------------------------------------------------------
# Scenes in sessions of their own
# ------------------------------------------------------------------------------

# Each mode and corner is timed as sign-off times it, in an OpenROAD session
# of its own: the corner's Liberty, the database, its extraction and then
# the mode's SDC (scene_timing.tcl). One session of several corners read TT
# about 0.5 ps apart from this, and one session of several modes left the
# reference pin's clock arrival out of the port budgets. The result holds
# each scene's worst setup and hold slack and a file of the cells on the
# paths under the bounds.
proc time_scenes {db tag bounds} {
    set result {}
    set script [file normalize flow/scene_timing.tcl]
    for {set start 0} {$start < [llength $::scenes]} {incr start $::sessions} {
        set running {}
        foreach scene [lrange $::scenes $start [expr {$start + $::sessions - 1}]] {
            lassign $scene mode corner
            set ::env(SCENE_DB)     $db
            set ::env(SCENE_SPEF)   $::spef
            set ::env(SCENE_MODE)   $mode
            set ::env(SCENE_CORNER) $corner
            set ::env(SCENE_CELLS)  $::work_dir/${tag}_${mode}_$corner.cells
            array unset ::env SCENE_BOUNDS
            array unset ::env SCENE_MARGINS
            lassign $bounds kind values
            if {$kind eq "margins"} {
                set ::env(SCENE_MARGINS) $values
            } else {
                set ::env(SCENE_BOUNDS) [dict get $values ${mode}_$corner]
            }
            lappend running [list $scene [open "|openroad -no_init -no_splash -exit -threads 1 $script 2>@1" r]]
        }
        foreach item $running {
            lassign $item scene pipe
            lassign $scene mode corner
            set text [read $pipe]
            set failed [catch {close $pipe}]
            set log $::work_dir/${tag}_${mode}_$corner.log
            set channel [open $log w]
            puts -nonewline $channel $text
            close $channel
            set found 0
            foreach line [split $text \n] {
                if {[regexp {^SCENE (\S+) (\S+) (\S+) (\S+)$} $line -> m c setup hold] && $m eq $mode && $c eq $corner} {
                    dict set result ${mode}_$corner [list $setup $hold $::work_dir/${tag}_${mode}_$corner.cells]
                    set found 1
                }
                if {[regexp {^UNANNOTATED (\d+)$} $line -> count] && $count != $::unannotated_closed} {
                    error "$count drivers without parasitics in $mode at $corner, against $::unannotated_closed on the closed database"
                }
            }
            if {$failed || !$found || ![string match "*SCENE DONE*" $text]} {
                error "no slack of $mode at $corner for $db (see $log)"
            }
        }
    }
    return $result
}

proc read_cells {file} {
    set channel [open $file]
    set names [split [string trim [read $channel]] \n]
    close $channel
    return $names
}

# ------------------------------------------------------------------------------
# Libraries, database and corners
# ------------------------------------------------------------------------------

# The search judges each batch in the func mode at every corner, in one
# session of corners as the flow's stages time the block, on the routed
# extraction of the closed database. It keeps clear of the cells on every
# scene's paths within RECOVER_GUARD_PS of that scene's worst slack, and the
# result is then judged scene by scene in sessions of their own.
proc library_files {corner} {
    set files [dict get [dict create \
        tt [string map {_SS_ _TT_} $::env(SS_LIBS)] \
        ss $::env(SS_LIBS) \
        ff $::env(FF_LIBS)] $corner]
    set result {}
    foreach file $files {
        if {[string match *_SEQ_* [file tail $file]]} {
            set file $::env(TIMING_LIB_DIR)/[file rootname [file tail $file]].lib
        }
        lappend result $file
    }
    return $result
}

define_corners {*}$corners
foreach corner $corners {
    foreach file [library_files $corner] {
        read_liberty -corner $corner $file
    }
    read_liberty -corner $corner $::env(MACRO_LIB)
}
read_db $closed

set db    [ord::get_db]
set block [ord::get_db_block]

foreach corner $corners {
    read_spef -corner $corner $spef
}

set ::clock_tree_built 1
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
    foreach corner $::corners {
        set scene [sta::find_scene $corner]
        dict set result func_$corner [list \
            [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
            [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
    }
    puts "    timing [expr {[clock milliseconds] - $begin}] ms"
    return $result
}

# Scenes that lose setup or hold slack against the closed database
proc losses {slack baseline} {
    set lost {}
    dict for {scene values} $slack {
        lassign $values setup hold
        lassign [dict get $baseline $scene] setup_closed hold_closed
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

# Every scene of the closed database, and the cells near its worst paths.
# A scene that the search reads exactly as its own session does needs no
# guard, and the shift mode, which the search does not read, always has one.
set closed_scenes [time_scenes $closed closed [list margins [list $guard_ps 1.0]]]
set rejected {}
foreach scene $scenes {
    lassign $scene mode corner
    lassign [dict get $closed_scenes ${mode}_$corner] setup hold cells
    set guarded 0
    if {$mode ne "func" || abs($setup - [lindex [dict get $baseline func_$corner] 0]) > 0.001
        || abs($hold - [lindex [dict get $baseline func_$corner] 1]) > 0.001} {
        foreach name [read_cells $cells] {
            dict set rejected $name 1
            incr guarded
        }
    }
    puts [format "closed %-5s %-2s setup %9.3f ps, hold %7.3f ps, %5d cells guarded" \
        $mode $corner $setup $hold $guarded]
}
dict for {scene values} $baseline {
    puts [format "search %-8s setup %9.3f ps, hold %7.3f ps" $scene {*}$values]
}
puts "[dict size $rejected] cells guarded, [expr {[clock seconds] - $start_time}] s"

# ------------------------------------------------------------------------------
# Candidates
# ------------------------------------------------------------------------------

# Clock cells keep their Vt: clock gates, every cell that drives a net of
# the clock network, and every clock sink. A sink's Vt sets its clock pin's
# load, and so every arrival on its leaf net, the mean clock arrival and the
# reference pin of the port budgets. In a trial that swapped 6,800 flops,
# three scenes lost slack on paths without a swapped cell.
proc clock_cell {inst} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        return 1
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL"} {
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

# Master of the closed database for every swapped cell
set original    {}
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
        set lost [losses [measure] $baseline]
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
            set lost [losses [measure] $baseline]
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
            lassign $item slack inst master next
            if {![dict exists $original $name]} {
                dict set original $name $master
            }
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
# Scene by scene
# ------------------------------------------------------------------------------

# The swaps are judged in every mode and corner as sign-off judges them. A
# scene that loses setup or hold slack sends back the swapped cells on its
# paths under the closed worst slack, and every scene is timed again.
set trial $work_dir/trial.odb
for {set round 1} {1} {incr round} {
    write_db $trial
    set bounds {}
    dict for {scene values} $closed_scenes {
        lassign $values setup hold
        dict set bounds $scene [list [expr {$setup - 0.0005}] [expr {$hold - 0.0005}]]
    }
    set final_scenes [time_scenes $trial trial_$round [list bounds $bounds]]
    set lost {}
    set culprits {}
    dict for {scene values} $final_scenes {
        lassign $values setup hold cells
        lassign [dict get $closed_scenes $scene] setup_closed hold_closed
        if {$setup < $setup_closed || $hold < $hold_closed} {
            lappend lost $scene
            foreach name [read_cells $cells] {
                if {[dict exists $original $name]} {
                    dict set culprits $name 1
                }
            }
        }
    }
    puts [format "scene round %d: %s, %d swapped cells on their paths, %d s" $round \
        [expr {[llength $lost] ? "[join $lost {, }] lose slack" : "no scene loses slack"}] \
        [dict size $culprits] [expr {[clock seconds] - $start_time}]]
    if {![llength $lost]} {
        break
    }
    if {![dict size $culprits] || $round == $rounds} {
        error "the recovered database loses slack in $lost"
    }
    foreach name [dict keys $culprits] {
        [$block findInst $name] swapMaster [dict get $original $name]
        dict unset original $name
    }
}
file delete $trial

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

puts [format "%-12s %12s %12s %12s %12s" Scene "Setup (ps)" Recovered "Hold (ps)" Recovered]
foreach scene $scenes {
    lassign $scene mode corner
    lassign [dict get $closed_scenes ${mode}_$corner] setup_closed hold_closed
    lassign [dict get $final_scenes ${mode}_$corner] setup hold
    puts [format "%-12s %12.3f %12.3f %12.3f %12.3f" ${mode}_$corner $setup_closed $setup $hold_closed $hold]
}

set moves [dict create SL->L 0 SL->R 0 L->R 0]
dict for {name master} $original {
    set from [regsub {^.*_ASAP7_75t_} [$master getName] {}]
    set to   [regsub {^.*_ASAP7_75t_} [[[$block findInst $name] getMaster] getName] {}]
    dict incr moves $from->$to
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
puts [format "moves: %d SLVT to LVT, %d SLVT to RVT, %d LVT to RVT, %d clock cells left alone" \
    [dict get $moves SL->L] [dict get $moves SL->R] [dict get $moves L->R] $clock_cells]
puts [format "mix: SLVT %.2f%%, LVT %.2f%%, RVT %.2f%% of %d cells" \
    [expr {100.0 * [dict get $mix SLVT] / $cells}] [expr {100.0 * [dict get $mix LVT] / $cells}] \
    [expr {100.0 * [dict get $mix RVT] / $cells}] $cells]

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
