# ===========================================================================
# Makefile : build, test and sign-off entry points
# ===========================================================================
BUILD    ?= build
THREADS  ?= 4
CONFIG   := signoff/greenbrier.toml
SIGNOFF  := signoff run $(CONFIG)

.PHONY: all test bench function early check signoff clean picture final_picture route_markers

all: place

include flow/flow.mk
include flow/checks.mk
include flow/handoff.mk
include eco/eco.mk
include eco/eco_layout.mk

# ---------------------------------------------------------------------------
# Function: lock, design, bench and mutants
# ---------------------------------------------------------------------------
bench:
	$(SIGNOFF) --only lock,design,bench --out $(BUILD)/signoff_bench

function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff_function

# ---------------------------------------------------------------------------
# Early sign-off and floorplan targets on the placed database
# ---------------------------------------------------------------------------
early: place
	$(SIGNOFF) --early $(BUILD)/greenbrier/3_place.odb --out $(BUILD)/signoff_early

check: place
	openroad -exit -no_init scripts/check_floorplan.tcl

# ---------------------------------------------------------------------------
# Sign-off of both revisions: the flow to GDS, every check, the own checks
# ---------------------------------------------------------------------------
# A sign-off run that ends FAIL still lets the own checks run, and the
# target fails afterwards. RECORD=--record renews runs/signoff.csv.
# Revision B starts from revision A's final database, so it follows it.
RECORD     ?=
OWN_CHECKS := scan_shift reset_check clock_report idle_power design_figures restart_slack

.PHONY: signoff_a signoff_b

signoff: signoff_a signoff_b

signoff_a: final
	@mkdir -p $(BUILD)/signoff_full
	$(SIGNOFF) -j $(THREADS) $(RECORD) --out $(BUILD)/signoff_full > $(BUILD)/signoff_full.log 2>&1; \
	  status=$$?; tail -n 60 $(BUILD)/signoff_full.log; \
	  scripts/own_checks.sh signoff/pending $(BUILD)/checks/logs $(OWN_CHECKS) || status=1; \
	  exit $$status

# The own checks on revision B take its folders; -o keeps make from
# building revision B's final files with revision A's rules.
REVB_CHECK_ARGS := FLOW_BUILD=$(BUILD_REVB) CHECKS_BUILD=$(BUILD)/checks_revb \
  SCAN_CHAINS=$(BUILD_REVB)/reports/5_3_eco_scan_chains.txt DESIGN_JSON=$(REVB_DESIGN) \
  RESET_SOURCE=$(REVB_SRC)/rtl/gbv_report_out.sv \
  -o $(BUILD_REVB)/6_final.odb -o $(BUILD_REVB)/6_final.v -o $(BUILD_REVB)/6_final.spef

signoff_b: revb_layout revb_src $(REVB_DESIGN)
	@mkdir -p $(BUILD)/signoff_revb
	$(REVB_SIGNOFF) -j $(THREADS) $(RECORD) --out $(BUILD)/signoff_revb > $(BUILD)/signoff_revb.log 2>&1; \
	  status=$$?; tail -n 60 $(BUILD)/signoff_revb.log; \
	  OWN_CHECK_ARGS="$(REVB_CHECK_ARGS)" \
	  scripts/own_checks.sh signoff/pending $(BUILD)/checks_revb/logs $(OWN_CHECKS) equiv_points || status=1; \
	  exit $$status

# ---------------------------------------------------------------------------
# What CI runs
# ---------------------------------------------------------------------------
# Two chains side by side: the function checks of both revisions (signoff's
# mutants on THREADS jobs) beside synthesis and placement (four threads),
# then the three checks of the placed database together. Run one after the
# other, the targets took 26 min 43 s on a clean clone of a447886.
.PHONY: test_function_chain test_place_chain

test:
	$(MAKE) --no-print-directory -j 2 test_function_chain test_place_chain

test_function_chain:
	$(MAKE) --no-print-directory function
	$(MAKE) --no-print-directory revb_bench

test_place_chain:
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory -j 3 early check check_floorplan_damaged

clean:
	rm -rf $(BUILD)/greenbrier $(BUILD)/signoff_*

# ---------------------------------------------------------------------------
# Figures of the integration datasheet (sections 2.3, 3.1 and 3.2)
# ---------------------------------------------------------------------------
# Port-group slack and clock arrivals on a final database and its SPEF, one
# session a corner; FLOW_BUILD=$(BUILD)/revb gives revision B's. A report,
# not a check: it builds nothing and stops when a file is missing.
.PHONY: datasheet_figures
datasheet_figures:
	@mkdir -p $(FLOW_BUILD)/reports
	@for corner in SS TT FF; do \
	  out=$(FLOW_BUILD)/reports/datasheet_figures_$$corner.txt; \
	  FIGURE_CORNER=$$corner CHECK_DB=$(FLOW_BUILD)/6_final.odb $(CHECK_OPENROAD) scripts/datasheet_figures.tcl > $$out.log 2>&1; \
	  grep -qx "DONE datasheet_figures $$corner" $$out.log || { grep -E '^(ERROR|Error)' $$out.log; echo "datasheet_figures $$corner: no report (see $$out.log)"; exit 1; }; \
	  grep -E '^(corner|port|clock) ' $$out.log > $$out; cat $$out; \
	done

# ---------------------------------------------------------------------------
# Placement picture for runs/ (generated, then committed)
# ---------------------------------------------------------------------------
LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef

picture: place
	$(RUN_OPENROAD) -log $(FLOW_BUILD)/logs/write_def.log flow/write_def.tcl
	python3 scripts/layout_image.py $(FLOW_BUILD)/3_place.def runs/place.png \
	  $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
	  $(LEF_DIR)/fakeregfile_128x64.lef

# Where the detailed router's first iteration leaves its markers (design
# review L8): that iteration alone on the global-route database, its markers
# drawn on the cells (runs/route_markers.png, generated, then committed) and
# read against what lies under them (scripts/route_markers.py).
MARKERS_DIR := $(BUILD)/route_markers
route_markers: $(FLOW_BUILD)/5_1_grt.odb
	@mkdir -p $(MARKERS_DIR)
	MARKERS_DIR=$(MARKERS_DIR) FLOW_THREADS=$(ROUTE_THREADS) $(OPENROAD) -no_init -no_splash -exit \
	  -threads $(ROUTE_THREADS) -log $(MARKERS_DIR)/route_markers.log scripts/route_markers.tcl
	python3 scripts/route_markers.py $(MARKERS_DIR)/iter0_drc.rpt $(MARKERS_DIR)/iter0.def $(MARKER_LEFS) \
	  > $(MARKERS_DIR)/route_markers.txt
	cat $(MARKERS_DIR)/route_markers.txt
	python3 scripts/layout_image.py --markers $(MARKERS_DIR)/iter0_drc.rpt $(MARKERS_DIR)/iter0.def \
	  runs/route_markers.png $(MARKER_LEFS)
MARKER_LEFS := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef $(LEF_DIR)/fakeregfile_128x64.lef

# The final database, fill and decap in grey (generated, then committed)
final_picture: final
	python3 scripts/layout_image.py $(FLOW_BUILD)/6_final.def runs/final.png \
	  $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
	  $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
	  $(LEF_DIR)/fakeregfile_128x64.lef
