# revision settings
ECO_PERIOD_PS = 909.091
ECO_VT = RVT LVT SLVT
ECO_SLVT_LIMIT = 35
# share of a level's base instances that all rounds together may add, resize or move
ECO_CHANGE_LIMIT = 5
# setup slack in ps that the swaps and repairs aim for; at 10 the slice's round on the mid-length clock pin
# ended at +13.5 ps, under the +15 ps that each level of the revision must keep
ECO_SETUP_MARGIN = 20
ECO_FILL_CELLS = $(foreach vt,$(ECO_VT),FILLER_ASAP7_75t_$(patsubst %VT,%,$(vt)) FILLERxp5_ASAP7_75t_$(patsubst %VT,%,$(vt)))

# slice rounds, each from the last routed database
SLICE_ECO_DIR = $(SLICE_DIR)/eco
SLICE_ECO_LEFS = $(ASAP7_TECH_LEF) $(call asap7_lefs,$(ECO_VT)) $(call asap7_macro_lefs,$(SLICE_MACROS))
SLICE_ECO_LAST = $(SLICE_ECO_DIR)/1_round.odb

$(SLICE_ECO_DIR)/%: export CORE_PERIOD_PS = $(ECO_PERIOD_PS)
$(SLICE_ECO_DIR)/%: export LIB_FILES = $(call asap7_libs,SS,$(ECO_VT))
$(SLICE_ECO_DIR)/%: export LIB_FILES_SLOW = $(call asap7_libs,SS,$(ECO_VT))
$(SLICE_ECO_DIR)/%: export LIB_FILES_FAST = $(call asap7_libs,FF,$(ECO_VT))
$(SLICE_ECO_DIR)/%: export SC_LEFS = $(call asap7_lefs,$(ECO_VT))
$(SLICE_ECO_DIR)/%: export LEF_FILES = $(SLICE_ECO_LEFS)
$(SLICE_ECO_DIR)/%: export ECO_LEFS = $(call asap7_lefs,SLVT)
$(SLICE_ECO_DIR)/%: export FILL_CELLS = $(ECO_FILL_CELLS)
$(SLICE_ECO_DIR)/%: export DECAP_CELLS = $(FILL_DECAP_CELLS)
$(SLICE_ECO_DIR)/%: export ECO_SETUP_MARGIN := $(ECO_SETUP_MARGIN)

$(SLICE_ECO_DIR)/1_round.odb: export ECO_SPEF = $(SLICE_DIR)/9_eco.spef
$(SLICE_ECO_DIR)/1_round.odb: $(SLICE_DIR)/9_eco.odb eco/tso_slice_1.tcl eco/tso_slice_ports.sdc eco/swap.tcl eco/round_open.tcl eco/round_close.tcl flow/common/fill.tcl
	mkdir -p $(dir $@)
	$(call slice_stage,$<,$@,eco/tso_slice_1.tcl)

# The round writes the DEF beside its database, as the base's last stage does.
$(SLICE_ECO_DIR)/final.def: $(SLICE_ECO_LAST)
	@test $@ -nt $< || (echo "$@ is older than $<"; false)

# The RTL is unchanged, so the revision's synthesized netlist is the base's.
$(SLICE_ECO_DIR)/synth.v: $(SLICE_DIR)/synth/synth.v
	mkdir -p $(dir $@)
	cp $< $@

SLICE_ECO_GDS_FILES = $(foreach vt,$(ECO_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_220121a.gds)
$(SLICE_ECO_DIR)/final.gds: $(SLICE_ECO_DIR)/final.def $(FLOW_SCRIPTS)/merge_gds.py
	klayout -b -r $(FLOW_SCRIPTS)/merge_gds.py -rd design=$< -rd lefs="$(SLICE_ECO_LEFS)" -rd gds="$(SLICE_ECO_GDS_FILES)" \
		-rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd empty="fake*" -rd out=$@ > $(basename $@).gds.log 2>&1

# changes against the base, and the floorplan checks with the revision's SLVT limit
eco_changes = python3 scripts/eco_changes.py --limit $(ECO_CHANGE_LIMIT)

$(SLICE_ECO_DIR)/changes.txt: $(SLICE_DIR)/final.def $(SLICE_ECO_DIR)/final.def scripts/eco_changes.py
	$(eco_changes) $(SLICE_DIR)/final.def $(SLICE_ECO_DIR)/final.def > $@.part || (cat $@.part; false)
	mv $@.part $@
	cat $@

slice_eco_check = python3 scripts/check_layout.py --lef $(SLICE_ECO_LEFS) --utilization $(SLICE_UTILIZATION) \
	--chain-limit $(SCAN_CHAIN_LIMIT) --max-layer $(SLICE_MAX_LAYER) --slvt-limit $(ECO_SLVT_LIMIT) \
	--side "west:$(subst $(space),$(comma),$(SLICE_WEST_PINS))" --side "east:$(subst $(space),$(comma),$(SLICE_EAST_PINS))" \
	--side "south:$(SLICE_SOUTH_PINS)"

.PHONY: eco slice-eco-rev slice-eco-check slice-eco-changes eco-changes-bad
slice-eco-changes: $(SLICE_ECO_DIR)/changes.txt

slice-eco-check: $(SLICE_ECO_DIR)/final.def
	$(slice_eco_check) --stage routed $<

slice-eco-rev: $(SLICE_ECO_DIR)/final.gds $(SLICE_ECO_DIR)/synth.v slice-eco-changes slice-eco-check

# timing views of the slice revision, as the base's are written (extract.tcl, abstract.tcl), at the new period
TOP_ECO_DIR = $(TOP_DIR)/eco
SLICE_ECO_VIEWS = $(TOP_ECO_DIR)/views
SLICE_ECO_LEF = $(SLICE_ECO_VIEWS)/tso_slice.lef
SLICE_ECO_VIEW_SPEF = $(SLICE_ECO_VIEWS)/tso_slice.spef
slice_eco_view = $(SLICE_ECO_VIEWS)/tso_slice_$(1).lib

$(SLICE_ECO_VIEWS)/%: export CORE_PERIOD_PS = $(ECO_PERIOD_PS)
$(SLICE_ECO_VIEWS)/%: export PLATFORM_DIR := $(PLATFORM_DIR)
$(SLICE_ECO_VIEWS)/%: export LIB_FILES = $(call asap7_libs,SS,$(ECO_VT))
$(SLICE_ECO_VIEWS)/%: export MACRO_LIB_FILES = $(call asap7_macro_libs,$(SLICE_MACROS))
$(SLICE_ECO_VIEWS)/%: export SDC_FILE = $(SLICE_SDC)
$(call slice_eco_view,typical): export LIB_FILES = $(call asap7_libs,TT,$(ECO_VT))
$(call slice_eco_view,fast): export LIB_FILES = $(call asap7_libs,FF,$(ECO_VT))

$(SLICE_ECO_VIEW_SPEF): $(SLICE_ECO_DIR)/final.def $(TOP_SCRIPTS)/extract.tcl
	mkdir -p $(SLICE_ECO_VIEWS)
	LEFS="$(SLICE_ECO_LEFS)" DEF_IN=$< SPEF_OUT=$@ RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules PLATFORM_DIR=$(PLATFORM_DIR) \
		openroad -no_splash -threads $(THREADS) -exit $(TOP_SCRIPTS)/extract.tcl > $(SLICE_ECO_VIEWS)/extract.log 2>&1

eco_view_stage = STAGE_IN=$(SLICE_ECO_LAST) SPEF_IN=$(SLICE_ECO_VIEW_SPEF) STAGE_OUT=$(1) VIEW=$(2) \
	$(call run_layout,$(TOP_SCRIPTS)/abstract.tcl,$(basename $(1)).log)

$(SLICE_ECO_LEF): $(SLICE_ECO_LAST) $(SLICE_ECO_VIEW_SPEF) $(TOP_SCRIPTS)/abstract.tcl
	$(call eco_view_stage,$@,lef)

$(SLICE_ECO_VIEWS)/tso_slice_%.lib: $(SLICE_ECO_LAST) $(SLICE_ECO_VIEW_SPEF) $(TOP_SCRIPTS)/abstract.tcl $(SLICE_SDC) \
		constraints/tso_slice/interface.sdc
	$(call eco_view_stage,$@,$*)

# top rounds, each from the last routed database
# The base database keeps its own abstract of the slice. The revision's abstract has the same outline and
# pins, and its views give the timing.
TOP_ECO_LEFS = $(ASAP7_TECH_LEF) $(call asap7_lefs,$(ECO_VT)) $(call asap7_macro_lefs,$(TOP_MACROS)) $(SLICE_ECO_LEF)
TOP_ECO_LAST = $(TOP_ECO_DIR)/2_round.odb
TOP_ECO_VIEWS = $(SLICE_ECO_LEF) $(foreach corner,slow typical fast,$(call slice_eco_view,$(corner)))

$(TOP_ECO_DIR)/%: export CORE_PERIOD_PS = $(ECO_PERIOD_PS)
$(TOP_ECO_DIR)/%: export LIB_FILES = $(call asap7_libs,SS,$(ECO_VT))
$(TOP_ECO_DIR)/%: export LIB_FILES_SLOW = $(call asap7_libs,SS,$(ECO_VT)) $(call slice_eco_view,slow)
$(TOP_ECO_DIR)/%: export LIB_FILES_FAST = $(call asap7_libs,FF,$(ECO_VT)) $(call slice_eco_view,fast)
$(TOP_ECO_DIR)/%: export SC_LEFS = $(call asap7_lefs,$(ECO_VT))
$(TOP_ECO_DIR)/%: export LEF_FILES = $(TOP_ECO_LEFS)
$(TOP_ECO_DIR)/%: export ECO_LEFS = $(call asap7_lefs,SLVT)
$(TOP_ECO_DIR)/%: export FILL_CELLS = $(ECO_FILL_CELLS)
$(TOP_ECO_DIR)/%: export DECAP_CELLS = $(FILL_DECAP_CELLS)
$(TOP_ECO_DIR)/%: export ECO_SETUP_MARGIN := $(ECO_SETUP_MARGIN)

$(TOP_ECO_DIR)/1_round.odb: export ECO_SPEF = $(TOP_DIR)/10_eco.spef
$(TOP_ECO_DIR)/1_round.odb: $(TOP_DIR)/10_eco.odb eco/tso_top_1.tcl eco/swap.tcl eco/round_open.tcl eco/round_close.tcl flow/common/fill.tcl $(TOP_ECO_VIEWS)
	mkdir -p $(dir $@)
	$(call top_stage,$<,$@,eco/tso_top_1.tcl)

# The router's own extraction of the first round's top read up to 9.5 ps faster at the engine inputs than the
# sign-off command's, so the second round times on an extraction as sign-off makes it (extract.tcl).
$(TOP_ECO_DIR)/1_round_openrcx.spef: $(TOP_ECO_DIR)/1_round.odb $(TOP_SCRIPTS)/extract.tcl
	LEFS="$(TOP_ECO_LEFS)" DEF_IN=$(TOP_ECO_DIR)/1_round.def SPEF_OUT=$@ RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
		PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_splash -threads $(THREADS) -exit $(TOP_SCRIPTS)/extract.tcl > $(basename $@).log 2>&1

$(TOP_ECO_DIR)/2_round.odb: export ECO_SPEF = $(TOP_ECO_DIR)/1_round_openrcx.spef
$(TOP_ECO_DIR)/2_round.odb: $(TOP_ECO_DIR)/1_round.odb $(TOP_ECO_DIR)/1_round_openrcx.spef eco/tso_top_2.tcl eco/swap.tcl \
		eco/round_open.tcl eco/round_close.tcl flow/common/fill.tcl $(TOP_ECO_VIEWS)
	$(call top_stage,$<,$@,eco/tso_top_2.tcl)

$(TOP_ECO_DIR)/final.def: $(TOP_ECO_LAST)
	@test $@ -nt $< || (echo "$@ is older than $<"; false)

$(TOP_ECO_DIR)/synth.v: $(TOP_DIR)/synth/synth.v
	mkdir -p $(dir $@)
	cp $< $@

TOP_ECO_GDS_FILES = $(foreach vt,$(ECO_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_220121a.gds) $(SLICE_ECO_DIR)/final.gds
$(TOP_ECO_DIR)/final.gds: $(TOP_ECO_DIR)/final.def $(SLICE_ECO_DIR)/final.gds $(FLOW_SCRIPTS)/merge_gds.py | $(TOP_ECO_VIEWS)
	klayout -b -r $(FLOW_SCRIPTS)/merge_gds.py -rd design=$< -rd lefs="$(TOP_ECO_LEFS)" -rd gds="$(TOP_ECO_GDS_FILES)" \
		-rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd empty="fake*" -rd out=$@ > $(basename $@).gds.log 2>&1

$(TOP_ECO_DIR)/changes.txt: $(TOP_DIR)/final.def $(TOP_ECO_DIR)/final.def scripts/eco_changes.py
	$(eco_changes) $(TOP_DIR)/final.def $(TOP_ECO_DIR)/final.def > $@.part || (cat $@.part; false)
	mv $@.part $@
	cat $@

top_eco_check = python3 scripts/check_layout.py --lef $(TOP_ECO_LEFS) --chain-limit 400 --max-layer M7 \
	--keepout 0.2 0.25 --slvt-limit $(ECO_SLVT_LIMIT) --channel-master tso_slice --channel-count 4 --channel-limit 12 \
	--side "west:$(subst $(space),$(comma),$(TOP_WEST_PINS))" --side "east:$(subst $(space),$(comma),$(TOP_EAST_PINS))" \
	--side "north:$(subst $(space),$(comma),$(TOP_NORTH_PINS))"

.PHONY: top-eco-views top-eco-rev top-eco-check top-eco-changes
top-eco-views: $(TOP_ECO_VIEWS)
top-eco-changes: $(TOP_ECO_DIR)/changes.txt

top-eco-check: $(TOP_ECO_DIR)/final.def
	$(top_eco_check) --stage routed $<

top-eco-rev: $(TOP_ECO_DIR)/final.gds $(TOP_ECO_DIR)/synth.v top-eco-changes top-eco-check

eco: slice-eco-rev top-eco-rev eco-changes-bad

# A hand-written layout with one swap, one resize, one move, one addition and one removal in 20 instances
# must fail the count, each change seen once, and so must a layout that is not there.
ECO_BAD_DIR = $(SLICE_ECO_DIR)/bad
eco-changes-bad:
	mkdir -p $(ECO_BAD_DIR)
	! $(eco_changes) tests/cases/eco_changes_base.def tests/cases/eco_changes_bad.def > $(ECO_BAD_DIR)/changes.txt
	cat $(ECO_BAD_DIR)/changes.txt
	test $$(grep -c "^FIGURE .*: 1$$" $(ECO_BAD_DIR)/changes.txt) -eq 6
	grep -q "^FAIL instances changed: 5 of 20 (25.00%), limit $(ECO_CHANGE_LIMIT)%$$" $(ECO_BAD_DIR)/changes.txt
	! $(eco_changes) tests/cases/eco_changes_base.def $(ECO_BAD_DIR)/missing.def > $(ECO_BAD_DIR)/missing.txt
	grep -q "^FAIL cannot read the layouts" $(ECO_BAD_DIR)/missing.txt

# design files of the revision: the base's, with the core clock at the revision's period, so that the bench
# and the power of the workload run at it
ECO_DESIGN_DIR = build/eco
ECO_DESIGNS = $(ECO_DESIGN_DIR)/tso_top_eco.json $(ECO_DESIGN_DIR)/tso_slice_eco.json
eco_design = python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	design["clocks"][0].update(period_ns=round(float(sys.argv[2]) / 1000, 6), target_ns=round(float(sys.argv[2]) / 1000, 6)); \
	json.dump(design, open(sys.argv[3], "w"), indent=2)'

$(ECO_DESIGN_DIR)/tso_top_eco.json: $(TOP_DESIGN)
$(ECO_DESIGN_DIR)/tso_slice_eco.json: $(SLICE_DESIGN)
$(ECO_DESIGNS):
	mkdir -p $(dir $@)
	$(eco_design) $< $(ECO_PERIOD_PS) $@

# sign-off of the revision, the slice first, since the top's run reads the slice's views
.PHONY: signoff-slice-eco signoff-top-eco
signoff-slice-eco: slice-eco-rev $(ECO_DESIGNS)
	signoff run signoff/tso_slice_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top-eco: top-eco-rev $(ECO_DESIGNS)
	signoff run signoff/tso_top_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# the base's own checks on the revision: the scan shift simulations of the last rounds' netlists, flat timing
# on what the revision's sign-off runs wrote, at the revision's period, and its hand-off. The RTL is the
# base's, so the four-state simulation of the RTL (xcheck) serves both revisions.
ECO_OWN_CHECKS = SLICE_VT="$(ECO_VT)" TOP_VT="$(ECO_VT)" SLICE_SCAN_STAGE=eco/$(basename $(notdir $(SLICE_ECO_LAST)))
.PHONY: slice-scan-sim-eco top-scan-sim-eco flat-timing-eco handoff-eco
slice-scan-sim-eco:
	$(MAKE) slice-scan-sim $(ECO_OWN_CHECKS)

top-scan-sim-eco:
	$(MAKE) top-scan-sim $(ECO_OWN_CHECKS) TOP_SCAN_STAGE=eco/$(basename $(notdir $(TOP_ECO_LAST)))

flat-timing-eco:
	$(MAKE) flat-timing $(ECO_OWN_CHECKS) CORE_PERIOD_PS=$(ECO_PERIOD_PS) FLAT_DIR=build/flat_timing/eco \
		FLAT_SLICE_SIGNOFF=build/signoff/tso_slice_eco FLAT_TOP_SIGNOFF=build/signoff/tso_top_eco

handoff-eco:
	$(MAKE) handoff $(ECO_OWN_CHECKS) REVISION=eco HANDOFF_PERIOD=$(ECO_PERIOD_PS) HANDOFF_SLICE_DIR=$(SLICE_ECO_DIR) \
		HANDOFF_TOP_DIR=$(TOP_ECO_DIR) HANDOFF_SLICE_SIGNOFF=build/signoff/tso_slice_eco HANDOFF_TOP_SIGNOFF=build/signoff/tso_top_eco
