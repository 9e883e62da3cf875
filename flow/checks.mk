# ===========================================================================
# checks.mk : make rules of the project's own short checks
# ===========================================================================
BUILD        ?= build
FLOW_BUILD   ?= $(BUILD)/greenbrier
OPENROAD     ?= openroad
CHECKS_BUILD ?= $(BUILD)/checks
CHECK_OPENROAD = $(OPENROAD) -no_init -no_splash -exit -threads 4

PLACED_DB   := $(FLOW_BUILD)/3_place.odb
CTS_DB      := $(FLOW_BUILD)/4_cts.odb
FINAL_DB    := $(FLOW_BUILD)/6_final.odb

# The final database once it exists, else the placed one. The clock report
# needs a tree, so it takes the final or the clock-tree database.
CHECK_DB ?= $(firstword $(wildcard $(FINAL_DB)) $(PLACED_DB))
CLOCK_DB ?= $(firstword $(wildcard $(FINAL_DB) $(CTS_DB)) $(FINAL_DB))
POWER_DB ?= $(firstword $(wildcard $(FINAL_DB) $(CTS_DB)) $(PLACED_DB))
SCAN_NETLIST ?= $(wildcard $(FLOW_BUILD)/6_final.v)
# The chains are stitched after global placement and ordered again by clock
# leaf after the tree, so a database from the tree on has the later list.
SCAN_CHAINS ?= $(if $(filter $(PLACED_DB),$(CHECK_DB)),$(FLOW_BUILD)/reports/3_2_scan_chains.txt,$(FLOW_BUILD)/reports/4_cts_scan_chains.txt)
SCAN_SOURCE := $(if $(SCAN_NETLIST),--netlist $(SCAN_NETLIST),--db $(CHECK_DB))

DAMAGED := $(CHECKS_BUILD)/damaged

# Revision B runs these checks with its own folders, its patched design
# description and its chain list (see signoff_b in the Makefile).
DESIGN_JSON  ?= design.json
RESET_SOURCE ?= rtl/gbv_report_out.sv
export DESIGN_JSON

.PHONY: checks checks_bad scan_shift scan_shift_bad reset_check reset_check_bad \
        clock_report clock_report_bad idle_power idle_power_bad design_figures design_figures_bad \
        restart_slack restart_slack_bad \
        equiv_points equiv_points_bad equiv_points_report_bad equiv_points_noreport_bad

checks: scan_shift reset_check clock_report idle_power design_figures restart_slack
checks_bad: scan_shift_bad reset_check_bad clock_report_bad idle_power_bad design_figures_bad restart_slack_bad

# A _bad target passes only when its check fails on the damaged input for
# the expected reason: $(call expect_failure,command,log,reason pattern)
define expect_failure
	@mkdir -p $(dir $(2))
	@$(1) > $(2) 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL) ' $(2); \
	if [ $$status -eq 0 ]; then \
	  echo "$@: the check passed a damaged input"; exit 1; \
	elif ! grep -qE '^FAIL .*($(3))' $(2); then \
	  echo "$@: the check failed for another reason (see $(2))"; exit 1; \
	fi; \
	echo "$@: the check failed on the damaged input, as it must"
endef

# ---------------------------------------------------------------------------
# Scan shift through every chain
# ---------------------------------------------------------------------------
scan_shift: $(if $(SCAN_NETLIST),$(SCAN_NETLIST),$(CHECK_DB))
	scripts/scan_shift.sh $(SCAN_SOURCE) --chains $(SCAN_CHAINS) --out $(CHECKS_BUILD)/scan_shift

# One flop of chain 3 is left out of the chain.
scan_shift_bad: $(CHECK_DB)
	@mkdir -p $(DAMAGED)
	FAULT=scan CHECK_DB=$(CHECK_DB) DAMAGED_DB=$(DAMAGED)/scan.odb CHAINS_REPORT=$(SCAN_CHAINS) \
	  $(CHECK_OPENROAD) scripts/damage_checks.tcl
	$(call expect_failure,scripts/scan_shift.sh --db $(DAMAGED)/scan.odb --chains $(SCAN_CHAINS) \
	  --out $(CHECKS_BUILD)/scan_shift_bad,$(CHECKS_BUILD)/scan_shift_bad.log,chains wrong)

# ---------------------------------------------------------------------------
# Outputs known after reset
# ---------------------------------------------------------------------------
reset_check:
	scripts/reset_check.sh --out $(CHECKS_BUILD)/reset_check

# The report output's valid register loses its reset.
reset_check_bad:
	$(call expect_failure,scripts/reset_check.sh --out $(CHECKS_BUILD)/reset_check_bad \
	  --drop-reset $(RESET_SOURCE):report_valid,$(CHECKS_BUILD)/reset_check_bad.log,unknown at)

# ---------------------------------------------------------------------------
# Clock skew and slew, one session per corner
# ---------------------------------------------------------------------------
clock_report: $(wildcard $(CLOCK_DB))
	@mkdir -p $(CHECKS_BUILD)/clock_report
	@failed=0; \
	for corner in SS TT FF; do \
	  log=$(CHECKS_BUILD)/clock_report/$$corner.log; \
	  CLOCK_CORNER=$$corner CHECK_DB=$(CLOCK_DB) $(CHECK_OPENROAD) scripts/clock_report.tcl > $$log 2>&1 || failed=1; \
	  grep -vE '^(\[(INFO|WARNING)|OpenROAD|Features|This program|license|Copyright)' $$log; \
	  grep -qE '^(PASS|FAIL) clock_report' $$log || { echo "FAIL clock_report $$corner: no verdict in $$log"; failed=1; }; \
	done; \
	exit $$failed

# One clk_core register is moved from its leaf buffer to the clock root.
clock_report_bad: $(wildcard $(CLOCK_DB))
	@mkdir -p $(DAMAGED)
	FAULT=clock CHECK_DB=$(CLOCK_DB) DAMAGED_DB=$(DAMAGED)/clock.odb $(CHECK_OPENROAD) scripts/damage_checks.tcl
	$(call expect_failure,CLOCK_CORNER=TT CHECK_DB=$(DAMAGED)/clock.odb $(CHECK_OPENROAD) \
	  scripts/clock_report.tcl,$(CHECKS_BUILD)/clock_report_bad.log,skew over)

# ---------------------------------------------------------------------------
# Idle power against full load
# ---------------------------------------------------------------------------
idle_power: $(POWER_DB)
	scripts/idle_power.sh --db $(POWER_DB) --out $(CHECKS_BUILD)/idle_power

idle_power_bad: $(POWER_DB)
	@mkdir -p $(DAMAGED)
	FAULT=power CHECK_DB=$(POWER_DB) DAMAGED_DB=$(DAMAGED)/power.odb $(CHECK_OPENROAD) scripts/damage_checks.tcl
	$(call expect_failure,scripts/idle_power.sh --db $(DAMAGED)/power.odb \
	  --out $(CHECKS_BUILD)/idle_power_bad,$(CHECKS_BUILD)/idle_power_bad.log,over 15)

# ---------------------------------------------------------------------------
# SLVT share, utilization, outline and pin sides
# ---------------------------------------------------------------------------
design_figures: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) $(CHECK_OPENROAD) scripts/design_figures.tcl

# Two in five LVT cells become SLVT, the top quarter of the rows goes, and
# verdict_valid moves to the west edge.
design_figures_bad: $(CHECK_DB)
	@mkdir -p $(DAMAGED)
	FAULT=figures CHECK_DB=$(CHECK_DB) DAMAGED_DB=$(DAMAGED)/figures.odb $(CHECK_OPENROAD) scripts/damage_checks.tcl
	$(call expect_failure,CHECK_DB=$(DAMAGED)/figures.odb $(CHECK_OPENROAD) \
	  scripts/design_figures.tcl,$(CHECKS_BUILD)/design_figures_bad.log,SLVT share.*utilization.*off their side)

# ---------------------------------------------------------------------------
# ECO margin on the restart-controlled loop endpoints
# ---------------------------------------------------------------------------
restart_slack: $(FINAL_DB)
	CHECK_DB=$(FINAL_DB) $(CHECK_OPENROAD) scripts/restart_slack.tcl

# Thirty buffers stand ahead of one context bit.
restart_slack_bad: $(FINAL_DB)
	@mkdir -p $(DAMAGED)
	FAULT=restart CHECK_DB=$(FINAL_DB) DAMAGED_DB=$(DAMAGED)/restart.odb $(CHECK_OPENROAD) scripts/damage_checks.tcl
	cp $(FLOW_BUILD)/6_final.spef $(DAMAGED)/restart.spef
	$(call expect_failure,CHECK_DB=$(DAMAGED)/restart.odb $(CHECK_OPENROAD) \
	  scripts/restart_slack.tcl,$(CHECKS_BUILD)/restart_slack_bad.log,worst .* at u_ctx_path)

# ---------------------------------------------------------------------------
# Next-state equivalence of registers that sign-off's equiv leaves undecided
# ---------------------------------------------------------------------------
# Revision B: sign-off's equiv check can leave registers' next states
# undecided within its SAT budget (the row in signoff/pending). This check
# takes them from that sign-off run's own report (EQUIV_SIGNOFF: report.json
# and equiv/points.txt) and proves them on its own: the final netlist's
# cones against the resynthesized patched RTL's, every flop cut, by ABC's
# cec with a budget of 5,000,000 conflicts a point (scripts/equiv_points.sh).
# It fails when that report is missing, can't be read, is of other netlists
# or lists another kind of point.
EQUIV_GOLD    ?= $(BUILD)/revb/1_synth.v
EQUIV_GATE    ?= $(BUILD)/revb/6_final.v
EQUIV_SIGNOFF ?= $(BUILD)/signoff_revb

equiv_points:
	scripts/equiv_points.sh $(EQUIV_GOLD) $(EQUIV_GATE) $(CHECKS_BUILD)/equiv_points --signoff $(EQUIV_SIGNOFF)

# Three damaged inputs, each of which the check must fail:
# - the gate's two registers below change places (the only typed list);
# - sign-off's report gains one undecided register beyond its own count;
# - there is no sign-off report at all.
EQUIV_SWAP_REGISTERS := u_lookup.p2_signature[0]_reg u_lookup.p2_signature[2]_reg
EQUIV_DAMAGED        := $(DAMAGED)/equiv_signoff

equiv_points_bad: equiv_points_report_bad equiv_points_noreport_bad
	$(call expect_failure,EQUIV_SWAP=1 scripts/equiv_points.sh $(EQUIV_GOLD) $(EQUIV_GATE) \
	  $(CHECKS_BUILD)/equiv_points_bad --registers $(EQUIV_SWAP_REGISTERS),$(CHECKS_BUILD)/equiv_points_bad.log,NOT EQUIVALENT)

# The added register is the first p2_signature bit that the report does not
# list, so the report names a register outside the run's undecided set.
equiv_points_report_bad:
	@rm -rf $(EQUIV_DAMAGED) && mkdir -p $(EQUIV_DAMAGED)/equiv
	cp $(EQUIV_SIGNOFF)/report.json $(EQUIV_DAMAGED)/report.json
	cp $(EQUIV_SIGNOFF)/equiv/points.txt $(EQUIV_DAMAGED)/equiv/points.txt 2>/dev/null || : > $(EQUIV_DAMAGED)/equiv/points.txt
	for bit in $$(seq 0 31); do \
	  name="u_lookup.p2_signature[$$bit]_reg"; \
	  grep -qxF "undecided registers $$name" $(EQUIV_DAMAGED)/equiv/points.txt || \
	    { echo "undecided registers $$name" >> $(EQUIV_DAMAGED)/equiv/points.txt; break; }; \
	done
	$(call expect_failure,scripts/equiv_points.sh $(EQUIV_GOLD) $(EQUIV_GATE) $(CHECKS_BUILD)/equiv_points_report_bad \
	  --signoff $(EQUIV_DAMAGED),$(CHECKS_BUILD)/equiv_points_report_bad.log,undecided registers where)

equiv_points_noreport_bad:
	@rm -rf $(EQUIV_DAMAGED)_none && mkdir -p $(EQUIV_DAMAGED)_none
	$(call expect_failure,scripts/equiv_points.sh $(EQUIV_GOLD) $(EQUIV_GATE) $(CHECKS_BUILD)/equiv_points_noreport_bad \
	  --signoff $(EQUIV_DAMAGED)_none,$(CHECKS_BUILD)/equiv_points_noreport_bad.log,report.json can.t be read)
