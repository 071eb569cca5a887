# Simulation checks of the netlists, and the runs on their bad cases. The testbenches and the scripts that prepare
# their inputs are in tb/.

SIM_DIR ?= build/sim
SIM_THREADS = 3
SIM = $(POPPY) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)
CELL_MODELS = $(PLATFORM_DIR)/verilog/stdcell
MACRO_MODELS = $(foreach macro,$(MACROS),tb/models/$(macro).v)
CELLS = python3 tb/netlist_cells.py --kit $(CELL_MODELS)

# the routed netlist once there is one, else the stitched one; the clock tree stage puts the chains in leaf order
LAYOUT_NETLIST ?= $(firstword $(wildcard $(FLOW_DIR)/final.v) $(FLOW_DIR)/5_scan_stitch.v)
SCAN_CHAINS ?= $(if $(filter $(FLOW_DIR)/5_scan_stitch.v,$(LAYOUT_NETLIST)),$(FLOW_DIR)/chains.txt,$(FLOW_DIR)/7_cts.chains)

.PHONY: scan-shift scan-shift-bad reset-x reset-x-rtl reset-x-synth reset-x-layout reset-x-bad

# $(call expect_failures,LOG,EXPECTED): the run failed, with exactly the expected FAIL lines
define expect_failures
	@while IFS= read -r expected; do grep -qF -- "$$expected" $(1) \
		|| { echo "$@: not reported: $$expected"; exit 1; }; done < $(2)
	@test "$$(grep -c '^FAIL' $(1))" -eq "$$(grep -c . $(2))" \
		|| { echo "$@: more faults than expected:"; grep '^FAIL' $(1); exit 1; }
	@echo "$@: all planted faults reported"
endef

# scan shift through every chain
scan-shift: $(LAYOUT_NETLIST) $(SCAN_CHAINS)
	@mkdir -p $(SIM_DIR)/scan_shift
	$(CELLS) -o $(SIM_DIR)/scan_shift/cells.v $(LAYOUT_NETLIST)
	python3 tb/scan_taps.py $(SCAN_CHAINS) $(SIM_DIR)/scan_shift/scan_chains.svh
	$(SIM) -nospecify --top tb_scan_shift +incdir+$(SIM_DIR)/scan_shift tb/tb_scan_shift.sv $(LAYOUT_NETLIST) \
		$(SIM_DIR)/scan_shift/cells.v $(MACRO_MODELS) +chains=$(SCAN_CHAINS) > $(SIM_DIR)/scan_shift/sim.log 2>&1 \
		|| { grep -E '^(FAIL|ERROR)' $(SIM_DIR)/scan_shift/sim.log | head -n 40; exit 1; }
	@grep '^scan shift: all' $(SIM_DIR)/scan_shift/sim.log

SCAN_BAD = tests/cases/scan_shift_bad

scan-shift-bad:
	@mkdir -p $(SIM_DIR)/scan_shift_bad
	$(CELLS) -o $(SIM_DIR)/scan_shift_bad/cells.v $(SCAN_BAD)/netlist.v
	python3 tb/scan_taps.py $(SCAN_BAD)/chains.txt $(SIM_DIR)/scan_shift_bad/scan_chains.svh
	$(SIM) -nospecify --top tb_scan_shift +incdir+$(SIM_DIR)/scan_shift_bad tb/tb_scan_shift.sv $(SCAN_BAD)/netlist.v \
		$(SIM_DIR)/scan_shift_bad/cells.v +chains=$(SCAN_BAD)/chains.txt > $(SIM_DIR)/scan_shift_bad/sim.log 2>&1; \
		test $$? -eq 1
	$(call expect_failures,$(SIM_DIR)/scan_shift_bad/sim.log,$(SCAN_BAD)/expected.txt)

# control outputs known after each reset, on the RTL, the synthesized netlist and the latest layout netlist
reset-x: reset-x-rtl reset-x-synth reset-x-layout

reset-x-rtl: $(RTL_FILES)
	@mkdir -p $(SIM_DIR)/reset_x_rtl
	$(SIM) --top tb_reset_x tb/tb_reset_x.sv $(RTL_FILES) $(wildcard tb/models/*.v) > $(SIM_DIR)/reset_x_rtl/sim.log 2>&1 \
		|| { grep -E '^(FAIL|ERROR)' $(SIM_DIR)/reset_x_rtl/sim.log | head -n 40; exit 1; }
	@grep '^reset x: control outputs known' $(SIM_DIR)/reset_x_rtl/sim.log

# $(call reset_x_netlist,NAME,NETLIST)
define reset_x_netlist
	@mkdir -p $(SIM_DIR)/reset_x_$(1)
	$(CELLS) -o $(SIM_DIR)/reset_x_$(1)/cells.v $(2)
	$(SIM) -nospecify --top tb_reset_x tb/tb_reset_x.sv $(2) $(SIM_DIR)/reset_x_$(1)/cells.v $(MACRO_MODELS) \
		> $(SIM_DIR)/reset_x_$(1)/sim.log 2>&1 \
		|| { grep -E '^(FAIL|ERROR)' $(SIM_DIR)/reset_x_$(1)/sim.log | head -n 40; exit 1; }
	@grep '^reset x: control outputs known' $(SIM_DIR)/reset_x_$(1)/sim.log
endef

reset-x-synth: $(SYN_DIR)/hubli_tsd.v
	$(call reset_x_netlist,synth,$<)

reset-x-layout: $(LAYOUT_NETLIST)
	$(call reset_x_netlist,layout,$<)

RESET_BAD = tests/cases/reset_x_bad

reset-x-bad:
	@mkdir -p $(SIM_DIR)/reset_x_bad
	$(SIM) --top tb_reset_x tb/tb_reset_x.sv $(RESET_BAD)/hubli_tsd.sv rtl/tsd_reset_sync.sv \
		tb/models/AO22x1_ASAP7_75t_R.v tb/models/AO32x1_ASAP7_75t_R.v > $(SIM_DIR)/reset_x_bad/sim.log 2>&1; \
		test $$? -eq 1
	$(call expect_failures,$(SIM_DIR)/reset_x_bad/sim.log,$(RESET_BAD)/expected.txt)
