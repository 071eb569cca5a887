# Flat timing of the routed block's stream ports at one corner, measured as its Liberty model states it: setup and
# hold at an input pin and clock-to-output at an output pin, against a clock edge at the clk pin.
set platform $::env(FLOW_HOME)/platforms/asap7
set flow_dir $::env(FLOW_DIR)
set corner $::env(VIEW_CORNER)
set process [dict get {slow SS fast FF} $corner]
set macro_masters {fakeram7_256x256 fakeram7_64x256 fakeram_256x128}

set_thread_count $::env(THREADS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}
set library_versions {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
foreach vt {LVT RVT SLVT} {
    dict for {group version} $library_versions {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_$version
    }
}
foreach master $macro_masters {
    read_liberty $platform/lib/NLDM/$master.lib
}

read_db $flow_dir/final.odb
set ::clock_tree_built 1
set ::hand_off_views 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# the model's arcs leave the uncertainty and the neighbours' budgets to the integrating design
set_clock_uncertainty -setup 0 [get_clocks clk]
set_clock_uncertainty -hold 0 [get_clocks clk]
set period [get_property [get_clocks clk] period]
set inputs {res_valid res_header res_data[0] res_data[60] res_data[119] dec_ready}
set outputs {res_ready dec_valid dec_data[0] dec_data[63]}
set_input_delay 0 -clock clk [get_ports $inputs]
set_output_delay 0 -clock clk [get_ports $outputs]

proc worst_slack {from to side} {
    set ends [find_timing_paths {*}$from {*}$to -path_delay $side -group_path_count 1]
    if {[llength $ends] == 0} {
        error "port_timing: no $side path for $from $to"
    }
    return [get_property [lindex $ends 0] slack]
}

set report [open $::env(PORT_TIMING) w]
foreach port $inputs {
    set setup [expr {$period - [worst_slack [list -from [get_ports $port]] {} max]}]
    set hold [expr {-[worst_slack [list -from [get_ports $port]] {} min]}]
    puts $report [format "%s %s setup %.2f" $corner $port $setup]
    puts $report [format "%s %s hold %.2f" $corner $port $hold]
}
foreach port $outputs {
    set latest [expr {$period - [worst_slack {} [list -to [get_ports $port]] max]}]
    set earliest [worst_slack {} [list -to [get_ports $port]] min]
    puts $report [format "%s %s clock_to_output_max %.2f" $corner $port $latest]
    puts $report [format "%s %s clock_to_output_min %.2f" $corner $port $earliest]
}
close $report
