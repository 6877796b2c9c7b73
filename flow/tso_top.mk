# top design
TOP_DIR ?= build/tso_top
TOP_SCRIPTS = flow/tso_top
TOP_DESIGN = design.json
TOP_RTL ?= $(if $(wildcard $(TOP_DESIGN)),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_DESIGN)))
TOP_MACROS = fakeram7_2048x39
TOP_VT ?= $(SLICE_VT)
TOP_SDC = constraints/tso_top/func.sdc

# views of the routed slice, one session a corner, so that no view takes another corner's delays
SLICE_VIEWS = $(TOP_DIR)/views
SLICE_LEF = $(SLICE_VIEWS)/tso_slice.lef
slice_view = $(SLICE_VIEWS)/tso_slice_$(1).lib

$(SLICE_VIEWS)/%: export PLATFORM_DIR := $(PLATFORM_DIR)
$(SLICE_VIEWS)/%: export LIB_FILES = $(call asap7_libs,SS,$(SLICE_VT))
$(SLICE_VIEWS)/%: export MACRO_LIB_FILES = $(call asap7_macro_libs,$(SLICE_MACROS))
$(SLICE_VIEWS)/%: export SDC_FILE = $(SLICE_SDC)
$(call slice_view,typical): export LIB_FILES = $(call asap7_libs,TT,$(SLICE_VT))
$(call slice_view,fast): export LIB_FILES = $(call asap7_libs,FF,$(SLICE_VT))

# The timing views read wires extracted from the slice's final DEF by OpenROAD's extraction, with the cut
# resistances of the platform's RC settings, as the sign-off command extracts them. The router's own
# extraction made the slow view 21 ps fast on the slice's cfg_ready output, and flat timing of layout T11
# then missed setup by 13.7 ps from that output to the top's state bridge.
SLICE_VIEW_SPEF = $(SLICE_VIEWS)/tso_slice.spef
$(SLICE_VIEW_SPEF): $(SLICE_DIR)/final.def $(TOP_SCRIPTS)/extract.tcl
	mkdir -p $(SLICE_VIEWS)
	LEFS="$(SLICE_LEFS)" DEF_IN=$< SPEF_OUT=$@ RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules PLATFORM_DIR=$(PLATFORM_DIR) \
		openroad -no_splash -threads $(THREADS) -exit $(TOP_SCRIPTS)/extract.tcl > $(basename $@).log 2>&1

view_stage = STAGE_IN=$(SLICE_DIR)/9_eco.odb SPEF_IN=$(SLICE_VIEW_SPEF) STAGE_OUT=$(1) VIEW=$(2) \
	$(call run_layout,$(TOP_SCRIPTS)/abstract.tcl,$(basename $(1)).log)

$(SLICE_LEF): $(SLICE_DIR)/9_eco.odb $(SLICE_VIEW_SPEF) $(TOP_SCRIPTS)/abstract.tcl
	mkdir -p $(SLICE_VIEWS)
	$(call view_stage,$@,lef)

$(SLICE_VIEWS)/tso_slice_%.lib: $(SLICE_DIR)/9_eco.odb $(SLICE_VIEW_SPEF) $(TOP_SCRIPTS)/abstract.tcl $(SLICE_SDC) \
		constraints/tso_slice/interface.sdc
	mkdir -p $(SLICE_VIEWS)
	$(call view_stage,$@,$*)

# settings of every top stage
$(TOP_DIR)/%: export DESIGN_NAME = tso_top
$(TOP_DIR)/%: export PLATFORM_DIR := $(PLATFORM_DIR)
$(TOP_DIR)/%: export LIB_FILES = $(call asap7_libs,SS,$(TOP_VT))
$(TOP_DIR)/%: export LIB_FILES_SLOW = $(call asap7_libs,SS,$(TOP_VT)) $(call slice_view,slow)
$(TOP_DIR)/%: export LIB_FILES_FAST = $(call asap7_libs,FF,$(TOP_VT)) $(call slice_view,fast)
$(TOP_DIR)/%: export MACRO_LIB_FILES = $(call asap7_macro_libs,$(TOP_MACROS))
$(TOP_DIR)/%: export TECH_LEF = $(ASAP7_TECH_LEF)
$(TOP_DIR)/%: export SC_LEFS = $(call asap7_lefs,$(TOP_VT))
$(TOP_DIR)/%: export MACRO_LEFS = $(call asap7_macro_lefs,$(TOP_MACROS)) $(SLICE_LEF)
$(TOP_DIR)/%: export LEF_FILES = $(ASAP7_TECH_LEF) $(call asap7_lefs,$(TOP_VT)) $(call asap7_macro_lefs,$(TOP_MACROS)) $(SLICE_LEF)
$(TOP_DIR)/%: export SDC_FILE = $(TOP_SDC)

# synthesis settings
# The slices come in as the placed slice's slow view, and plain flops are limited to those with a scan twin.
$(TOP_DIR)/%: export VERILOG_FILES = $(filter-out rtl/macros/%,$(TOP_RTL))
$(TOP_DIR)/%: export SYNTH_BLACKBOXES = tso_slice
$(TOP_DIR)/%: export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASR* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
$(TOP_DIR)/%: export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R
$(TOP_DIR)/%: export CLOCK_GATE_MIN_BITS = 8
$(TOP_DIR)/%: export SYNTH_RESULTS = $(TOP_DIR)/synth
$(TOP_DIR)/%: export SYNTH_REPORTS = $(TOP_DIR)/reports/synth
$(TOP_DIR)/synth/synth.v: export MACRO_LIB_FILES = $(call asap7_macro_libs,$(TOP_MACROS)) $(call slice_view,slow)

# floorplan settings
$(TOP_DIR)/%: export TOP_ASPECT = 1.3
$(TOP_DIR)/%: export TOP_SLICE_CHANNEL = 10
$(TOP_DIR)/%: export TOP_STACK_MARGIN = 5
$(TOP_DIR)/%: export TOP_MAC_STRIP = 6
$(TOP_DIR)/%: export TOP_KEEPOUT_STRIP = 20
$(TOP_DIR)/%: export TOP_WEST_DENSITY = 0.35
$(TOP_DIR)/%: export TOP_TABLE_CHANNEL = 10
$(TOP_DIR)/%: export TOP_MACRO_HALO = 1.0
$(TOP_DIR)/%: export TOP_GUIDE_STRIP = 15
$(TOP_DIR)/%: export TOP_GATHER_HEIGHT = 40
# pitch and first centre of the top's M5 supply straps, which the floorplan keeps clear of the slices' pins
$(TOP_DIR)/%: export TOP_M5_PITCH = 5.4
$(TOP_DIR)/%: export TOP_M5_OFFSET = 0.3
$(TOP_DIR)/%: export TOP_PIN_CLEARANCE = 3.0

# layout settings
$(TOP_DIR)/%: export PNR_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFF* SDFL* DHL* DLL* ICG*DC*
$(TOP_DIR)/%: export PNR_HOLD_CELLS := $(PNR_HOLD_CELLS)
$(TOP_DIR)/%: export TAP_CELL = TAPCELL_ASAP7_75t_R
$(TOP_DIR)/%: export TAP_DISTANCE = 25
$(TOP_DIR)/%: export PLACE_DENSITY = 0.6
$(TOP_DIR)/%: export MIN_ROUTING_LAYER = M2
$(TOP_DIR)/%: export MAX_ROUTING_LAYER = M7
$(TOP_DIR)/%: export SCAN_CHAIN_LIMIT = 400
$(TOP_DIR)/%: export SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_R

# stages
top_stage = STAGE_IN=$(1) STAGE_OUT=$(2) $(call run_layout,$(3),$(basename $(2)).log)

$(TOP_DIR)/synth/synth.v: $(TOP_RTL) $(TOP_SDC) constraints/tso_top/interface.sdc tools/synth.tcl $(SLICE_LEF) $(call slice_view,slow)
	mkdir -p $(TOP_DIR)/synth $(TOP_DIR)/reports/synth
	$(call synthesize,$(TOP_DIR)/synth/synth.log)

$(TOP_DIR)/2_scan.odb: $(TOP_DIR)/synth/synth.v $(FLOW_SCRIPTS)/scan_swap.tcl $(FLOW_SCRIPTS)/setup.tcl $(SLICE_LEF) $(call slice_view,fast)
	$(call top_stage,$<,$@,$(FLOW_SCRIPTS)/scan_swap.tcl)

$(TOP_DIR)/3_floorplan.odb: $(TOP_DIR)/2_scan.odb $(TOP_SCRIPTS)/floorplan.tcl
	$(call top_stage,$<,$@,$(TOP_SCRIPTS)/floorplan.tcl)

$(TOP_DIR)/4_pdn.odb: $(TOP_DIR)/3_floorplan.odb $(TOP_SCRIPTS)/pdn.tcl $(FLOW_SCRIPTS)/macro_pin_edges.tcl
	$(call top_stage,$<,$@,$(TOP_SCRIPTS)/pdn.tcl)

$(TOP_DIR)/5_1_pins.odb: $(TOP_DIR)/4_pdn.odb $(TOP_SCRIPTS)/pins.tcl
	$(call top_stage,$<,$@,$(TOP_SCRIPTS)/pins.tcl)

$(TOP_DIR)/5_2_guides.odb: $(TOP_DIR)/5_1_pins.odb $(TOP_SCRIPTS)/guides.tcl
	$(call top_stage,$<,$@,$(TOP_SCRIPTS)/guides.tcl)

$(TOP_DIR)/6_1_global.odb: $(TOP_DIR)/5_2_guides.odb $(FLOW_SCRIPTS)/place_global.tcl
	$(call top_stage,$<,$@,$(FLOW_SCRIPTS)/place_global.tcl)

$(TOP_DIR)/6_2_stitch.odb: $(TOP_DIR)/6_1_global.odb $(TOP_SCRIPTS)/scan_stitch.tcl
	$(call top_stage,$<,$@,$(TOP_SCRIPTS)/scan_stitch.tcl)

$(TOP_DIR)/6_3_place.odb: $(TOP_DIR)/6_2_stitch.odb $(FLOW_SCRIPTS)/place_detail.tcl
	$(call top_stage,$<,$@,$(FLOW_SCRIPTS)/place_detail.tcl)

.PHONY: top-views top-synth top-scan top-floorplan top-pdn top-pins top-guides top-place
top-views: $(SLICE_LEF) $(foreach corner,slow typical fast,$(call slice_view,$(corner)))
top-synth: $(TOP_DIR)/synth/synth.v
top-scan: $(TOP_DIR)/2_scan.odb
top-floorplan: $(TOP_DIR)/3_floorplan.odb
top-pdn: $(TOP_DIR)/4_pdn.odb
top-pins: $(TOP_DIR)/5_1_pins.odb
top-guides: $(TOP_DIR)/5_2_guides.odb
top-place: $(TOP_DIR)/6_3_place.odb

# pictures and the early sign-off check of the placed top
$(TOP_DIR)/placed.def: $(TOP_DIR)/6_3_place.odb
$(TOP_DIR)/placed.png $(TOP_DIR)/final.png: $(TOP_DIR)/%.png: $(TOP_DIR)/%.def $(TOP_SCRIPTS)/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_RESOLUTION=0.25 QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit $(TOP_SCRIPTS)/picture.tcl > $(basename $@).log 2>&1

.PHONY: top-picture top-early
top-picture: $(TOP_DIR)/placed.png
top-early: $(TOP_DIR)/6_3_place.odb top-views
	signoff run signoff/tso_top.toml --early $(TOP_DIR)/placed.def

# floorplan and scan targets of the placed top: keep-out, pin sides, macro orientation, layers, chains, SLVT share
TOP_LEFS = $(ASAP7_TECH_LEF) $(call asap7_lefs,$(TOP_VT)) $(call asap7_macro_lefs,$(TOP_MACROS)) $(SLICE_LEF)
TOP_WEST_PINS = s_eng*
TOP_EAST_PINS = m_mac*
TOP_NORTH_PINS = s_post_* m_cpl_* s_axil_* clk rst_n scan_* test_mode

top_check = python3 scripts/check_layout.py --lef $(TOP_LEFS) $(call asap7_lefs,SLVT) --chain-limit 400 --max-layer M7 \
	--keepout 0.2 0.25 --slvt-limit $(SLVT_LIMIT) --channel-master tso_slice --channel-count 4 --channel-limit 12 \
	--side "west:$(subst $(space),$(comma),$(TOP_WEST_PINS))" --side "east:$(subst $(space),$(comma),$(TOP_EAST_PINS))" \
	--side "north:$(subst $(space),$(comma),$(TOP_NORTH_PINS))"

.PHONY: top-check top-check-final
top-check: $(TOP_DIR)/6_3_place.odb $(TOP_DIR)/placed.def
	$(top_check) --stage placed $(TOP_DIR)/placed.def

top-check-final: $(TOP_DIR)/final.def
	$(top_check) --stage routed $(TOP_DIR)/final.def

# clock tree, routing and GDS
$(TOP_DIR)/%: export MIN_CLOCK_LAYER = M4
$(TOP_DIR)/%: export HOLD_MARGIN = 10
$(TOP_DIR)/%: export EARLY_HOLD_REPAIR = 0
# buffers and inverters keep their size through hold repair on the routed database
$(TOP_DIR)/%: export ECO_KEEP_DRIVERS = 1
$(TOP_DIR)/%: export FILL_CELLS = $(SLICE_FILL_CELLS)
$(TOP_DIR)/%: export DECAP_CELLS = $(FILL_DECAP_CELLS)
$(TOP_DIR)/%: export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

$(TOP_DIR)/7_cts.odb: $(TOP_DIR)/6_3_place.odb $(TOP_SCRIPTS)/cts.tcl
	$(call top_stage,$<,$@,$(TOP_SCRIPTS)/cts.tcl)

$(TOP_DIR)/8_1_route_global.odb: $(TOP_DIR)/7_cts.odb $(FLOW_SCRIPTS)/route_global.tcl
	$(call top_stage,$<,$@,$(FLOW_SCRIPTS)/route_global.tcl)

$(TOP_DIR)/8_2_route.odb: $(TOP_DIR)/8_1_route_global.odb $(FLOW_SCRIPTS)/route_detail.tcl
	$(call top_stage,$<,$@,$(FLOW_SCRIPTS)/route_detail.tcl)

$(TOP_DIR)/9_final.odb: $(TOP_DIR)/8_2_route.odb $(FLOW_SCRIPTS)/finish.tcl $(FLOW_SCRIPTS)/fill.tcl
	$(call top_stage,$<,$@,$(FLOW_SCRIPTS)/finish.tcl)

# timing repair on the routed database, the last stage
$(TOP_DIR)/10_eco.odb: $(TOP_DIR)/9_final.odb $(FLOW_SCRIPTS)/eco.tcl $(FLOW_SCRIPTS)/fill.tcl
	$(call top_stage,$<,$@,$(FLOW_SCRIPTS)/eco.tcl)

.PHONY: top-cts top-route top-final top-eco top-gds
top-cts: $(TOP_DIR)/7_cts.odb
top-route: $(TOP_DIR)/8_2_route.odb
top-final: $(TOP_DIR)/9_final.odb
top-eco: $(TOP_DIR)/10_eco.odb
top-gds: $(TOP_DIR)/final.gds

# GDS merge by the open tool: cell layouts and the slice's GDS over the final DEF
TOP_GDS_FILES = $(foreach vt,$(TOP_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_220121a.gds) $(SLICE_DIR)/final.gds
# The ECO stage writes the DEF beside its database. The recipe makes make read its date again, so that
# the GDS is merged anew after the ECO stage reran.
$(TOP_DIR)/final.def: $(TOP_DIR)/10_eco.odb
	@test $@ -nt $< || (echo "$@ is older than $<"; false)
$(TOP_DIR)/final.gds: $(TOP_DIR)/final.def $(SLICE_DIR)/final.gds $(FLOW_SCRIPTS)/merge_gds.py | $(call slice_view,typical)
	klayout -b -r $(FLOW_SCRIPTS)/merge_gds.py -rd design=$< -rd lefs="$(TOP_LEFS)" -rd gds="$(TOP_GDS_FILES)" \
		-rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd empty="fake*" -rd out=$@ > $(basename $@).gds.log 2>&1

# scan shift simulation of a top stage with the netlists of the four slices inside, every chain at once:
# make top-scan-sim TOP_SCAN_STAGE=6_3_place SLICE_SCAN_STAGE=5_3_place
TOP_SCAN_STAGE ?= 6_3_place
TOP_SCAN = $(SCAN_SIM_DIR)/tso_top/$(TOP_SCAN_STAGE)/slice_$(SLICE_SCAN_STAGE)
TOP_CHAINS := $(shell sed -n 's/.*int TOP_CHAINS = \([0-9]*\);.*/\1/p' rtl/tso_pkg.sv)
ALL_CHAINS := $(shell expr $(TOP_CHAINS) + 4 \* $(SLICE_CHAINS))

$(SCAN_SIM_DIR)/tso_top/%/netlist.v: $(TOP_DIR)/%.odb scripts/scan_netlist.tcl
	mkdir -p $(dir $@)
	STAGE_IN=$< NETLIST_OUT=$@ $(call run_layout,scripts/scan_netlist.tcl,$(basename $@).log)

$(TOP_SCAN)/chains_pkg.sv: $(TOP_DIR)/$(TOP_SCAN_STAGE).odb $(SLICE_DIR)/$(SLICE_SCAN_STAGE).odb scripts/scan_chains.py
	mkdir -p $(dir $@)
	python3 scripts/scan_chains.py $(TOP_DIR)/$(TOP_SCAN_STAGE).def --block $(SLICE_DIR)/$(SLICE_SCAN_STAGE).def \
		--json $(dir $@)chains.json --package $@ > $(dir $@)chains.txt || (cat $(dir $@)chains.txt; false)

top_scan_inputs = $(SCAN_SIM_DIR)/tso_top/$(TOP_SCAN_STAGE)/netlist.v $(SLICE_SCAN)/netlist.v $(TOP_SCAN)/chains_pkg.sv \
	$(call scan_cell_models,$(SLICE_VT) $(TOP_VT)) tb/scan_shift_tb.sv
top_scan_files = $(call scan_cell_models,$(SLICE_VT) $(TOP_VT)) $(call asap7_macro_models,$(SLICE_MACROS) $(TOP_MACROS)) $(SLICE_SCAN)/netlist.v $(1) \
	$(TOP_SCAN)/chains_pkg.sv tb/scan_shift_tb.sv
top_scan_sim = timeout $(SCAN_SIM_TIMEOUT) \
	$(call simulate_netlist,$(1),scan_shift_tb,$(SCAN_SIM_SEED),SCAN_DESIGN=tso_top,$(2))

.PHONY: top-scan-sim top-scan-sim-bad
top-scan-sim: $(top_scan_inputs)
	cat $(TOP_SCAN)/chains.txt
	$(call scan_files,$(call top_scan_files,$(SCAN_SIM_DIR)/tso_top/$(TOP_SCAN_STAGE)/netlist.v),$(TOP_SCAN)/files.f)
	$(call top_scan_sim,$(TOP_SCAN)/files.f,$(TOP_SCAN)/shift.log) || (grep "^FAIL" $(TOP_SCAN)/shift.log; false)
	grep "^scan shift passed: $(ALL_CHAINS) chains" $(TOP_SCAN)/shift.log

# the same miswiring as at the slice, on two of the top's own chains
top-scan-sim-bad: $(top_scan_inputs) scripts/scan_miswire.py
	mkdir -p $(TOP_SCAN)/bad
	python3 scripts/scan_miswire.py $(SCAN_SIM_DIR)/tso_top/$(TOP_SCAN_STAGE)/netlist.v --chains $(TOP_SCAN)/chains.json \
		-o $(TOP_SCAN)/bad/netlist.v | tee $(TOP_SCAN)/bad/miswire.txt
	$(call scan_files,$(call top_scan_files,$(TOP_SCAN)/bad/netlist.v),$(TOP_SCAN)/bad/files.f)
	! $(call top_scan_sim,$(TOP_SCAN)/bad/files.f,$(TOP_SCAN)/bad/shift.log)
	grep "^FAIL" $(TOP_SCAN)/bad/shift.log
	test $$(grep -c "^FAIL chain" $(TOP_SCAN)/bad/shift.log) -eq 2
	grep -q "scan shift failed: 2 of $(ALL_CHAINS) chains" $(TOP_SCAN)/bad/shift.log

# flat timing: the top linked with the four slices' netlists and each level's extracted parasitics, one session
# for each mode and corner. By default it reads what the sign-off command wrote for each level.
FLAT_DESIGN ?= tso_top
FLAT_DIR ?= build/flat_timing
FLAT_MODES ?= func shift capture
FLAT_CORNERS ?= SS FF
FLAT_SDC_DIR ?= constraints/$(FLAT_DESIGN)
FLAT_SLICES = u_slice0 u_slice1 u_slice2 u_slice3

# A SPEF path holds % for the corner. A netlist can also be a layout database, such as $(SLICE_DIR)/8_final.odb
# with FLAT_SLICE_SPEF=$(SLICE_DIR)/8_final.spef, and is then written out first.
FLAT_SLICE_SIGNOFF ?= build/signoff/tso_slice
FLAT_TOP_SIGNOFF ?= build/signoff/tso_top
FLAT_SLICE_NETLIST ?= $(FLAT_SLICE_SIGNOFF)/layout/final.v
FLAT_SLICE_SPEF ?= $(FLAT_SLICE_SIGNOFF)/parasitics/%.spef
FLAT_TOP_NETLIST ?= $(FLAT_TOP_SIGNOFF)/layout/final.v
FLAT_TOP_SPEF ?= $(FLAT_TOP_SIGNOFF)/parasitics/%.spef

flat_netlist = $(if $(filter %.odb,$(1)),$(FLAT_DIR)/netlists/$(2).v,$(1))
flat_write_netlist = $(if $(filter %.odb,$(1)),NETLIST_DB=$(1) NETLIST_OUT=$(FLAT_DIR)/netlists/$(2).v \
	$(call run_layout,flow/flat_netlist.tcl,$(FLAT_DIR)/netlists/$(2).log))
flat_lefs = $(ASAP7_TECH_LEF) $(call asap7_lefs,$(sort $(SLICE_VT) $(TOP_VT))) $(call asap7_macro_lefs,$(SLICE_MACROS) $(TOP_MACROS))
flat_libs = $(call asap7_libs,$(1),$(sort $(SLICE_VT) $(TOP_VT))) $(call asap7_macro_libs,$(SLICE_MACROS) $(TOP_MACROS))
ifeq ($(FLAT_DESIGN),tso_slice)
flat_netlists = $(call flat_netlist,$(FLAT_SLICE_NETLIST),tso_slice)
flat_spef = $(FLAT_SLICE_SPEF)
flat_blocks =
else
flat_netlists = $(call flat_netlist,$(FLAT_SLICE_NETLIST),tso_slice) $(call flat_netlist,$(FLAT_TOP_NETLIST),tso_top)
flat_spef = $(FLAT_TOP_SPEF)
flat_blocks = $(foreach slice,$(FLAT_SLICES),$(slice) $(FLAT_SLICE_SPEF))
endif
flat_runs = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(mode)_$(corner)/figures.rpt))
flat_mode = $(word 1,$(subst _, ,$*))
flat_corner = $(word 2,$(subst _, ,$*))

# Nothing here names a stage's database as a prerequisite, so that make never runs the flow of either level
# from here. Every session therefore runs again on each call.
.PHONY: flat-timing slice-flat-timing flat-netlists flat-timing-bad
flat-timing: $(flat_runs)
	python3 flow/flat_summary.py -o $(FLAT_DIR)/summary.txt $(flat_runs)

slice-flat-timing:
	$(MAKE) flat-timing FLAT_DESIGN=tso_slice FLAT_DIR=$(FLAT_DIR)/tso_slice

flat-netlists:
	mkdir -p $(FLAT_DIR)/netlists
	$(call flat_write_netlist,$(FLAT_SLICE_NETLIST),tso_slice)
	$(if $(filter tso_top,$(FLAT_DESIGN)),$(call flat_write_netlist,$(FLAT_TOP_NETLIST),tso_top))

$(FLAT_DIR)/%/figures.rpt: flat-netlists flow/flat_timing.tcl
	rm -rf $(dir $@)
	FLAT_TOP=$(FLAT_DESIGN) FLAT_MODE=$(flat_mode) FLAT_CORNER=$(flat_corner) FLAT_REPORTS=$(dir $@) \
		FLAT_SDC=$(FLAT_SDC_DIR)/$(flat_mode).sdc FLAT_LEFS="$(flat_lefs)" FLAT_LIBS="$(call flat_libs,$(flat_corner))" \
		FLAT_NETLISTS="$(flat_netlists)" FLAT_SPEF=$(subst %,$(flat_corner),$(flat_spef)) \
		FLAT_BLOCKS="$(subst %,$(flat_corner),$(flat_blocks))" \
		$(call run_layout,flow/flat_timing.tcl,$(FLAT_DIR)/$*.log)

# the top's worst paths into and out of the slices, timed on the slices' views by the sign-off command
# and flat here, func mode at the slow corner
FLAT_BOUNDARY = $(FLAT_DIR)/boundary
FLAT_BOUNDARY_TSV ?= $(FLAT_TOP_SIGNOFF)/timing/func/SS/sta.tsv

.PHONY: flat-boundary
flat-boundary: flat-netlists
	rm -rf $(FLAT_BOUNDARY)
	mkdir -p $(FLAT_BOUNDARY)
	python3 flow/boundary_compare.py --tsv $(FLAT_BOUNDARY_TSV) --list $(FLAT_BOUNDARY)/endpoints.txt
	FLAT_TOP=tso_top FLAT_MODE=func FLAT_CORNER=SS FLAT_REPORTS=$(FLAT_BOUNDARY)/func_SS FLAT_SDC=$(FLAT_SDC_DIR)/func.sdc \
		FLAT_LEFS="$(flat_lefs)" FLAT_LIBS="$(call flat_libs,SS)" FLAT_NETLISTS="$(flat_netlists)" \
		FLAT_SPEF=$(subst %,SS,$(flat_spef)) FLAT_BLOCKS="$(subst %,SS,$(flat_blocks))" \
		FLAT_ENDPOINTS=$(FLAT_BOUNDARY)/endpoints.txt $(call run_layout,flow/flat_timing.tcl,$(FLAT_BOUNDARY)/func_SS.log)
	python3 flow/boundary_compare.py --tsv $(FLAT_BOUNDARY_TSV) --flat $(FLAT_BOUNDARY)/func_SS/endpoints.rpt \
		-o $(FLAT_BOUNDARY)/summary.txt

# the comparison must fail when the flat session leaves out one endpoint
.PHONY: flat-boundary-bad
flat-boundary-bad:
	sed 1d $(FLAT_BOUNDARY)/func_SS/endpoints.rpt > $(FLAT_BOUNDARY)/endpoints_cut.rpt
	! python3 flow/boundary_compare.py --tsv $(FLAT_BOUNDARY_TSV) --flat $(FLAT_BOUNDARY)/endpoints_cut.rpt \
		-o $(FLAT_BOUNDARY)/summary_cut.txt
	grep -q "^FAIL .* has no slack in the flat session" $(FLAT_BOUNDARY)/summary_cut.txt

# Bad inputs on the slice alone, each of which must stop the flat timing for its own reason: a SPEF that is
# not there, a SPEF that keeps only its first net, func.sdc with its period cut to 600 ps, and a figures report
# with a line gone.
FLAT_BAD = $(FLAT_DIR)/bad
flat_bad_run = $(MAKE) flat-timing FLAT_DESIGN=tso_slice FLAT_MODES=func FLAT_CORNERS=SS

flat-timing-bad:
	rm -rf $(FLAT_BAD)
	mkdir -p $(FLAT_BAD)/sdc
	! $(flat_bad_run) FLAT_DIR=$(FLAT_BAD)/missing FLAT_SLICE_SPEF=$(FLAT_BAD)/none.spef > $(FLAT_BAD)/missing.log 2>&1
	grep "missing input $(FLAT_BAD)/none.spef" $(FLAT_BAD)/missing/func_SS.log
	awk '/^\*D_NET/ && nets++ {exit} {print}' $(subst %,SS,$(FLAT_SLICE_SPEF)) > $(FLAT_BAD)/one_net.spef
	! $(flat_bad_run) FLAT_DIR=$(FLAT_BAD)/one_net FLAT_SLICE_SPEF=$(FLAT_BAD)/one_net.spef > $(FLAT_BAD)/one_net.log 2>&1
	grep "^FAIL func SS has [1-9][0-9]* loaded drivers without parasitics" $(FLAT_BAD)/one_net/summary.txt
	cp constraints/tso_slice/func.sdc constraints/tso_slice/interface.sdc $(FLAT_BAD)/sdc/
	sed -i 's/^set core_period 941.176$$/set core_period 600/' $(FLAT_BAD)/sdc/func.sdc
	grep -q "^set core_period 600$$" $(FLAT_BAD)/sdc/func.sdc
	! $(flat_bad_run) FLAT_DIR=$(FLAT_BAD)/period FLAT_SDC_DIR=$(FLAT_BAD)/sdc > $(FLAT_BAD)/period.log 2>&1
	grep "^FAIL func SS setup WNS" $(FLAT_BAD)/period/summary.txt
	sed '/^tns max/d' $(FLAT_BAD)/period/func_SS/figures.rpt > $(FLAT_BAD)/cut.rpt
	! python3 flow/flat_summary.py -o $(FLAT_BAD)/cut.txt $(FLAT_BAD)/cut.rpt
	grep "^FAIL cannot read setup_tns" $(FLAT_BAD)/cut.txt

# an own script on a stage's database, for diagnosis: make top-script SCRIPT=my.tcl STAGE=6_3_place
.PHONY: top-script $(TOP_DIR)/script
top-script: $(TOP_DIR)/script
$(TOP_DIR)/script:
	$(call top_stage,$(TOP_DIR)/$(STAGE).odb,$(TOP_DIR)/script.odb,$(SCRIPT))
