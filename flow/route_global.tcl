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
