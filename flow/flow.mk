# ===========================================================================
# flow.mk : make rules of the greenbrier implementation flow
# ===========================================================================
BUILD        ?= build
FLOW_BUILD   ?= $(BUILD)/greenbrier
FLOW_HOME    ?= /opt/orfs/flow
FLOW_THREADS := 4

# The outline is fixed in flow/floorplan.tcl. CORE_UTILIZATION=54 sizes a
# trial core from the synthesized netlist instead.
CORE_UTILIZATION ?=

YOSYS    ?= yosys
OPENROAD ?= openroad
RUN_OPENROAD = $(OPENROAD) -no_init -no_splash -exit -threads $(FLOW_THREADS)

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES := constraints/greenbrier_func.sdc constraints/greenbrier_shift.sdc
FLOW_TCL  := flow/config.tcl flow/common.tcl

export FLOW_HOME FLOW_BUILD FLOW_THREADS RTL_FILES CORE_UTILIZATION

.PHONY: synth floorplan place ir_report check_floorplan_damaged FORCE

# ---------------------------------------------------------------------------
# Content signatures
# ---------------------------------------------------------------------------
# A fresh checkout gives every file a new date, so each stage depends on a
# signature of its inputs' content, rewritten only when that content changes.
SIGNATURES := $(FLOW_BUILD)/signatures

define signature
	@mkdir -p $(SIGNATURES)
	@cat $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(SIGNATURES)/synth: $(RTL_FILES) design.json flow/synth_read.tcl flow/synth.tcl flow/synth.sh $(FLOW_TCL) FORCE
	$(signature)
$(SIGNATURES)/floorplan: $(SDC_FILES) flow/floorplan.tcl $(FLOW_TCL) FORCE
	$(signature)
$(SIGNATURES)/scan_swap: flow/scan_swap.tcl $(FLOW_TCL) FORCE
	$(signature)
$(SIGNATURES)/pdn: flow/pdn.tcl $(FLOW_TCL) FORCE
	$(signature)
$(SIGNATURES)/global_place: flow/global_place.tcl $(FLOW_TCL) FORCE
	$(signature)
$(SIGNATURES)/scan_stitch: flow/scan_stitch.tcl flow/scan_common.tcl $(FLOW_TCL) FORCE
	$(signature)
$(SIGNATURES)/detail_place: $(SDC_FILES) flow/detail_place.tcl $(FLOW_TCL) FORCE
	$(signature)

synth:     $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
place:     $(FLOW_BUILD)/3_place.odb

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
$(FLOW_BUILD)/1_synth.v: $(SIGNATURES)/synth
	@mkdir -p $(FLOW_BUILD)/logs
	$(YOSYS) -q -c flow/synth_read.tcl -l $(FLOW_BUILD)/logs/1_0_synth_read.log
	YOSYS=$(YOSYS) FLOW_HOME=$(FLOW_HOME) flow/synth.sh $(FLOW_BUILD)
	@grep -E "^ +[0-9]+ +[0-9.E+]+ +cells$$" $(FLOW_BUILD)/reports/1_synth_stat.txt

# ---------------------------------------------------------------------------
# Floorplan: outline, macros, pins, taps, scan swap and power grid
# ---------------------------------------------------------------------------
$(FLOW_BUILD)/2_1_floorplan.odb: $(FLOW_BUILD)/1_synth.v $(SIGNATURES)/floorplan
	$(RUN_OPENROAD) -log $(FLOW_BUILD)/logs/2_1_floorplan.log flow/floorplan.tcl

$(FLOW_BUILD)/2_2_scan_swap.odb: $(FLOW_BUILD)/2_1_floorplan.odb $(SIGNATURES)/scan_swap
	$(RUN_OPENROAD) -log $(FLOW_BUILD)/logs/2_2_scan_swap.log flow/scan_swap.tcl

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/2_2_scan_swap.odb $(SIGNATURES)/pdn
	$(RUN_OPENROAD) -log $(FLOW_BUILD)/logs/2_3_pdn.log flow/pdn.tcl

# ---------------------------------------------------------------------------
# Placement: global placement, scan stitch, repair and detailed placement
# ---------------------------------------------------------------------------
$(FLOW_BUILD)/3_1_global_place.odb: $(FLOW_BUILD)/2_floorplan.odb $(SIGNATURES)/global_place
	$(RUN_OPENROAD) -log $(FLOW_BUILD)/logs/3_1_global_place.log flow/global_place.tcl

$(FLOW_BUILD)/3_2_scan_stitch.odb: $(FLOW_BUILD)/3_1_global_place.odb $(SIGNATURES)/scan_stitch
	$(RUN_OPENROAD) -log $(FLOW_BUILD)/logs/3_2_scan_stitch.log flow/scan_stitch.tcl

$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/3_2_scan_stitch.odb $(SIGNATURES)/detail_place
	$(RUN_OPENROAD) -log $(FLOW_BUILD)/logs/3_3_detail_place.log flow/detail_place.tcl

# ---------------------------------------------------------------------------
# Static drop estimate, outside the CI run
# ---------------------------------------------------------------------------
ir_report: $(FLOW_BUILD)/3_place.odb
	$(RUN_OPENROAD) -log $(FLOW_BUILD)/logs/3_place_ir.log flow/ir_report.tcl
	@grep -E "^(Net|Worstcase IR drop|Percentage drop)" $(FLOW_BUILD)/logs/3_place_ir.log

# ---------------------------------------------------------------------------
# Floorplan check on a damaged copy, which must fail
# ---------------------------------------------------------------------------
check_floorplan_damaged: $(FLOW_BUILD)/3_place.odb
	$(RUN_OPENROAD) -log $(FLOW_BUILD)/logs/damage.log flow/damage.tcl
	@if CHECK_DB=$(FLOW_BUILD)/3_place_damaged.odb $(RUN_OPENROAD) \
	    -log $(FLOW_BUILD)/logs/check_floorplan_damaged.log scripts/check_floorplan.tcl; then \
	  echo "check_floorplan passed a damaged database"; exit 1; \
	else \
	  echo "check_floorplan failed on the damaged database, as it must"; \
	fi

# ---------------------------------------------------------------------------
# Clock tree, routing and final views
# ---------------------------------------------------------------------------
.PHONY: cts route eco final power_sources

ROUTE_THREADS := 8
CORNER_TCL    := flow/corners.tcl $(FLOW_TCL)

$(SIGNATURES)/cts: $(SDC_FILES) flow/cts.tcl flow/scan_order.tcl flow/scan_common.tcl $(CORNER_TCL) FORCE
	$(signature)
$(SIGNATURES)/shift_hold: $(SDC_FILES) flow/shift_hold.tcl $(CORNER_TCL) FORCE
	$(signature)
$(SIGNATURES)/global_route: $(SDC_FILES) flow/global_route.tcl flow/eco_slew.tcl $(CORNER_TCL) FORCE
	$(signature)
$(SIGNATURES)/detail_route: flow/detail_route.tcl $(FLOW_TCL) FORCE
	$(signature)
$(SIGNATURES)/route_extract: flow/route_extract.tcl flow/extract.tcl $(CORNER_TCL) FORCE
	$(signature)
$(SIGNATURES)/eco: $(SDC_FILES) flow/eco.tcl flow/eco_route.tcl flow/eco_sessions.sh flow/eco_slew.tcl flow/extract.tcl flow/rvt.tcl $(CORNER_TCL) FORCE
	$(signature)
$(SIGNATURES)/final: $(SDC_FILES) flow/final.tcl flow/extract.tcl flow/rvt.tcl $(CORNER_TCL) FORCE
	$(signature)

cts:   $(FLOW_BUILD)/4_cts.odb
route: $(FLOW_BUILD)/5_2_route.odb
eco:   $(FLOW_BUILD)/5_3_eco.odb
final: $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.gds

$(FLOW_BUILD)/4_1_cts.odb: $(FLOW_BUILD)/3_place.odb $(SIGNATURES)/cts
	$(RUN_OPENROAD) -log $(FLOW_BUILD)/logs/4_1_cts.log flow/cts.tcl

# Shift-mode hold repair, in a session of its own after each func repair
$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/4_1_cts.odb $(SIGNATURES)/shift_hold
	SHIFT_INPUT=4_1_cts.odb SHIFT_OUTPUT=4_cts.odb SHIFT_ESTIMATE=placement \
	  $(RUN_OPENROAD) -log $(FLOW_BUILD)/logs/4_2_shift_hold.log flow/shift_hold.tcl

$(FLOW_BUILD)/5_1_1_grt.odb: $(FLOW_BUILD)/4_cts.odb $(SIGNATURES)/global_route
	$(RUN_OPENROAD) -log $(FLOW_BUILD)/logs/5_1_grt.log flow/global_route.tcl

$(FLOW_BUILD)/5_1_grt.odb: $(FLOW_BUILD)/5_1_1_grt.odb $(SIGNATURES)/shift_hold
	SHIFT_INPUT=5_1_1_grt.odb SHIFT_OUTPUT=5_1_grt.odb SHIFT_ESTIMATE=global_routing \
	  $(RUN_OPENROAD) -log $(FLOW_BUILD)/logs/5_1_2_shift_hold.log flow/shift_hold.tcl

# Detailed routing alone runs on eight threads.
$(FLOW_BUILD)/5_2_route.odb: $(FLOW_BUILD)/5_1_grt.odb $(SIGNATURES)/detail_route
	FLOW_THREADS=$(ROUTE_THREADS) $(OPENROAD) -no_init -no_splash -exit -threads $(ROUTE_THREADS) \
	  -log $(FLOW_BUILD)/logs/5_2_route.log flow/detail_route.tcl

# The routed database is extracted in a session of its own, and the timing
# ECO (flow/eco.tcl) repairs only where a corner misses.
#
# ECO_ROUTE_STAGE=1 (revision A): the ECO runs twice. Its first run repairs
# with new cells (the slew split on extracted wiring, design, setup and hold
# repair) and routes only the changed nets and those beside changed cells
# again, every other net keeping its wiring (flow/eco_route.tcl, as
# revision B's edit does since run rb3), on eight threads; where that does
# not end clean, the stage routes every net again from its guides, as runs
# a9 and r1 did (ECO_ROUTE_ALL=1). Its result is extracted, and the second
# run swaps Vt twins in place on that extraction, keeping every wire. ECO_ROUTE_STAGE=0
# (revision B's inner make, eco/eco_layout.mk, whose routing comes from the
# edit) runs the in-place ECO alone on the routed database.
ECO_ROUTE_STAGE ?= 1

$(FLOW_BUILD)/5_2_route.spef: $(FLOW_BUILD)/5_2_route.odb $(SIGNATURES)/route_extract
	$(RUN_OPENROAD) -log $(FLOW_BUILD)/logs/5_2_route_extract.log flow/route_extract.tcl

ifeq ($(ECO_ROUTE_STAGE),1)
$(FLOW_BUILD)/5_3_1_eco_route.odb: $(FLOW_BUILD)/5_2_route.odb $(FLOW_BUILD)/5_2_route.spef $(SIGNATURES)/eco
	ECO_ROUTE=1 ECO_ROUTE_ALL=0 ECO_OUTPUT=5_3_1_eco_route FLOW_THREADS=$(ROUTE_THREADS) \
	  flow/eco_sessions.sh $(FLOW_BUILD)/5_3_1_eco_route.restart $(FLOW_BUILD)/logs/5_3_1_eco_route.log flow/eco.tcl \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(ROUTE_THREADS)

$(FLOW_BUILD)/5_3_1_eco_route.spef: $(FLOW_BUILD)/5_3_1_eco_route.odb $(SIGNATURES)/route_extract
	EXTRACT_INPUT=5_3_1_eco_route $(RUN_OPENROAD) -log $(FLOW_BUILD)/logs/5_3_1_eco_route_extract.log flow/route_extract.tcl

$(FLOW_BUILD)/5_3_eco.odb: $(FLOW_BUILD)/5_3_1_eco_route.odb $(FLOW_BUILD)/5_3_1_eco_route.spef $(SIGNATURES)/eco
	ECO_INPUT=5_3_1_eco_route FLOW_THREADS=$(ROUTE_THREADS) $(OPENROAD) -no_init -no_splash -exit -threads $(ROUTE_THREADS) \
	  -log $(FLOW_BUILD)/logs/5_3_eco.log flow/eco.tcl
else
$(FLOW_BUILD)/5_3_eco.odb: $(FLOW_BUILD)/5_2_route.odb $(FLOW_BUILD)/5_2_route.spef $(SIGNATURES)/eco
	FLOW_THREADS=$(ROUTE_THREADS) $(OPENROAD) -no_init -no_splash -exit -threads $(ROUTE_THREADS) \
	  -log $(FLOW_BUILD)/logs/5_3_eco.log flow/eco.tcl
endif

$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/5_3_eco.odb $(SIGNATURES)/final
	$(RUN_OPENROAD) -log $(FLOW_BUILD)/logs/6_final.log flow/final.tcl

# ---------------------------------------------------------------------------
# GDS, streamed by KLayout with the platform's layer map
# ---------------------------------------------------------------------------
# The technology file names its LEFs relative to the DEF's folder, or the
# stream loses its vias with only a warning. The register files have no
# layout, so their cells may stay empty.
KLAYOUT      ?= klayout
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
STREAM_LEFS  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
STREAM_GDS   := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
                $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
                $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(FLOW_BUILD)/klayout.lyt --lef-files $(STREAM_LEFS) --reference-dir $(FLOW_BUILD)
	GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz -rd design_name=greenbrier \
	  -rd in_def=$(FLOW_BUILD)/6_final.def -rd in_files="$(STREAM_GDS)" -rd seal_file= \
	  -rd out_file=$(FLOW_BUILD)/6_final_stream.gds -rd tech_file=$(FLOW_BUILD)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_BUILD)/logs/6_gds.log 2>&1 || \
	  { tail -20 $(FLOW_BUILD)/logs/6_gds.log; exit 1; }
	@grep -E "^\[(ERROR|WARNING)" $(FLOW_BUILD)/logs/6_gds.log | sort | uniq -c || true
	mv $(FLOW_BUILD)/6_final_stream.gds $@

# ---------------------------------------------------------------------------
# Supply feed points for signoff/greenbrier.toml
# ---------------------------------------------------------------------------
power_sources: $(FLOW_BUILD)/2_floorplan.odb
	@CHECK_DB=$< $(RUN_OPENROAD) scripts/power_sources.tcl | grep -E '^(sources|  \[|\])'
