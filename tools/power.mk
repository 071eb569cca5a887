# The power-virus activity of the layout netlist and the power it gives on the routed design. The Makefile includes
# it after sim.mk.

POWER_DIR = $(SIM_DIR)/power_virus
POWER_WINDOW = python3 tb/power_window.py $(SIGNOFF_CONFIG)
POWER_BENCH = -nospecify --top tb_hubli_tsd tb/tb_hubli_tsd.sv $(LAYOUT_NETLIST) $(POWER_DIR)/cells.v $(MACRO_MODELS) \
	$$($(POWER_WINDOW) plusargs)

.PHONY: power-virus
power-virus: $(FLOW_DIR)/power_virus.rpt

$(POWER_DIR)/cells.v: $(LAYOUT_NETLIST)
	@mkdir -p $(POWER_DIR)
	$(CELLS) -o $@ $<

# the whole workload on the netlist, which must pass and gives the window
$(POWER_DIR)/window.txt: $(POWER_DIR)/cells.v $(MACRO_MODELS) tb/tb_hubli_tsd.sv tb/power_window.py \
		$(wildcard tests/cases/workload/*) $(SIGNOFF_CONFIG) $(DESIGN_JSON)
	$(SIM) $(POWER_BENCH) > $(POWER_DIR)/workload.log 2>&1 \
		|| { grep -E '^(ERROR|BENCH)' $(POWER_DIR)/workload.log | head -n 40; exit 1; }
	$(POWER_WINDOW) window $(POWER_DIR)/workload.log > $@
	@echo "power-virus: window $$(cat $@) ps"

# The activity run counts from the window's start and stops at its end by poppy's timeout, which exits 1, so the run
# is judged by its status line, the bench's errors up to the end and the SAIF's duration. Poppy writes the nets of the
# design's scope but no pins of cells, so saif_pins.py gives each pin the activity of its net.
$(FLOW_DIR)/power_virus.saif: $(POWER_DIR)/window.txt flow/saif_pins.py
	read start end < $<; \
	$(SIM) $(POWER_BENCH) --activity $(POWER_DIR)/nets.saif --activity-scope tb_hubli_tsd.dut --activity-from $$start \
		-timeout $$end --status $(POWER_DIR)/status.txt --status-ended > $(POWER_DIR)/activity.log 2>&1; \
	grep -qx "timeout $$end" $(POWER_DIR)/status.txt \
		|| { echo "power-virus: the activity run did not stop at $$end ps"; tail -n 20 $(POWER_DIR)/activity.log; exit 1; }; \
	! grep -E '^(ERROR|BENCH FAIL)' $(POWER_DIR)/activity.log \
		|| { echo "power-virus: the bench failed before the window's end"; exit 1; }; \
	grep -qx "(TIMESCALE 1 ps)" $(POWER_DIR)/nets.saif && grep -qx "(DURATION $$((end - start)))" $(POWER_DIR)/nets.saif \
		|| { echo "power-virus: the activity does not span $$start to $$end ps"; exit 1; }
	python3 flow/saif_pins.py --scope tb_hubli_tsd/dut $(LAYOUT_NETLIST) $(POWER_DIR)/nets.saif $@

# power of the window on the routed design, with the parasitics extracted afresh
$(FLOW_DIR)/power_virus.rpt: $(FLOW_DIR)/power_virus.saif $(FLOW_DIR)/final.odb flow/power_virus.tcl constraints/func.sdc \
		$(FLOW_CONSTRAINTS)
	FLOW_DIR=$(FLOW_DIR) POWER_ACTIVITY=$< POWER_SCOPE=tb_hubli_tsd/dut POWER_REPORT=$@ \
		POWER_WINDOW="$$(cat $(POWER_DIR)/window.txt)" $(LAYPNR) -exit flow/power_virus.tcl \
		> $(FLOW_DIR)/power_virus.log 2>&1 || { tail -n 20 $(FLOW_DIR)/power_virus.log; exit 1; }
	@head -n 3 $@
