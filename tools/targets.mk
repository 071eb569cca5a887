# Clock insertion and skew on the routed design, timed by laypnr with the parasitics of a sign-off run. ASAP7 has one
# set of extraction rules, so a run that wrote only the typical corner's file (power and ir) can serve both corners.

TARGETS_SIGNOFF ?= build/signoff_full
TARGETS_DEF ?= $(FLOW_DIR)/final.def
SPEF_SLOW ?= $(TARGETS_SIGNOFF)/parasitics/SS.spef
SPEF_FAST ?= $(TARGETS_SIGNOFF)/parasitics/FF.spef

$(FLOW_DIR)/clock_targets.rpt: $(TARGETS_DEF) $(SPEF_SLOW) $(SPEF_FAST) flow/clock_targets.tcl flow/setup.tcl \
		constraints/func.sdc
	FLOW_DIR=$(FLOW_DIR) TARGETS_DEF=$(TARGETS_DEF) SPEF_SLOW=$(SPEF_SLOW) SPEF_FAST=$(SPEF_FAST) CLOCK_REPORT=$@ \
		$(LAYPNR) -exit flow/clock_targets.tcl > $(FLOW_DIR)/clock_targets.log 2>&1 \
		|| { tail -n 20 $(FLOW_DIR)/clock_targets.log; exit 1; }
	@cat $@
