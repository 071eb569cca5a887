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

# Macro clock taps, trimmed on the routed clock nets. The tree step sets them on estimated wires, and routing moved
# the luma store bank C0 to 79 ps ahead of the registers (runs/008). Each round sizes the tap buffer and adds or
# removes delay buffers ahead of it as the timer predicts, then routes the touched nets and extracts again.
set macro_lead 60.0
set lead_aim 5.0
set delay_buffer BUFx2_ASAP7_75t_SL
set delay_step 17.0
set tap_sizes {BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
    BUFx8_ASAP7_75t_SL}
set dbu [$block getDbUnitsPerMicron]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

proc macro_lead {inst mean} {
    expr {$mean - [get_property [get_pins [$inst getName]/clk] arrival_max_rise]}
}

# the tap buffer, then the delay buffers back to the tree
proc tap_chain {inst} {
    set chain {}
    set net [[$inst findITerm clk] getNet]
    while {[string match macro_clock* [$net getName]]} {
        set driver [[$net getFirstOutput] getInst]
        lappend chain $driver
        set net [[$driver findITerm A] getNet]
    }
    return $chain
}

# fill within 4 um and one row of a cell, to make room for its new neighbours and sizes
proc clear_fill {inst} {
    set reach [expr {4 * $::dbu}]
    set box [$inst getBBox]
    set row_height [[$inst getMaster] getHeight]
    set x_low [expr {[$box xMin] - $reach}]
    set x_high [expr {[$box xMax] + $reach}]
    set y_low [expr {[$box yMin] - $row_height}]
    set y_high [expr {[$box yMax] + $row_height}]
    set cleared 0
    foreach other [[ord::get_db_block] getInsts] {
        if {[[$other getMaster] getType] ne "CORE_SPACER"} continue
        set other_box [$other getBBox]
        if {[$other_box xMax] <= $x_low || [$other_box xMin] >= $x_high} continue
        if {[$other_box yMax] <= $y_low || [$other_box yMin] >= $y_high} continue
        odb::dbInst_destroy $other
        incr cleared
    }
    return $cleared
}

set fill_cleared 0
set taps_added 0
set taps_removed 0
set taps_sized 0
for {set round 0} {$round < 3} {incr round} {
    set mean [mean [dict values [clock_arrivals [clock_sinks] max]]]

    # each macro off the aim gets the tap size and delay count whose predicted lead is nearest to it
    set plans {}
    foreach inst $macros {
        set lead [macro_lead $inst $mean]
        if {abs($lead - $macro_lead) <= $lead_aim} continue
        set chain [tap_chain $inst]
        set tap [lindex $chain 0]
        set tap_name [$tap getName]
        set size [[$tap getMaster] getName]
        unset_dont_touch [get_cells $tap_name]
        set best {}
        foreach trial $tap_sizes {
            replace_cell [get_cells $tap_name] $trial
            set trial_lead [macro_lead $inst $mean]
            for {set count [expr {1 - [llength $chain]}]} {$count <= 3} {incr count} {
                # a new size must gain 1 ps and each delay buffer 2 ps
                set miss [expr {abs($trial_lead - $count * $delay_step - $macro_lead)}]
                set cost [expr {$miss + ($trial ne $size ? 1.0 : 0.0) + 2.0 * abs($count)}]
                if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $trial $count] }
            }
        }
        replace_cell [get_cells $tap_name] $size
        set_dont_touch [get_cells $tap_name]
        lassign $best cost trial count
        if {$trial ne $size || $count != 0} { lappend plans [list $inst $trial $count] }
    }
    if {![llength $plans]} break

    global_route -start_incremental
    foreach plan $plans {
        lassign $plan inst trial count
        set chain [tap_chain $inst]
        set tap [lindex $chain 0]
        set tap_name [$tap getName]
        foreach buffer $chain {
            unset_dont_touch [get_cells [$buffer getName]]
        }
        incr fill_cleared [clear_fill $tap]
        if {$trial ne [[$tap getMaster] getName]} {
            replace_cell [get_cells $tap_name] $trial
            incr taps_sized
        }
        lassign [$tap getLocation] x y
        for {set i 0} {$i < $count} {incr i} {
            insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins $tap_name/A] \
                -location [list [um $x] [expr {[um $y] + 1.0}]] -buffer_name macro_clock_delay \
                -net_name macro_clock_delay
            incr taps_added
        }
        # delay buffers come out from the tree end, their loads going to the net ahead
        for {set i 0} {$i < -$count} {incr i} {
            set delay [lindex [tap_chain $inst] end]
            set input_net [[$delay findITerm A] getNet]
            set output_net [[$delay findITerm Y] getNet]
            foreach load [$output_net getITerms] {
                if {![$load isInputSignal]} continue
                $load disconnect
                $load connect $input_net
            }
            odb::dbInst_destroy $delay
            odb::dbNet_destroy $output_net
            incr taps_removed
        }
        foreach buffer [tap_chain $inst] {
            set_dont_touch [get_cells [$buffer getName]]
        }
    }
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $flow_dir/10_taps_drc.rpt
    extract_parasitics -for_timing -ext_model_file $rules
}
set tap_violations 0
if {[file exists $flow_dir/10_taps_drc.rpt]} {
    set drc [open $flow_dir/10_taps_drc.rpt]
    while {[gets $drc line] >= 0} {
        if {[string match "*violation type*" $line]} { incr tap_violations }
    }
    close $drc
}

set mean [mean [dict values [clock_arrivals [clock_sinks] max]]]
set leads [lmap inst $macros { macro_lead $inst $mean }]
puts $report [format "macro taps: %d delay buffers added, %d removed, %d tap buffers sized, %d fill cells cleared" \
    $taps_added $taps_removed $taps_sized $fill_cleared]
puts $report "router violations after the taps: $tap_violations"
puts $report [format "macro leads %.1f to %.1f ps at the slow corner" [tcl::mathfunc::min {*}$leads] \
    [tcl::mathfunc::max {*}$leads]]
report_slack $report
flush $report

proc count_logic_cells {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} { incr count }
    }
    return $count
}

# The last misses are repaired on the extracted wires; each round routes its changes, fills the gaps again and
# extracts again. Hold is padded to 10 ps at the ends below that, since sign-off's fast corner read 2.9 ps less
# than this extraction (runs/008); ends above it keep what they have.
set hold_margin 10.0
set cells_before [count_logic_cells]
repair_routed_timing -hold_margin $hold_margin -hold_args {-hold_missed_only} \
    -extract_args [list -ext_model_file $rules] -route_args [list -output_drc $flow_dir/10_eco_drc.rpt]
puts $report "cells added by the repair: [expr {[count_logic_cells] - $cells_before}]"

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
