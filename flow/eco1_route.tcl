# ==============================================================================
# eco1_route.tcl                    Detailed route of the layer cap ECO
# ==============================================================================

source flow/load.tcl

set eco_dir $::env(ECO1_DIR)
read_db $eco_dir/8_1_insert.odb
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

set block   [ord::get_db_block]
set reports $eco_dir/reports

# The router can stop on a pin beside a new cell that lost its access point
# (DRT-1231), on a net that the ECO did not touch. Each net so named in the
# attempt's log loses its wires too, and the router runs again.
set retried {}
for {set attempt 1} {1} {incr attempt} {
    utl::redirectStringBegin
    set failed [catch {
        detailed_route \
            -output_drc $reports/8_2_route_drc.rpt \
            -droute_end_iter $::env(DRT_END_ITERATION) \
            -save_guide_updates \
            -verbose 1
    } result]
    set log [utl::redirectStringEnd]
    puts $log
    if {!$failed} {
        break
    }
    if {$attempt == 6} {
        error "detailed route stopped $attempt times: $result"
    }
    set nets {}
    foreach {-> name pin} [regexp -all -inline {Pin (\S+)/(\S+) does not have access point} $log] {
        set inst [$block findInst [string map {\\ ""} $name]]
        if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
            puts "no instance pin $name/$pin in the router's log line"
            continue
        }
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            dict set nets [$net getName] $net
        }
    }
    if {![dict size $nets]} {
        error $result
    }
    foreach net [dict values $nets] {
        puts "rerouting [$net getName] after DRT-1231"
        lappend retried [$net getName]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

set file [open $eco_dir/eco1_retried.txt w]
puts $file [join $retried \n]
close $file

check_antennas -report_file $reports/8_2_antennas.rpt
check_placement -verbose
global_connect

# Written ahead of extraction, which drops the router's patches
write_db $eco_dir/8_2_route.odb
