source flow/setup.tcl

read_def $::env(TARGETS_DEF)
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# ASAP7 has one set of extraction rules, so both corners may name the same file
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)

# Drivers that the file leaves bare must have nothing to drive, as unused inputs and open outputs have no wire.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set block [ord::get_db_block]
set bare 0
foreach line [split $annotation \n] {
    if {![string match " *" $line]} continue
    set name [string trim $line]
    set slash [string last / $name]
    if {$slash < 0} {
        set term [$block findBTerm $name]
    } else {
        set inst [$block findInst [string range $name 0 $slash-1]]
        set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name $slash+1 end]]}]
    }
    if {$term eq "NULL"} {
        incr bare
        continue
    }
    set net [$term getNet]
    if {$net ne "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} { incr bare }
}

set report [open $::env(CLOCK_REPORT) w]
puts $report "unannotated $bare"

# Arrival properties are the worst over both corners, so the late ones are those of the slow corner and the early
# ones those of the fast corner.
proc arrivals {pins side} {
    set times {}
    foreach pin $pins {
        set time [get_property $pin arrival_${side}_rise]
        if {$time ne "" && abs($time) < 1e6} { lappend times $time }
    }
    return $times
}

proc summary {corner clock group times} {
    if {![llength $times]} {
        puts $::report "$corner $clock $group 0 0 0 0"
        return
    }
    puts $::report [format "%s %s %s %d %.1f %.1f %.1f" $corner $clock $group [llength $times] \
        [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
        [tcl::mathfunc::max {*}$times]]
}

# registers of the rising edge, without macros and clock gates
foreach clock {clk pclk} {
    set sinks($clock) {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] in $macro_masters || [get_property $cell is_clock_gate]} continue
        dict set sinks($clock) [get_full_name $cell] $pin
    }
}

# registers on the residual and decision ports
set port_cells {}
foreach pin [get_fanout -from [get_ports -filter "direction == input" {res_* dec_*}] -endpoints_only] {
    lappend port_cells [get_full_name [get_cells -of_objects $pin]]
}
foreach pin [get_fanin -to [get_ports -filter "direction == output" {res_* dec_*}] -startpoints_only] {
    if {[get_property $pin is_register_clock]} { lappend port_cells [get_full_name [get_cells -of_objects $pin]] }
}
set port_pins {}
foreach name [lsort -unique $port_cells] {
    if {[dict exists $sinks(clk) $name]} { lappend port_pins [dict get $sinks(clk) $name] }
}

set macro_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_pins [get_pins [$inst getName]/clk] }
}

puts $report "macros [llength $macro_pins]"
foreach corner {slow fast} side {max min} {
    foreach clock {clk pclk} {
        summary $corner $clock registers [arrivals [dict values $sinks($clock)] $side]
    }
    summary $corner clk ports [arrivals $port_pins $side]
    summary $corner clk macros [arrivals $macro_pins $side]
}
close $report
