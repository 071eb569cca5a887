source flow/setup.tcl
load_stage 1_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set core_lx [expr {double([$core xMin]) / $dbu}]

# Bump map: two rows 50 um apart, centred on the strip. In each row VDD and VSS alternate every 25 um, and the
# columns line up, so that each column carries one rail and each rail has a bump every 50 um in each row.
set bump_pitch 25.0
set bump_rows [list [expr {$die_height / 2 - 25.0}] [expr {$die_height / 2 + 25.0}]]
set columns [expr {int(floor($die_width / $bump_pitch))}]
set first_column [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9

# cell rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# The M1 and M2 rails are too resistive to run far between feeds, so M5 straps tie them down every 5.4 um for
# each rail. At 10.8 um the large clock buffers beside a macro edge, fed along the rails from one side, dropped
# 11.4 mV against the 11.2 mV allowed at clock cells (runs/004). Over the macros the same straps take the macros'
# M4 supply pins.
add_pdn_stripe -grid core -layer M5 -width 0.216 -pitch 5.4 -offset 1.35

# top layers carry supply only
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 6.0 -offset 1.5

# Sparse M6 and M7 straps run midway between the M8 and M5 straps, clear of the via stacks from M5 to M8.
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 18.0 -offset 3.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 21.6 -offset 5.4

# M9 under the bump columns: four straps across each 14 um landing
set landing_straps {-6.0 -2.0 2.0 6.0}
foreach net {VDD VSS} start {0 1} {
    foreach shift $landing_straps {
        set offset [expr {$first_column + $start * $bump_pitch + $shift - $core_lx}]
        add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch [expr {2 * $bump_pitch}] -offset $offset -nets $net
    }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts need 45 nm between them, which the default via arrays don't keep
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
# The via stacks from M5 to M8 land on M6 and M7 across the whole 1.6 um of the M8 strap, over M6's largest vertical
# width of 0.64 um (rule M6.W.2 at the first sign-off): four rows of cuts keep the stack inside it.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 4
add_pdn_connect -grid core -layers {M7 M8}
# V8 arrays at the default pitch break the layout's wire rules
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros take their M4 supply pins from the M5 straps above them
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram.*} -halo 1.0
add_pdn_connect -grid macros -layers {M4 M5}

pdngen -failed_via_report $flow_dir/2_pdn_vias.rpt

foreach net {VDD VSS} {
    check_power_grid -net $net
}

set bumps [open $flow_dir/bumps.csv w]
puts $bumps "net,x,y"
for {set column 0} {$column < $columns} {incr column} {
    set net [expr {$column % 2 ? "VSS" : "VDD"}]
    set x [expr {$first_column + $column * $bump_pitch}]
    foreach y $bump_rows {
        puts $bumps [format "%s,%.3f,%.3f" $net $x $y]
    }
}
close $bumps

save_stage 2_pdn
