# ===========================================================================
# eco_layout.mk : revision B layout from revision A's routed database
# ===========================================================================
REVB_START_DB ?= $(BUILD)/greenbrier/6_final.odb
REVB_LAYOUT   ?= $(BUILD_REVB)

.PHONY: revb_layout

revb_layout: $(REVB_LAYOUT)/6_final.odb $(REVB_LAYOUT)/6_final.gds

# The GDS comes from flow.mk's rule, made again with FLOW_BUILD set to the
# revision B folder. That make must not see these rules, which share its
# targets there.
ifneq ($(abspath $(FLOW_BUILD)),$(abspath $(REVB_LAYOUT)))

# ---------------------------------------------------------------------------
# Netlist ECO on the routed database
# ---------------------------------------------------------------------------
# Detailed routing waits inside the stage until the machine has the memory
# for it. Every signal net is routed again from its guides, the clock nets
# keeping their wiring (ECO_ROUTE_ALL, flow/eco_route.tcl): the router's
# incremental mode beside kept wiring took as long an iteration as a whole
# routing and had not converged (run a7).
$(REVB_LAYOUT)/5_3_eco.odb: $(REVB_START_DB) $(REVB_START_DB:.odb=.spef) $(BUILD_REVB)/1_synth.v \
                            flow/eco_revb.tcl flow/eco_route.tcl flow/eco_slew.tcl flow/eco_check.tcl flow/rvt.tcl $(CORNER_TCL) $(SDC_FILES)
	@mkdir -p $(REVB_LAYOUT)/logs
	FLOW_BUILD=$(REVB_LAYOUT) START_DB=$(REVB_START_DB) SYNTH_NETLIST=$(BUILD_REVB)/1_synth.v ECO_ROUTE_ALL=1 \
	  FLOW_THREADS=$(ROUTE_THREADS) $(OPENROAD) -no_init -no_splash -exit -threads $(ROUTE_THREADS) \
	  -log $(REVB_LAYOUT)/logs/5_3_eco.log flow/eco_revb.tcl

# ---------------------------------------------------------------------------
# Final database and GDS
# ---------------------------------------------------------------------------
$(REVB_LAYOUT)/6_final.odb: $(REVB_LAYOUT)/5_3_eco.odb flow/final.tcl flow/extract.tcl flow/rvt.tcl $(CORNER_TCL) $(SDC_FILES)
	FLOW_BUILD=$(REVB_LAYOUT) $(RUN_OPENROAD) -log $(REVB_LAYOUT)/logs/6_final.log flow/final.tcl

$(REVB_LAYOUT)/6_final.gds: $(REVB_LAYOUT)/6_final.odb
	rm -f $@
	$(MAKE) --no-print-directory FLOW_BUILD=$(REVB_LAYOUT) -o $< $@

endif
