# ===========================================================================
# handoff.mk : make rules of the hand-off views
# ===========================================================================
HANDOFF_SOURCE_A ?= $(BUILD)/greenbrier
HANDOFF_SOURCE_B ?= $(BUILD)/revb
HANDOFF_OUT      ?= $(BUILD)/handoff

HANDOFF_TCL := flow/handoff.tcl flow/rvt.tcl $(CORNER_TCL)

.PHONY: handoff handoff_a handoff_b

handoff: handoff_a handoff_b

# One OpenROAD session at a time, whatever -j says
.NOTPARALLEL: handoff handoff_a handoff_b

# ---------------------------------------------------------------------------
# Content signatures
# ---------------------------------------------------------------------------
# As in flow.mk, each view depends on a signature of its inputs' content.
# The database is hashed once for all the views that read it.
define handoff_signature
	@mkdir -p $(@D)
	@cat $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ---------------------------------------------------------------------------
# Views of one revision: $(1) is its letter, $(2) its source folder
# ---------------------------------------------------------------------------
define handoff_views
HANDOFF_VIEWS_$(1) := $(addprefix $(HANDOFF_OUT)/$(1)/greenbrier, \
  _SS.spef _TT.spef _FF.spef .lef .v _pg.v _SS.lib _TT.lib _FF.lib _func.sdc _shift.sdc .gds)

handoff_$(1): $(HANDOFF_OUT)/$(1)/greenbrier.sha256
.NOTPARALLEL: $(HANDOFF_OUT)/$(1)/greenbrier.sha256

$(HANDOFF_OUT)/work/$(1)/signatures/database: $(2)/6_final.odb FORCE
	$$(handoff_signature)
$(HANDOFF_OUT)/work/$(1)/signatures/gds: $(2)/6_final.gds FORCE
	$$(handoff_signature)
$(HANDOFF_OUT)/work/$(1)/signatures/spef: $(HANDOFF_OUT)/work/$(1)/signatures/database \
    flow/handoff_spef.tcl $(HANDOFF_TCL) FORCE
	$$(handoff_signature)
$(HANDOFF_OUT)/work/$(1)/signatures/lef: $(HANDOFF_OUT)/work/$(1)/signatures/database \
    flow/handoff_lef.tcl $(HANDOFF_TCL) FORCE
	$$(handoff_signature)
$(HANDOFF_OUT)/work/$(1)/signatures/netlist: $(HANDOFF_OUT)/work/$(1)/signatures/database \
    flow/handoff_netlist.tcl $(HANDOFF_TCL) FORCE
	$$(handoff_signature)
$(HANDOFF_OUT)/work/$(1)/signatures/liberty: $(HANDOFF_OUT)/work/$(1)/signatures/database \
    constraints/greenbrier_func.sdc flow/handoff_liberty.tcl $(HANDOFF_TCL) FORCE
	$$(handoff_signature)
$(HANDOFF_OUT)/work/$(1)/signatures/sdc: $(HANDOFF_OUT)/work/$(1)/signatures/database \
    $(SDC_FILES) flow/handoff_sdc.tcl $(HANDOFF_TCL) FORCE
	$$(handoff_signature)

# The models and the constraints read the parasitics, which come first.
$(HANDOFF_OUT)/$(1)/greenbrier_SS.spef $(HANDOFF_OUT)/$(1)/greenbrier_TT.spef \
$(HANDOFF_OUT)/$(1)/greenbrier_FF.spef &: $(HANDOFF_OUT)/work/$(1)/signatures/spef
	@mkdir -p $(HANDOFF_OUT)/work/$(1)/logs
	$$(HANDOFF_ENV_$(1)) $$(RUN_OPENROAD) -log $(HANDOFF_OUT)/work/$(1)/logs/spef.log flow/handoff_spef.tcl

$(HANDOFF_OUT)/$(1)/greenbrier.lef: $(HANDOFF_OUT)/work/$(1)/signatures/lef
	@mkdir -p $(HANDOFF_OUT)/work/$(1)/logs
	$$(HANDOFF_ENV_$(1)) $$(RUN_OPENROAD) -log $(HANDOFF_OUT)/work/$(1)/logs/lef.log flow/handoff_lef.tcl

$(HANDOFF_OUT)/$(1)/greenbrier.v $(HANDOFF_OUT)/$(1)/greenbrier_pg.v &: $(HANDOFF_OUT)/work/$(1)/signatures/netlist
	@mkdir -p $(HANDOFF_OUT)/work/$(1)/logs
	$$(HANDOFF_ENV_$(1)) $$(RUN_OPENROAD) -log $(HANDOFF_OUT)/work/$(1)/logs/netlist.log flow/handoff_netlist.tcl

$(HANDOFF_OUT)/$(1)/greenbrier_%.lib: $(HANDOFF_OUT)/work/$(1)/signatures/liberty $(HANDOFF_OUT)/$(1)/greenbrier_%.spef
	@mkdir -p $(HANDOFF_OUT)/work/$(1)/logs
	HANDOFF_CORNER=$$* $$(HANDOFF_ENV_$(1)) $$(RUN_OPENROAD) -log $(HANDOFF_OUT)/work/$(1)/logs/liberty_$$*.log \
	  flow/handoff_liberty.tcl

$(HANDOFF_OUT)/$(1)/greenbrier_func.sdc $(HANDOFF_OUT)/$(1)/greenbrier_shift.sdc: $(HANDOFF_OUT)/$(1)/greenbrier_%.sdc: \
    $(HANDOFF_OUT)/work/$(1)/signatures/sdc $(HANDOFF_OUT)/$(1)/greenbrier_SS.spef \
    $(HANDOFF_OUT)/$(1)/greenbrier_TT.spef $(HANDOFF_OUT)/$(1)/greenbrier_FF.spef
	@mkdir -p $(HANDOFF_OUT)/work/$(1)/logs
	HANDOFF_MODE=$$* $$(HANDOFF_ENV_$(1)) $$(RUN_OPENROAD) -log $(HANDOFF_OUT)/work/$(1)/logs/sdc_$$*.log \
	  flow/handoff_sdc.tcl

$(HANDOFF_OUT)/$(1)/greenbrier.gds: $(HANDOFF_OUT)/work/$(1)/signatures/gds
	@mkdir -p $(HANDOFF_OUT)/$(1)
	cp $(2)/6_final.gds $$@.part
	mv $$@.part $$@

# Checksums of every view, for the receiving side
$(HANDOFF_OUT)/$(1)/greenbrier.sha256: $$(HANDOFF_VIEWS_$(1))
	cd $(HANDOFF_OUT)/$(1) && sha256sum $$(notdir $$^) > $$(notdir $$@).part && mv $$(notdir $$@).part $$(notdir $$@)
	@cat $$@
endef

HANDOFF_ENV_a = FLOW_BUILD=$(HANDOFF_OUT)/work/a HANDOFF_REVISION=a HANDOFF_SOURCE=$(HANDOFF_SOURCE_A) \
                HANDOFF_DIR=$(HANDOFF_OUT)/a
HANDOFF_ENV_b = FLOW_BUILD=$(HANDOFF_OUT)/work/b HANDOFF_REVISION=b HANDOFF_SOURCE=$(HANDOFF_SOURCE_B) \
                HANDOFF_DIR=$(HANDOFF_OUT)/b

$(eval $(call handoff_views,a,$(HANDOFF_SOURCE_A)))
$(eval $(call handoff_views,b,$(HANDOFF_SOURCE_B)))
