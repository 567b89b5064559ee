# METAL-ONLY ECO
# An ECO revision's top is its base's routed top, B0's, with the edits of
# eco/REV/changes.txt made on spare cells. Only the nets whose pins change are
# routed, in a session where every other net is held as special wiring, and
# their wiring is spliced back. The flow's final report and GDS merge then run
# on the result as on any routed stage. No cell is added, moved or resized.
ifneq ($(ECO_LEVELS),)
ECO_DIR     := eco/$(REV)
ECO_LAYERS  ?= M2 M5
ECO_THREADS ?= 4
eco_base     = $(FLOW_PROJECT)/$(revision_build_b0)/adak_pme/flow/results/asap7/adak_pme/base
eco_work     = $(FLOW_BUILD_adak_pme)/adak_pme/eco
eco_results  = $(call flow_results,adak_pme)
eco_lefs     = $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef) $(foreach part,pme_slice pme_hub,$(call flow_views,$(part))/$(part).lef)
eco_run      = $(PNR_EXE) -exit $(FLOW_PROJECT)/flow/eco/$(1).tcl > $(eco_work)/$(1).log 2>&1 \
	|| { tail -20 $(eco_work)/$(1).log; exit 1; }

.PHONY: final-adak_pme abstract-adak_pme eco-base-present
eco-base-present:
	@test -f $(eco_base)/6_final.odb || { echo "FAIL eco: no routed base top in $(eco_base); run make final-adak_pme REV=b0"; exit 1; }

$(eco_work)/inputs: eco-base-present FORCE
	$(call stamp,$(call flow_relative,$(eco_base)/6_final.odb $(eco_base)/6_final.sdc $(ECO_DIR)/changes.txt \
		$(sort $(wildcard $(FLOW_PROJECT)/flow/eco/*)) $(eco_lefs)),$(ECO_LAYERS) $(ECO_THREADS))

# Edits, routing of the changed nets alone, splice, and the database of the fill stage
$(eco_results)/6_1_fill.odb: $(eco_work)/inputs
	mkdir -p $(@D)
	ECO_DB_IN=$(eco_base)/6_final.odb ECO_CHANGES=$(ECO_DIR)/changes.txt ECO_NETS=$(eco_work)/nets.txt \
		ECO_DEF_OUT=$(eco_work)/patched.def ECO_LAYERS_OUT=$(eco_work)/layers.txt $(call eco_run,apply)
	ECO_LEFS="$(eco_lefs)" ECO_DEF_IN=$(eco_work)/patched.def ECO_NETS=$(eco_work)/nets.txt \
		ECO_LAYERS="$(ECO_LAYERS)" ECO_THREADS=$(ECO_THREADS) ECO_DRC_REPORT=$(eco_work)/route_drc.rpt \
		ECO_DEF_OUT=$(eco_work)/routed.def $(call eco_run,route)
	python3 $(FLOW_PROJECT)/flow/eco/splice.py $(eco_work)/patched.def $(eco_work)/routed.def $(eco_work)/nets.txt \
		$(eco_work)/eco.def
	ECO_LEFS="$(eco_lefs)" ECO_DEF_IN=$(eco_work)/eco.def ECO_DB_OUT=$@ ECO_NETS=$(eco_work)/nets.txt \
		ECO_LAYERS_OUT=$(eco_work)/layers.txt $(call eco_run,load)
	cp $(eco_base)/6_final.sdc $(eco_results)/6_1_fill.sdc
	cp $(eco_base)/6_final.sdc $(eco_results)/6_final.sdc
	echo 'source $(FLOW_SDC_adak_pme)' > $(eco_results)/1_2_yosys.sdc

# The final report and GDS as the flow writes them after fill
$(FLOW_BUILD_adak_pme)/adak_pme/final.done: $(eco_results)/6_1_fill.odb
	$(call flow_make,adak_pme) SDC_FILE=$(eco_results)/6_1_fill.sdc do-6_report
	$(call flow_make,adak_pme) SDC_FILE=$(eco_results)/6_1_fill.sdc do-gds
	touch $@

final-adak_pme: $(FLOW_BUILD_adak_pme)/adak_pme/final.done

abstract-adak_pme: final-adak_pme
	$(MAKE) --no-print-directory $(call flow_views,adak_pme)/adak_pme.lef

$(eval $(call flow_views_rule,adak_pme))
endif
