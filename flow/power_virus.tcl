set platform $::env(FLOW_HOME)/platforms/asap7
set flow_dir $::env(FLOW_DIR)
set macro_masters {fakeram7_256x256 fakeram7_64x256 fakeram_256x128}

set_thread_count $::env(THREADS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}

# sign-off reports power at the typical corner
set library_versions {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
foreach vt {LVT RVT SLVT} {
    dict for {group version} $library_versions {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_$version
    }
}
foreach master $macro_masters {
    read_liberty $platform/lib/NLDM/$master.lib
}

read_db $flow_dir/final.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# parasitics of the routed metal
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/power_virus.spef
read_spef $flow_dir/power_virus.spef

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)

# share of pins with activity of their own
with_output_to_variable annotation { report_activity_annotation }
set annotated 0
set unannotated 0
foreach line [split $annotation \n] {
    if {[regexp {^\s*saif\s+(\d+)} $line -> count]} { set annotated $count }
    if {[regexp {^\s*unannotated\s+(\d+)} $line -> count]} { set unannotated $count }
}
set pins [expr {$annotated + $unannotated}]

with_output_to_variable power { report_power -digits 4 }
set power [string trim $power]
foreach group {Macro Total} {
    regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $power -> watts($group)
}

set report [open $::env(POWER_REPORT) w]
puts $report "window $::env(POWER_WINDOW) ps"
puts $report [format "annotated pins %d of %d (%.2f%%)" $annotated $pins [expr {100.0 * $annotated / max($pins, 1)}]]
puts $report [format "total %.1f mW, macros %.1f mW, other instances %.1f mW" [expr {$watts(Total) * 1e3}] \
    [expr {$watts(Macro) * 1e3}] [expr {($watts(Total) - $watts(Macro)) * 1e3}]]
puts $report ""
puts $report $power
close $report

# sign-off's power check needs the activity of 95% of the pins
if {$annotated < 0.95 * $pins} {
    error "power_virus: activity on $annotated of $pins pins, under 95%"
}
