# ==============================================================================
# eco.tcl                           Timing ECO on the routed block
# ==============================================================================

# The ECO runs in rounds, each in an OpenROAD session of its own, because
# extraction drops the router's patches from the session's database and a
# later route in the same session would meet them as violations all over the
# block. A round repairs on the extraction of the database before it, routes
# what it changed, writes its database and extracts it. A net that a round
# changes is timed on global-route estimates (OpenROAD's repair after
# detailed routing), so the next round runs while the extraction of the last
# one still finds a slew violation, up to ECO_ROUNDS.

if {![info exists ::env(ECO_ROUND)]} {
    set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 2}]
    set input 5_2_route
    for {set round 1} {$round <= $rounds} {incr round} {
        set ::env(ECO_ROUND)  $round
        set ::env(ECO_INPUT)  $input
        set ::env(ECO_OUTPUT) 5_3_eco_$round
        puts "ECO round $round on $input"
        exec openroad -no_init -no_splash -exit -threads $::env(THREADS) [info script] \
            >@stdout 2>@stderr

        # The router keeps its own copy of the design between calls, so after
        # a retry its report holds markers of the aborted attempt (3,373 in
        # run r10, none in the written layout). The written database is
        # checked afresh instead, and the stage fails on any violation.
        set ::env(ROUTE_CHECK_DB) $::env(RESULTS)/5_3_eco_$round.odb
        exec openroad -no_init -no_splash -exit -threads $::env(THREADS) flow/route_check.tcl \
            >@stdout 2>@stderr
        set file [open $::env(RESULTS)/5_3_eco_$round.slew]
        set violations [string trim [read $file]]
        close $file
        puts "ECO round $round: $violations slew violations in its extraction"
        set input 5_3_eco_$round
        if {$violations == 0} {
            break
        }
    }
    file copy -force $::env(RESULTS)/$input.odb  $::env(RESULTS)/5_3_eco.odb
    file copy -force $::env(RESULTS)/$input.spef $::env(RESULTS)/5_3_eco.spef
    puts "5_3_eco is $input"
    exit 0
}

source flow/corners.tcl

set round  $::env(ECO_ROUND)
set input  $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)

set ::clock_tree_built 1
read_stage $input.odb

set block   [ord::get_db_block]
set reports $::env(RESULTS)/reports

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# Extraction in this session would drop the router's patches, and the
# router would then meet them again as violations all over the block. The
# extraction of the database before this round is read instead.
read_spef -corner ss $::env(RESULTS)/$input.spef
read_spef -corner ff $::env(RESULTS)/$input.spef

report_stage ${output}_before

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

# The margin covers the global routes' reading of slew on the nets that this
# round changes (settings_route.mk)
repair_design -slew_margin $::env(ECO_SLEW_MARGIN_PCT)
repair_timing -setup -hold \
    -setup_margin $::env(ECO_SETUP_MARGIN_PS) \
    -hold_margin $::env(ECO_HOLD_MARGIN_PS)

# Only new and resized cells may move: a cell keeps its place while it
# holds both its master and its location, and is freed again afterwards. A
# resized cell left locked overlapped its neighbours (DPL-0033, run r08).
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]] &&
        [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "ECO cells held in place: [llength $locked]"

# A site of padding on each side of a new cell keeps its neighbours' pins
# reachable. In run r10 the router stopped four times on scan pins beside
# new buffers that had lost every access point (DRT-1231).
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend added [$inst getName]
    }
}
puts "ECO cells added: [llength $added]"
if {[llength $added]} {
    set_placement_padding -instances [get_cells $added] -left 1 -right 1
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Wires of every net on a new, resized or moved cell are rebuilt
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# A wrapped edge usage (GRT-0228) stops the incremental update, as at global
# route (global_route.tcl); the guides then come from a full global route
if {[catch {global_route -end_incremental} result]} {
    puts "incremental global route failed ($result), routing again"
    global_route -allow_congestion
}
puts "ECO nets rerouted: [dict size $touched]"

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

# The router can stop on a pin that lost its access point beside a new cell
# (DRT-1231), on a net that was not touched. Every net so named in the
# attempt's log loses its wires too and the router runs again. Run r10's
# first ECO took one such net an attempt and stopped after three, with a
# second pin named in the second attempt's log.
proc route_eco {reports attempts} {
    set block [ord::get_db_block]
    for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
        utl::redirectStringBegin
        set failed [catch {
            detailed_route \
                -output_drc $reports/${::output}_drc.rpt \
                -droute_end_iter $::env(DRT_END_ITERATION) \
                -verbose 1
        } result]
        set log [utl::redirectStringEnd]
        puts $log
        if {!$failed} {
            return
        }
        set nets {}
        foreach {-> name pin} [regexp -all -inline {Pin (\S+)/(\S+) does not have access point} $log] {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {\\ ""} $name]]
            }
            if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
                puts "no instance pin $name/$pin in the router's log line"
                continue
            }
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} {
                dict set nets [$net getName] $net
                puts "rerouting [$net getName] for $name/$pin"
            }
        }
        if {![dict size $nets]} {
            error $result
        }
        foreach net [dict values $nets] {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    error "detailed route stopped $attempts times"
}

# A round with nothing to rebuild skips the router, which takes as long as a
# full route on a block of this size
if {[dict size $touched]} {
    route_eco $reports 6
}

check_placement -verbose
global_connect

write_checkpoint $output.odb

# ------------------------------------------------------------------------------
# Timing after the round
# ------------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS)/$output.spef
read_spef -corner ss $::env(RESULTS)/$output.spef
read_spef -corner ff $::env(RESULTS)/$output.spef

report_stage $output

set file [open $::env(RESULTS)/$output.slew w]
puts $file [sta::max_slew_violation_count]
close $file
