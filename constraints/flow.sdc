set clk_period 1000
source constraints/clocks.sdc

# test_mode only hands the raw resets past their synchronizers during scan tests; held off, so that the raw resets
# keep their bound to the synchronizers
set_case_analysis 0 [get_ports test_mode]
# scan_en stays free, so that placement and repair also see the shift paths

source constraints/boundary.sdc
source constraints/interfaces.sdc
source constraints/crossings.sdc

# scan_en only changes while the clocks run at the shift period, and the shift mode times it there with a 10 ns
# period. The flow runs the functional 1 ns clock, so ten cycles give its paths the same bound; hold stays at the
# launch edge.
set_multicycle_path 10 -setup -from [get_ports scan_en]
set_multicycle_path 9 -hold -from [get_ports scan_en]
