BUILD := build
LEVELS := pme_slice pme_hub adak_pme
PARTITIONS := pme_slice pme_hub
CI_LEVEL := pme_slice
SIGNOFF := signoff
SIGNOFF_CORES := 4

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.PHONY: all model sim synth equivalence floorplan place signoff signoff-quick signoff-ci early ci views FORCE \
	$(addprefix synth-,$(LEVELS)) $(addprefix signoff-,$(LEVELS)) $(addprefix early-,$(LEVELS))

empty :=
space := $(empty) $(empty)
comma := ,

# SOURCES
# Each level's design description lists its RTL and bench. A list prints its entries separated by blanks.
design_list = $(shell python3 -c 'import functools, json, sys; value = functools.reduce(lambda v, k: v[int(k)] if isinstance(v, list) else v[k], sys.argv[2].split("."), json.load(open(sys.argv[1]))); print(*value if isinstance(value, list) else [value])' designs/$(1).json $(2))

$(foreach level,$(LEVELS),$(eval rtl_$(level) := $(call design_list,$(level),files)))
design_size = $(shell python3 -c 'import functools, json, sys; print(len(functools.reduce(lambda v, k: v[k], sys.argv[2].split("."), json.load(open(sys.argv[1])))))' designs/$(1).json $(2))

bench_adak_pme := $(call design_list,adak_pme,bench.files)

# CONTENT STAMPS
# A stamp holds the hashes of a stage's inputs and is rewritten only when they change, so a
# stage is redone when the content of its inputs changes, never for a date alone.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

# STAGE OUTPUTS
# flow/flow.mk runs the layout of each level in build/NAME/flow from the netlist and flow SDC
# named here. It provides floorplan-NAME, place-NAME and check-floorplan-NAME, and for the
# whole run final-NAME and abstract-NAME. The placed database is exported to DEF and Verilog.
synth_netlist = $(BUILD)/$(1)/synth/$(1).v
layout_results = $(BUILD)/$(1)/flow/results/asap7/$(1)/base
placed_def = $(BUILD)/$(1)/layout/placed.def
placed_netlist = $(BUILD)/$(1)/layout/placed.v
$(foreach level,$(LEVELS),$(eval FLOW_SDC_$(level) := $(CURDIR)/constraints/$(level).flow.sdc))
$(foreach level,$(LEVELS),$(eval FLOW_NETLIST_$(level) := $(call synth_netlist,$(level))))

include tools/tools.mk
-include flow/flow.mk

all: synth

# MODEL
# The protocol models, with their broken variants that must fail, on four threads.
$(BUILD)/model/inputs: FORCE
	$(call stamp,$(sort $(wildcard model/protocol/*)),$(shell rumur --version))

$(BUILD)/model/pass: $(BUILD)/model/inputs
	MODEL_BUILD=$(CURDIR)/$(BUILD)/model MODEL_THREADS=4 model/protocol/run.sh
	touch $@

model: $(BUILD)/model/pass

# SYNTHESIS
synth: $(foreach level,$(LEVELS),$(call synth_netlist,$(level)))

$(foreach level,$(LEVELS),$(eval synth-$(level): $(call synth_netlist,$(level))))

# LAYOUT
floorplan: $(addprefix floorplan-,$(LEVELS))

place: $(addprefix place-,$(LEVELS))

views: $(addprefix abstract-,$(PARTITIONS))

# SIGN-OFF
# The partitions are signed off before the top, whose levels check reads their runs.
signoff: $(addprefix signoff-,$(LEVELS))

signoff-adak_pme: $(addprefix signoff-,$(PARTITIONS))

$(addprefix signoff-,$(LEVELS)): signoff-%: final-%
	$(MAKE) --no-print-directory $(BUILD)/$*/layout/final.def
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_CORES)

signoff-adak_pme: views

signoff-quick:
	$(SIGNOFF) run signoff/adak_pme.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(BUILD)/signoff_quick

# Constraints and taps before routing: the CI level on its placed layout, the others on their netlists.
early-$(CI_LEVEL): place-$(CI_LEVEL)
	$(MAKE) --no-print-directory $(call placed_def,$(CI_LEVEL))
	$(SIGNOFF) run signoff/$(CI_LEVEL).toml --early $(call placed_def,$(CI_LEVEL)) -j $(SIGNOFF_CORES) \
		--out $(BUILD)/signoff_early/$(CI_LEVEL)

$(addprefix early-,$(filter-out $(CI_LEVEL),$(LEVELS))): early-%: synth-%
	$(SIGNOFF) run signoff/$*.toml --early $(call synth_netlist,$*) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff_early/$*

early: $(addprefix early-,$(LEVELS))

# CI
# The design, bench and mutant checks, the CI level through global placement and its floorplan check,
# the placed netlist proved equal to the RTL, and every level's constraints before routing.
$(eval $(call equivalence,$(CI_LEVEL),placed,$(call placed_netlist,$(CI_LEVEL))))

# Every step runs, so that one report shows all that failed, and the target then fails.
ci_steps := signoff-ci place-$(CI_LEVEL) check-floorplan-$(CI_LEVEL) $(BUILD)/$(CI_LEVEL)/equivalence/placed.pass early

signoff-ci:
	$(SIGNOFF) run signoff/adak_pme.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff_ci

ci:
	@failed=""; for step in $(ci_steps); do \
		echo "== $$step"; $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "CI FAILED:$$failed"; exit 1; fi; echo "CI PASSED"
