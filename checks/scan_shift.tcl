# ==============================================================================
# scan_shift.tcl                    Scan chain trace and netlist for shift
# ==============================================================================

set db_file [expr {[info exists ::env(DB)] ? $::env(DB) : "build/lochsa_sus/3_3_place.odb"}]
set out_dir [expr {[info exists ::env(SCAN_DIR)] ? $::env(SCAN_DIR) : "build/scan_shift"}]
set chain_count [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : 32}]

read_db $db_file
set block [ord::get_db_block]
file mkdir $out_dir

# Every load reached from a net through buffers and inverters, as
# {pin ITERM inversions} or {port BTERM inversions}
proc loads {net {inversions 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUFx|HB|INVx)} $master]} {
            set output [[$inst findITerm Y] getNet]
            set flip [string match INVx* $master]
            if {$output ne "NULL"} {
                lappend found {*}[loads $output [expr {$inversions + $flip}]]
            }
        } else {
            lappend found [list pin $iterm $inversions]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found [list port $bterm $inversions]
        }
    }
    return $found
}

# ------------------------------------------------------------------------------
# Chain trace
# ------------------------------------------------------------------------------

# Every flop stage inverts through QN. Inverters between stages are counted
# as well, so the sense of scan_out against scan_in is the parity of both.
set table [open $out_dir/chains.txt w]
set total 0
puts [format "%-6s %7s %11s %10s" Chain Flops Inverters "Out sense"]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "scan_in\[$chain\] is missing or unconnected"
    }
    set net [$port getNet]
    set length 0
    set inverters 0
    set seen {}
    while 1 {
        set scan {}
        set ended 0
        foreach load [loads $net] {
            lassign $load kind object flips
            if {$kind eq "port" && [$object getName] eq "scan_out\[$chain\]"} {
                set ended 1
                set end_flips $flips
            } elseif {$kind eq "port" && [string match scan_out* [$object getName]]} {
                error "chain $chain reaches [$object getName]"
            } elseif {$kind eq "port"} {
                continue
            } elseif {[[$object getMTerm] getName] eq "SI"} {
                lappend scan [list [$object getInst] $flips]
            }
        }
        if {$ended && $length > 0 && ![llength $scan]} {
            incr inverters $end_flips
            break
        }
        if {[llength $scan] != 1} {
            error "chain $chain splits or stops after $length flops"
        }
        lassign [lindex $scan 0] flop flips
        if {[dict exists $seen [$flop getName]]} {
            error "chain $chain loops at [$flop getName]"
        }
        dict set seen [$flop getName] 1
        incr inverters $flips
        incr length
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            error "QN of [$flop getName] is unconnected"
        }
    }
    set inverting [expr {($length + $inverters) % 2}]
    puts $table "$chain $length $inverting"
    puts [format "%-6d %7d %11d %10s" $chain $length $inverters [expr {$inverting ? "inverted" : "true"}]]
    incr total $length
}
close $table
puts "$total flops on $chain_count chains"

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

write_verilog $out_dir/netlist.v
