# ==============================================================================
# route_check.tcl                   Router's own DRC on a written database
# ==============================================================================

# The router's checker works in tiles of 7 gcells and clips every shape at
# its tile's halo, 2 um out. A clipped wire end then reads as a line end, so
# a single pass reports false end-of-line, spacing and width markers along
# the halo edges. The check therefore runs twice, on a tiling shifted by half
# a tile the second time, and keeps only markers that both passes report.
# The gcell grid is changed in this session alone and is never written.

set gcell_um   3.0
set tile_cells 7
set strip_um   48.0

# ------------------------------------------------------------------------------
# Report reading
# ------------------------------------------------------------------------------

# Markers of one report as {type layer xlo ylo xhi yhi sources}
proc read_markers {file} {
    set channel [open $file]
    set lines [split [read -nonewline $channel] \n]
    close $channel
    set markers {}
    set type ""
    set sources ""
    foreach line $lines {
        if {[regexp {^violation type: (.+)$} $line -> type]} {
            set sources ""
        } elseif {[regexp {^\s+srcs:\s*(.*)$} $line -> sources]} {
        } elseif {[regexp {^\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} \
                       $line -> xlo ylo xhi yhi layer]} {
            if {$type eq ""} {
                error "$file: bbox line without a violation type"
            }
            lappend markers [list $type $layer $xlo $ylo $xhi $yhi $sources]
            set type ""
        } elseif {[string trim $line] ne ""} {
            error "$file: unread line: $line"
        }
    }
    if {$type ne ""} {
        error "$file: violation '$type' has no bbox"
    }
    return $markers
}

proc same_violation {a b} {
    lassign $a type_a layer_a xlo_a ylo_a xhi_a yhi_a
    lassign $b type_b layer_b xlo_b ylo_b xhi_b yhi_b
    return [expr {$type_a eq $type_b && $layer_a eq $layer_b &&
                  $xlo_a <= $xhi_b && $xlo_b <= $xhi_a &&
                  $ylo_a <= $yhi_b && $ylo_b <= $yhi_a}]
}

# ------------------------------------------------------------------------------
# Checker pass
# ------------------------------------------------------------------------------

# One pass over the die in vertical strips, which keeps the session under
# 8 GB on this block. A marker on a strip edge comes out of both strips and
# is kept once.
proc check_pass {name origin_um output} {
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set dbu   [$block getDbUnitsPerMicron]
    set step  [expr {round($::gcell_um * $dbu)}]
    set origin [expr {round($origin_um * $dbu)}]

    set grid [$block getGCellGrid]
    if {$grid eq "NULL"} {
        set grid [odb::dbGCellGrid_create $block]
    }
    $grid resetGrid
    $grid addGridPatternX [expr {[$die xMin] + $origin}] \
        [expr {([$die dx] - $origin) / $step + 1}] $step
    $grid addGridPatternY [expr {[$die yMin] + $origin}] \
        [expr {([$die dy] - $origin) / $step + 1}] $step

    set width [expr {round($::strip_um * $dbu)}]
    set markers {}
    set raw [open $output w]
    for {set x [$die xMin]} {$x < [$die xMax]} {incr x $width} {
        set box [list $x [$die yMin] [expr {min($x + $width, [$die xMax])}] [$die yMax]]
        set file $output.strip
        file delete $file
        drt::check_drc -box $box -output_file $file -marker_name $name
        if {![file exists $file]} {
            error "the checker wrote no report for strip $box"
        }
        set found [read_markers $file]
        set count [[$block findMarkerCategory $name] getMarkerCount]
        if {[llength $found] != $count} {
            error "strip $box: [llength $found] markers read, $count in the database"
        }
        set channel [open $file]
        puts -nonewline $raw [read $channel]
        close $channel
        file delete $file
        foreach marker $found {
            dict set markers $marker 1
        }
    }
    close $raw
    return [dict keys $markers]
}

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

if {[catch {
    if {![info exists ::env(ROUTE_CHECK_DB)]} {
        error "ROUTE_CHECK_DB is not set"
    }
    set database $::env(ROUTE_CHECK_DB)
    if {![file readable $database]} {
        error "cannot read $database"
    }
    set stage   [file rootname [file tail $database]]
    set reports [file join [file dirname $database] reports]
    file mkdir $reports
    set report  [file join $reports ${stage}_route_check.rpt]

    read_db $database
    if {[ord::get_db_block] eq "NULL"} {
        error "$database holds no block"
    }

    set tile_um [expr {$gcell_um * $tile_cells}]
    set aligned [check_pass route_check_aligned 0.0 \
                     [file join $reports ${stage}_route_check_aligned.rpt]]
    set shifted [check_pass route_check_shifted [expr {-$tile_um / 2}] \
                     [file join $reports ${stage}_route_check_shifted.rpt]]

    set candidates {}
    foreach marker $shifted {
        dict lappend candidates [lrange $marker 0 1] $marker
    }
    set violations {}
    foreach marker $aligned {
        set others [expr {[dict exists $candidates [lrange $marker 0 1]] ?
                          [dict get $candidates [lrange $marker 0 1]] : {}}]
        foreach other $others {
            if {[same_violation $marker $other]} {
                lappend violations $marker
                break
            }
        }
    }

    set channel [open $report w]
    foreach marker $violations {
        lassign $marker type layer xlo ylo xhi yhi sources
        puts $channel "violation type: $type"
        puts $channel "\tsrcs: $sources"
        puts $channel "\tbbox = ($xlo, $ylo) - ($xhi, $yhi) on Layer $layer"
    }
    close $channel

    set counts {}
    foreach marker $violations {
        dict incr counts [lindex $marker 0]
    }
    set by_type {}
    foreach type [lsort [dict keys $counts]] {
        lappend by_type "$type [dict get $counts $type]"
    }
    set summary [expr {[llength $by_type] ? " ([join $by_type {, }])" : ""}]
} result]} {
    puts "route check: cannot run: $result"
    exit 2
}

puts "route check $stage: [llength $violations] violations$summary,\
[llength $aligned] and [llength $shifted] markers in the two tilings, $report"
exit [expr {[llength $violations] ? 1 : 0}]
