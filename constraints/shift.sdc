set clk_period 10000
source constraints/clocks.sdc

# scan shift: test bypasses on
set_case_analysis 1 [get_ports test_mode]
# scan_en stays free, so that its tree to every scan flop's select and every clock gate's test enable is timed
# here, at the shift period, with the input delay of the test ports

source constraints/boundary.sdc
source constraints/shift_ports.sdc
source constraints/crossings.sdc
