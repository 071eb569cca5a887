proc ps {seconds} {
    sta::time_sta_ui $seconds
}

proc um {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc report_slack {report} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        foreach {check side} {setup max hold min} {
            puts $report [format "%-5s %-5s worst %8.1f ps  total %12.1f ps" $corner $check \
                [ps [sta::worst_slack_scene $scene $side]] [ps [sta::total_negative_slack_scene_cmd $scene $side]]]
        }
    }
}

proc report_cells {report} {
    set block [ord::get_db_block]
    set count 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        incr count
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    puts $report [format "cells %d, %.1f um2 without macros, taps and fill" $count $area]
}

# Late arrivals are those of the slow corner and early ones those of the fast corner, as the worst over both.
proc clock_arrivals {pins side} {
    set found {}
    foreach pin $pins {
        set time [get_property $pin arrival_${side}_rise]
        if {$time ne "" && abs($time) < 1e6} {
            dict set found $pin $time
        }
    }
    return $found
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Registers of the rising clk edge, without macros and clock gates, as the port budgets count them
proc clock_sinks {} {
    set sinks {}
    foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
        set inst [get_cells -of_objects $pin]
        if {[get_property $inst ref_name] in $::macro_masters || [get_property $inst is_clock_gate]} continue
        lappend sinks $pin
    }
    return $sinks
}

proc port_registers {} {
    set inputs [get_ports {res_valid res_header res_data[*] dec_ready}]
    set outputs [get_ports {res_ready dec_valid dec_data[*]}]
    set cells {}
    foreach pin [get_fanout -from $inputs -endpoints_only] {
        lappend cells [get_full_name [get_cells -of_objects $pin]]
    }
    foreach pin [get_fanin -to $outputs -startpoints_only] {
        if {[get_property $pin is_register_clock]} {
            lappend cells [get_full_name [get_cells -of_objects $pin]]
        }
    }
    set pins {}
    foreach name [lsort -unique $cells] {
        foreach pin [get_pins -of_objects [get_cells $name]] {
            if {[get_property $pin is_register_clock]} { lappend pins $pin }
        }
    }
    return $pins
}

proc bump_rows {} {
    set block [ord::get_db_block]
    set die_height [um [[$block getDieArea] yMax]]
    list [expr {$die_height / 2 - 25.0}] [expr {$die_height / 2 + 25.0}]
}

proc bump_row_distance {inst} {
    set box [$inst getBBox]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    tcl::mathfunc::min {*}[lmap row [bump_rows] { expr {abs($y - $row)} }]
}

# Buffers, inverters and gates of a clock's network from its port, each with its depth and whether a gate is above it
proc clock_cells {port} {
    set found {}
    set front [list [list [[ord::get_db_block] findNet $port] 0 0]]
    while {[llength $front]} {
        set next {}
        foreach item $front {
            lassign $item net depth gated
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {![regexp {^(BUF|INV|HB|ICG)} $master]} continue
                set below [expr {$gated || [string match ICG* $master]}]
                lappend found [list $inst [expr {$depth + 1}] $below]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [list [$output getNet] [expr {$depth + 1}] $below]
                    }
                }
            }
        }
        set front $next
    }
    return $found
}

proc report_clock_tree {report} {
    set sinks [clock_sinks]
    set ports [port_registers]
    foreach side {max min} corner {slow fast} {
        set times [clock_arrivals $sinks $side]
        set values [dict values $times]
        set average [mean $values]
        puts $report [format "%-5s insertion at %d registers: min %6.1f  mean %6.1f  max %6.1f ps, spread %5.1f ps" \
            $corner [llength $values] [tcl::mathfunc::min {*}$values] $average [tcl::mathfunc::max {*}$values] \
            [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]

        set offsets [lmap time [dict values [clock_arrivals $ports $side]] { expr {$time - $average} }]
        if {[llength $offsets]} {
            set worst [tcl::mathfunc::max {*}[lmap offset $offsets { expr {abs($offset)} }]]
            puts $report [format "%-5s port registers: %d, offset from the mean %+6.1f to %+6.1f ps%s" $corner \
                [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] \
                [expr {$worst > 30.0 ? ", over the 30 ps allowed" : ""}]]
        }

        foreach inst [[ord::get_db_block] getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            set pin [get_pins [$inst getName]/clk]
            set time [get_property $pin arrival_${side}_rise]
            if {$time eq ""} {
                puts $report [format "%-5s macro %-40s unclocked" $corner [$inst getName]]
            } else {
                puts $report [format "%-5s macro %-40s %6.1f ps, %+6.1f from the mean" $corner [$inst getName] \
                    $time [expr {$time - $average}]]
            }
        }
    }
    with_output_to_variable skew {report_clock_skew -clocks clk -scenes slow}
    puts $report [string trim $skew]
    with_output_to_variable skew {report_clock_skew -clocks clk -scenes fast -hold}
    puts $report [string trim $skew]

    # clock cells by distance from a bump row
    set near {cells 0 gates 0}
    set count {cells 0 gates 0}
    foreach entry [clock_cells clk] {
        set inst [lindex $entry 0]
        set kinds [expr {[string match ICG* [[$inst getMaster] getName]] ? {cells gates} : {cells}}]
        foreach kind $kinds {
            dict incr count $kind
            if {[bump_row_distance $inst] <= 15.0} { dict incr near $kind }
        }
    }
    foreach kind {gates cells} {
        puts $report "clock $kind within 15 um of a bump row: [dict get $near $kind] of [dict get $count $kind]"
    }
}

# worst setup slack (in the SDC's unit, ps) and failing endpoints, by the top-level instance that holds the endpoint
proc report_unit_slack {report} {
    set worst {}
    set failing {}
    foreach pin [sta::endpoints] {
        # cell outputs that drive nothing (a full adder's unused carry) count as ends too; they are no checks
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} continue
        set slack [get_property $pin slack_max]
        if {$slack eq "" || abs($slack) > 1e6} continue
        set name [get_full_name $pin]
        if {![regexp {[./]} $name]} {
            set unit ports
        } elseif {[regexp {^_[0-9]+_/} $name]} {
            set unit "unnamed cells"
        } else {
            set unit [lindex [split $name ./] 0]
        }
        if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} {
            dict set worst $unit $slack
        }
        if {$slack < 0} { dict incr failing $unit }
    }
    foreach unit [lsort [dict keys $worst]] {
        set count [expr {[dict exists $failing $unit] ? [dict get $failing $unit] : 0}]
        lappend rows [list $unit [dict get $worst $unit] $count]
    }
    foreach row [lsort -real -index 1 $rows] {
        puts $report [format "%-24s worst %8.1f ps  failing endpoints %6d" {*}$row]
    }
}
