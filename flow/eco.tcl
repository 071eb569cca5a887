source flow/setup.tcl
source flow/report.tcl
set ::clock_tree_built 1
load_stage 9_route_detail

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M5-M7
set rules $platform/rcx_patterns.rules

set report [open $flow_dir/10_eco.rpt w]
extract_parasitics -for_timing -ext_model_file $rules
puts $report "routed, before the repair"
report_slack $report
flush $report

# The last misses are repaired on the extracted wires; each round routes its changes, fills the gaps again and
# extracts again. Hold is mended only where it fails: the global-route repair kept 10 ps in hand everywhere else.
set cells_before [llength [$block getInsts]]
repair_routed_timing -hold_margin 0.5 -hold_args {-hold_missed_only} -extract_args [list -ext_model_file $rules] \
    -route_args [list -output_drc $flow_dir/10_eco_drc.rpt]
puts $report "cells added by the repair: [expr {[llength [$block getInsts]] - $cells_before}]"

set fill {}
foreach vt {L R SL} {
    lappend fill FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill
check_placement -verbose
connect_supply

# the database, DEF and netlist before the last extraction, which drops the router's patches
write_db $flow_dir/10_eco.odb
write_def $flow_dir/10_eco.def
file delete $flow_dir/final.odb $flow_dir/final.def
file link -hard $flow_dir/final.odb $flow_dir/10_eco.odb
file link -hard $flow_dir/final.def $flow_dir/10_eco.def
set fill_cells {}
foreach vt {L R SL} {
    foreach size {10 6 4 2 1} {
        lappend fill_cells DECAPx${size}_ASAP7_75t_$vt
    }
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
write_verilog -remove_cells $fill_cells $flow_dir/final.v

extract_parasitics -for_timing -ext_model_file $rules
set violations 0
if {[file exists $flow_dir/10_eco_drc.rpt]} {
    set drc [open $flow_dir/10_eco_drc.rpt]
    while {[gets $drc line] >= 0} {
        if {[string match "*violation type*" $line]} { incr violations }
    }
    close $drc
}
puts $report "after the repair"
puts $report "router violations: $violations"
report_slack $report
report_cells $report
report_clock_tree $report
close $report

report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    > $flow_dir/10_eco.paths
report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    >> $flow_dir/10_eco.paths
