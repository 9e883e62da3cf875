# ===========================================================================
# eco_layout.mk : revision B layout from revision A's routed database
# ===========================================================================
REVB_START_DB ?= $(BUILD)/greenbrier/6_final.odb
REVB_LAYOUT   ?= $(BUILD_REVB)

.PHONY: revb_layout

# The revision's routed database comes from the netlist ECO below. Its
# extraction, the timing ECO in place (flow/eco.tcl: flavour swaps that keep
# every wire), the final stage and the GDS then come from flow.mk's rules,
# made again with FLOW_BUILD set to the revision B folder, so that both
# revisions end through the same stages. That make must not see the rule
# below, which shares its target there.
revb_layout: $(REVB_LAYOUT)/5_2_route.odb
	$(MAKE) --no-print-directory FLOW_BUILD=$(REVB_LAYOUT) ECO_ROUTE_STAGE=0 -o $(REVB_LAYOUT)/5_2_route.odb \
	  $(REVB_LAYOUT)/6_final.odb $(REVB_LAYOUT)/6_final.gds

ifneq ($(abspath $(FLOW_BUILD)),$(abspath $(REVB_LAYOUT)))

# ---------------------------------------------------------------------------
# Netlist ECO on the routed database
# ---------------------------------------------------------------------------
# Detailed routing waits inside the stage until the machine has the memory
# for it. Only the changed nets, and those beside changed cells, are routed
# again; every other net keeps its wiring (flow/eco_route.tcl, run rb3).
# Runs rb1 and rb2 and release run r1 routed every net again
# (ECO_ROUTE_ALL=1), since the router's incremental mode beside kept wiring
# had not converged (runs a7 and rb1); its two faults are mended in
# flow/eco_route.tcl, which routes every net again if the routing beside
# kept wiring does not end clean.
$(REVB_LAYOUT)/5_2_route.odb: $(REVB_START_DB) $(REVB_START_DB:.odb=.spef) $(BUILD_REVB)/1_synth.v \
                              flow/eco_revb.tcl flow/eco_route.tcl flow/eco_sessions.sh flow/eco_slew.tcl flow/rvt.tcl $(CORNER_TCL) $(SDC_FILES)
	@mkdir -p $(REVB_LAYOUT)/logs
	FLOW_BUILD=$(REVB_LAYOUT) START_DB=$(REVB_START_DB) SYNTH_NETLIST=$(BUILD_REVB)/1_synth.v ECO_ROUTE_ALL=0 \
	  FLOW_THREADS=$(ROUTE_THREADS) \
	  flow/eco_sessions.sh $(REVB_LAYOUT)/5_2_eco_revb.restart $(REVB_LAYOUT)/logs/5_2_eco_revb.log flow/eco_revb.tcl \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(ROUTE_THREADS)

endif
