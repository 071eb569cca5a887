source flow/setup.tcl
source flow/report.tcl
set ::clock_tree_built 1
load_stage 7_cts

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M5-M7
# M2 and M3 keep a quarter of their tracks for pin access. Over the macro row only M6 runs east to west, and the
# first global route of the front end overflowed there (runs/004), so the upper layers keep a tenth.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10

# ASAP7 has no antenna rules, so repair_antennas has nothing to do here.

# the router's final congestion table, whose last column counts the overflow
proc report_overflow {report route_log} {
    set lines [split $route_log \n]
    set start [lsearch -regexp $lines {Final congestion report}]
    if {$start < 0} {
        puts $report "  no congestion table"
        return
    }
    foreach line [lrange $lines $start+1 end] {
        if {[string trim $line] eq ""} break
        puts $report "  $line"
    }
}

set report [open $flow_dir/8_route_global.rpt w]
tee -variable route_log [list global_route -congestion_report_file $flow_dir/8_congestion.rpt -verbose]
puts $report "global route"
report_overflow $report $route_log

estimate_parasitics -global_routing
puts $report "on global routes, before repair"
report_slack $report
flush $report

# Port registers back to the mean arrival. The tree is balanced on estimated wires, and on the routes the
# registers at the res_ and dec_ pins came out up to 39 ps late. A register more than 12 ps off moves its clock
# pin to the nearest leaf net whose driver leaves it about at the mean; the first routes show which.
set port_reach 60.0
set port_window 12.0
set ports_moved 0
for {set round 0} {$round < 2} {incr round} {
    set mean_arrival [mean [dict values [clock_arrivals [clock_sinks] max]]]
    set leaves {}
    foreach entry [clock_cells clk] {
        lassign $entry inst depth gated
        if {$gated || [string match ICG* [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            set sinks [lmap load [$net getITerms] { expr {[$load isClocked] ? $load : [continue]} }]
            if {![llength $sinks]} continue
            set times [lmap load $sinks {
                get_property [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] arrival_max_rise
            }]
            lassign [$inst getLocation] x y
            lappend leaves [list $net [mean $times] [um $x] [um $y]]
        }
    }
    global_route -start_incremental
    dict for {pin time} [clock_arrivals [port_registers] max] {
        set offset [expr {$time - $mean_arrival}]
        if {abs($offset) <= $port_window} continue
        set dbinst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        lassign [$dbinst getLocation] x y
        set best {}
        foreach leaf $leaves {
            lassign $leaf net leaf_time leaf_x leaf_y
            set distance [expr {abs($leaf_x - [um $x]) + abs($leaf_y - [um $y])}]
            if {$distance > $port_reach || abs($leaf_time - $mean_arrival) > $port_window / 2} continue
            if {$best eq "" || $distance < [lindex $best 1]} { set best [list $net $distance] }
        }
        if {$best eq ""} continue
        set clock_pin [$dbinst findITerm [get_property $pin name]]
        $clock_pin disconnect
        $clock_pin connect [lindex $best 0]
        incr ports_moved
    }
    global_route -end_incremental
    estimate_parasitics -global_routing
}
puts $report "port registers moved to another leaf: $ports_moved"

repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0

set hold_margin 10.0
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before}]

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/8_congestion_repair.rpt
check_placement -verbose
connect_supply

puts $report "after repair: $hold_buffers hold buffers"
estimate_parasitics -global_routing
report_slack $report
report_cells $report
report_clock_tree $report
close $report

report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    > $flow_dir/8_route_global.paths
report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    >> $flow_dir/8_route_global.paths
save_stage 8_route_global
