# ===========================================================================
# eco.mk : revision B sources, netlist and function checks
# ===========================================================================
BUILD_REVB      ?= $(BUILD)/revb
REVB_SRC        := $(BUILD_REVB)/src
REVB_SIGNATURES := $(BUILD_REVB)/signatures
REVB_DESIGN     := $(BUILD_REVB)/design.json
REVB_SIGNOFF    := signoff run signoff/greenbrier_eco.toml

.PHONY: revb_src revb_synth revb_bench revb_function

# ---------------------------------------------------------------------------
# Content signatures
# ---------------------------------------------------------------------------
# As in flow/flow.mk, but the file names are hashed too, because the copy
# takes whole folders and a renamed file changes it.
define revb_signature
	@mkdir -p $(REVB_SIGNATURES)
	@{ echo $(filter-out FORCE,$^); cat $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

REVB_INPUTS := $(sort $(shell find rtl tb tests -type f)) design.json \
               eco/rtl.patch $(wildcard eco/tb.patch)

$(REVB_SIGNATURES)/src: $(REVB_INPUTS) eco/eco.mk FORCE
	$(revb_signature)
$(REVB_SIGNATURES)/design: design.json scripts/revb_design.py FORCE
	$(revb_signature)

# ---------------------------------------------------------------------------
# Patched copy of the sources
# ---------------------------------------------------------------------------
# $(call apply_patch,patch,folders) patches the new copy and fails unless
# every file it patched lies in one of the folders (a|b). A patch that
# reached into rtl/ from the bench's side would change the design unseen.
define apply_patch
	@patch -p1 -d $(REVB_SRC).new --batch --fuzz=0 --no-backup-if-mismatch \
	  -i $(abspath $(1)) > $(BUILD_REVB)/$(notdir $(1)).log 2>&1 || \
	  { cat $(BUILD_REVB)/$(notdir $(1)).log; echo "$(1) does not apply"; exit 1; }
	@cat $(BUILD_REVB)/$(notdir $(1)).log
	@if grep '^patching file ' $(BUILD_REVB)/$(notdir $(1)).log | \
	    grep -vqE '^patching file ($(2))/'; then \
	  echo "$(1) patches files outside $(2)"; exit 1; \
	fi
endef

# The copy is made beside the old one and replaces it only once every
# patch has applied.
$(REVB_SRC)/design.json: $(REVB_SIGNATURES)/src
	rm -rf $(REVB_SRC).new
	mkdir -p $(REVB_SRC).new
	cp -R rtl tb tests design.json $(REVB_SRC).new/
	$(call apply_patch,eco/rtl.patch,rtl)
	$(if $(wildcard eco/tb.patch),$(call apply_patch,eco/tb.patch,tb|tests))
	rm -rf $(REVB_SRC)
	mv $(REVB_SRC).new $(REVB_SRC)

$(REVB_DESIGN): $(REVB_SIGNATURES)/design
	python3 scripts/revb_design.py design.json $(REVB_SRC) $@.new
	mv $@.new $@

revb_src: $(REVB_SRC)/design.json $(REVB_DESIGN)

# ---------------------------------------------------------------------------
# Synthesis of the patched RTL
# ---------------------------------------------------------------------------
REVB_RTL_FILES := $(addprefix $(REVB_SRC)/,$(RTL_FILES))

$(REVB_RTL_FILES): $(REVB_SRC)/design.json ;

$(REVB_SIGNATURES)/synth: $(REVB_RTL_FILES) $(REVB_DESIGN) flow/synth_read.tcl flow/synth.tcl flow/synth.sh $(FLOW_TCL) FORCE
	$(revb_signature)

$(BUILD_REVB)/1_synth.v: $(REVB_SIGNATURES)/synth
	@mkdir -p $(BUILD_REVB)/logs
	FLOW_BUILD=$(BUILD_REVB) RTL_FILES="$(REVB_RTL_FILES)" \
	  $(YOSYS) -q -c flow/synth_read.tcl -l $(BUILD_REVB)/logs/1_0_synth_read.log
	YOSYS=$(YOSYS) FLOW_HOME=$(FLOW_HOME) flow/synth.sh $(BUILD_REVB)
	@grep -E "^ +[0-9]+ +[0-9.E+]+ +cells$$" $(BUILD_REVB)/reports/1_synth_stat.txt

revb_synth: $(BUILD_REVB)/1_synth.v

# ---------------------------------------------------------------------------
# Function: lock, design, bench, coverage and mutants
# ---------------------------------------------------------------------------
revb_bench: revb_src
	$(REVB_SIGNOFF) --only lock,design,bench --out $(BUILD_REVB)/signoff_bench

revb_function: revb_src
	$(REVB_SIGNOFF) --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out $(BUILD_REVB)/signoff_function
