# LEVELS AND PATHS
FLOW_PROJECT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD     ?= $(FLOW_PROJECT)/build
# A level that another revision shares is built in that revision's folder, FLOW_BUILD_LEVEL.
flow_build      = $(or $(FLOW_BUILD_$(1)),$(FLOW_BUILD))
FLOW_LEVELS    := pme_slice pme_hub adak_pme
FLOW_CORES     ?= 4
# The tool include names the place-and-route program
PNR_EXE        ?= $(shell command -v openroad)
FLOW_HOME      ?= /opt/orfs/flow
FLOW_DONT_USE   = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

flow_root       = $(call flow_build,$(1))/$(1)/flow
flow_results    = $(call flow_root,$(1))/results/asap7/$(1)/base
flow_views      = $(call flow_build,$(1))/$(1)/views

# The netlist and SDC are copied in as the synthesis results; -o keeps the
# flow from rerunning its own synthesis for them. The stages of one level run in
# order (-j 1), because the stock flow's rules race when make runs them in parallel,
# while the two partitions may still run side by side.
flow_make = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_PROJECT)/flow/$(1)/config.mk \
	WORK_HOME=$(call flow_root,$(1)) \
	FLOW_SDC=$(FLOW_SDC_$(1)) \
	OPENROAD_EXE=$(PNR_EXE) \
	NUM_CORES=$(FLOW_CORES) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	PME_SLICE_VIEWS=$(call flow_views,pme_slice) \
	PME_HUB_VIEWS=$(call flow_views,pme_hub) \
	-o $(call flow_results,$(1))/1_1_yosys_canonicalize.rtlil

report_stage_place = 3_place
report_stage_cts   = 4_cts
report_stage_grt   = 5_1_grt
report_stage_final = 6_final

# Paths in a stamp count from the project, so that a stamp holds in any checkout.
flow_relative = $(patsubst $(FLOW_PROJECT)/%,%,$(abspath $(1)))

# The top's own views, written after its sign-off, read sign-off's parasitics at each corner.
view_spef_code_slow    = SS
view_spef_code_fast    = FF
view_spef_code_typical = TT
view_spef  = $(if $(filter adak_pme,$(1)),$(call flow_build,$(1))/signoff/$(1)/parasitics/$(view_spef_code_$(2)).spef)
view_spefs = $(foreach corner,slow fast typical,$(call view_spef,$(1),$(corner)))
# and its own SDC, the functional clocks without the flow's scan clock (see that file).
view_sdc   = $(if $(filter adak_pme,$(1)),$(FLOW_PROJECT)/constraints/$(1).view.sdc)

# The top's layout reads its partitions' views.
flow_view_targets_adak_pme = abstract-pme_slice abstract-pme_hub
flow_view_files_adak_pme = $(foreach part,pme_slice pme_hub,$(call flow_views,$(part))/$(part).lef \
	$(call flow_views,$(part))/$(part)_slow.lib $(call flow_views,$(part))/$(part)_fast.lib)

define flow_level
FLOW_SDC_$(1) ?= $(FLOW_PROJECT)/constraints/$(1).flow.sdc
FLOW_NETLIST_$(1) ?= $(call flow_build,$(1))/$(1)/synth/$(1).v

# The flow's inputs by content: netlist, SDCs, the level's and the common settings and
# scripts, and for the top its partitions' views. The stamp changes only with their content,
# and then the level's layout starts again from the floorplan.
$(call flow_build,$(1))/$(1)/flow_inputs: $$(FLOW_NETLIST_$(1)) $(flow_view_targets_$(1)) FORCE
	$$(call stamp,$$(call flow_relative,$$(FLOW_NETLIST_$(1)) $$(FLOW_SDC_$(1)) \
		$(FLOW_PROJECT)/constraints/$(1).core.sdc \
		$$(sort $$(wildcard $(FLOW_PROJECT)/flow/$(1)/* $(FLOW_PROJECT)/flow/common/*)) \
		$$(wildcard $(flow_view_files_$(1)))),$(FLOW_DONT_USE) $(FLOW_CORES))

$(call flow_results,$(1))/1_2_yosys.v: $(call flow_build,$(1))/$(1)/flow_inputs
	mkdir -p $$(@D)
	cp $$(FLOW_NETLIST_$(1)) $$@

# The SDC is sourced from its own folder, where the files it sources lie.
$(call flow_results,$(1))/1_2_yosys.sdc: $(call flow_build,$(1))/$(1)/flow_inputs
	mkdir -p $$(@D)
	echo 'source $$(FLOW_SDC_$(1))' > $$@

.PHONY: floorplan-$(1) place-$(1) report-place-$(1) report-cts-$(1) report-grt-$(1) report-final-$(1) congestion-$(1) abstract-$(1) cts-$(1)
.PHONY: lane-loop-$(1)
.PHONY: grt-$(1) route-$(1) final-$(1) check-floorplan-$(1) clean-flow-$(1)
floorplan-$(1): $(call flow_results,$(1))/1_2_yosys.v $(call flow_results,$(1))/1_2_yosys.sdc
	$$(call flow_make,$(1)) SDC_FILE=$(call flow_results,$(1))/1_2_yosys.sdc floorplan

place-$(1): floorplan-$(1)
	$$(call flow_make,$(1)) SDC_FILE=$(call flow_results,$(1))/1_2_yosys.sdc place

# Timing of a saved stage, by the flow SDC, into reports/STAGE_timing.txt
report-place-$(1) report-cts-$(1) report-grt-$(1) report-final-$(1): report-%-$(1):
	$$(call flow_make,$(1)) SDC_FILE=$(call flow_results,$(1))/1_2_yosys.sdc \
		REPORT_STAGE=$$(report_stage_$$*) RUN_LOG_NAME_STEM=$$(report_stage_$$*)_timing \
		RUN_SCRIPT=$(FLOW_PROJECT)/flow/common/report_timing.tcl run

# The lane loop of a saved stage, by the flow SDC, into reports/STAGE_lane_loop.txt
lane-loop-$(1):
	$$(call flow_make,$(1)) SDC_FILE=$(call flow_results,$(1))/1_2_yosys.sdc \
		REPORT_STAGE=$$(or $$(LANE_LOOP_STAGE),3_place) RUN_LOG_NAME_STEM=lane_loop \
		RUN_SCRIPT=$(FLOW_PROJECT)/flow/common/lane_loop.tcl run

congestion-$(1):
	$$(call flow_make,$(1)) SDC_FILE=$(call flow_results,$(1))/1_2_yosys.sdc \
		RUN_SCRIPT=$(FLOW_PROJECT)/flow/common/congestion.tcl RUN_LOG_NAME_STEM=3_place_congestion run

cts-$(1): place-$(1)
	$$(call flow_make,$(1)) SDC_FILE=$(call flow_results,$(1))/1_2_yosys.sdc cts

# Congestion and timing are judged at global routing before detailed routing.
grt-$(1): cts-$(1)
	$$(call flow_make,$(1)) SDC_FILE=$(call flow_results,$(1))/1_2_yosys.sdc grt

route-$(1): grt-$(1)
	$$(call flow_make,$(1)) SDC_FILE=$(call flow_results,$(1))/1_2_yosys.sdc route

# Filler cells, the final report and the GDS. The stock flow merges the GDS again at every
# call, which changes its bytes and so the layout that sign-off judged, so the stage runs only
# when the flow's inputs have changed.
final-$(1): $(call flow_build,$(1))/$(1)/final.done

$(call flow_build,$(1))/$(1)/final.done: $(call flow_results,$(1))/1_2_yosys.v $(call flow_results,$(1))/1_2_yosys.sdc
	$$(MAKE) --no-print-directory route-$(1)
	$$(call flow_make,$(1)) SDC_FILE=$(call flow_results,$(1))/1_2_yosys.sdc finish
	touch $$@

# Views of a routed level, one session for each corner: with several corners
# loaded the fast view gets the slow clock-to-output. A partition's slow and
# fast views time the top, and sign-off reads the top's power at the typical
# one. The top's own views are the chip's, collected by the hand-off.
abstract-$(1): final-$(1)
	$$(MAKE) --no-print-directory $(call flow_views,$(1))/$(1).lef

$(call flow_views,$(1))/$(1).lef: $(call flow_results,$(1))/6_final.odb $(call view_spefs,$(1)) $(call view_sdc,$(1))
	mkdir -p $$(@D)
	$$(foreach corner,slow fast typical,$$(call flow_make,$(1)) SDC_FILE=$(call flow_results,$(1))/1_2_yosys.sdc \
		VIEW_SOURCE=6_final VIEWS_DIR=$$(@D) CORNERS=$$(corner) RUN_LOG_NAME_STEM=6_views_$$(corner) \
		VIEW_SPEF=$$(call view_spef,$(1),$$(corner)) VIEW_SDC=$(call view_sdc,$(1)) \
		RUN_SCRIPT=$(FLOW_PROJECT)/flow/common/write_views.tcl run &&) true
	cp $(call flow_results,$(1))/6_final.gds $$(@D)/$(1).gds

check-floorplan-$(1):
	python3 $(FLOW_PROJECT)/scripts/check_floorplan.py $(1) --exe $(PNR_EXE) \
		--db $(call flow_results,$(1))/3_place.odb --pending $(FLOW_PROJECT)/signoff/pending

clean-flow-$(1):
	rm -rf $(call flow_root,$(1)) $(call flow_build,$(1))/$(1)/final.done
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level,$(level))))

# The top places the partitions by their placed views.
floorplan-adak_pme: abstract-pme_slice abstract-pme_hub

# The floorplan check must fail on a layout that breaks every rule.
.PHONY: test-check-floorplan
test-check-floorplan:
	@cd $(FLOW_PROJECT)/tests/cases/floorplan_bad && \
	if python3 $(FLOW_PROJECT)/scripts/check_floorplan.py pme_slice --facts facts.json \
		--config config.mk > $(FLOW_BUILD)/check_floorplan_bad.txt; then \
		echo "floorplan check passed a bad layout"; exit 1; fi; \
	cat $(FLOW_BUILD)/check_floorplan_bad.txt; \
	test $$(grep -c '^FAIL' $(FLOW_BUILD)/check_floorplan_bad.txt) -eq 7
