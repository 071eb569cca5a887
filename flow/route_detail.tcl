source flow/setup.tcl
source flow/report.tcl
set ::clock_tree_built 1
load_stage 8_route_global

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M5-M7

# Decap and fill cells go in ahead of the router, which then sees the decaps' M1. A gap takes cells of the threshold
# voltage beside it, so each kind is given in all three.
set fill {}
foreach vt {L R SL} {
    foreach size {10 6 4 2 1} {
        lappend fill DECAPx${size}_ASAP7_75t_$vt
    }
    lappend fill FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill

detailed_route -output_drc $flow_dir/9_route_drc.rpt -verbose 1

check_placement -verbose
connect_supply

# the database and DEF before extraction, which drops the router's patches
write_db $flow_dir/9_route_detail.odb
write_def $flow_dir/9_route_detail.def

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

set report [open $flow_dir/9_route_detail.rpt w]
set violations 0
if {[file exists $flow_dir/9_route_drc.rpt]} {
    set drc [open $flow_dir/9_route_drc.rpt]
    while {[gets $drc line] >= 0} {
        if {[string match "*violation type*" $line]} { incr violations }
    }
    close $drc
}
puts $report "router violations: $violations"
report_slack $report
report_cells $report
report_clock_tree $report
close $report

report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    > $flow_dir/9_route_detail.paths
report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    >> $flow_dir/9_route_detail.paths
report_design_area
