# top design
TOP_DIR ?= build/tso_top
TOP_SCRIPTS = flow/tso_top
TOP_DESIGN = design.json
TOP_RTL ?= $(if $(wildcard $(TOP_DESIGN)),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_DESIGN)))
TOP_MACROS = fakeram7_2048x39
TOP_VT ?= $(SLICE_VT)
TOP_SDC = constraints/tso_top/func.sdc

# views of the placed slice, one session each
SLICE_VIEWS = $(TOP_DIR)/views
SLICE_LEF = $(SLICE_VIEWS)/tso_slice.lef
slice_view = $(SLICE_VIEWS)/tso_slice_$(1).lib

$(SLICE_VIEWS)/%: export PLATFORM_DIR := $(PLATFORM_DIR)
$(SLICE_VIEWS)/%: export LIB_FILES = $(call asap7_libs,SS,$(SLICE_VT))
$(SLICE_VIEWS)/%: export MACRO_LIB_FILES = $(call asap7_macro_libs,$(SLICE_MACROS))
$(SLICE_VIEWS)/%: export SDC_FILE = $(SLICE_SDC)
$(call slice_view,typical): export LIB_FILES = $(call asap7_libs,TT,$(SLICE_VT))
$(call slice_view,fast): export LIB_FILES = $(call asap7_libs,FF,$(SLICE_VT))

view_stage = STAGE_IN=$(SLICE_DIR)/5_3_place.odb STAGE_OUT=$(1) VIEW=$(2) \
	$(call run_layout,$(TOP_SCRIPTS)/abstract.tcl,$(basename $(1)).log)

$(SLICE_LEF): $(SLICE_DIR)/5_3_place.odb $(TOP_SCRIPTS)/abstract.tcl
	mkdir -p $(SLICE_VIEWS)
	$(call view_stage,$@,lef)

$(SLICE_VIEWS)/tso_slice_%.lib: $(SLICE_DIR)/5_3_place.odb $(TOP_SCRIPTS)/abstract.tcl $(SLICE_SDC) constraints/tso_slice/interface.sdc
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

# layout settings
$(TOP_DIR)/%: export PNR_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFF* SDFL* DHL* DLL* ICG*DC*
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

$(TOP_DIR)/2_scan.odb: $(TOP_DIR)/synth/synth.v $(SLICE_SCRIPTS)/scan_swap.tcl $(SLICE_SCRIPTS)/setup.tcl $(SLICE_LEF) $(call slice_view,fast)
	$(call top_stage,$<,$@,$(SLICE_SCRIPTS)/scan_swap.tcl)

$(TOP_DIR)/3_floorplan.odb: $(TOP_DIR)/2_scan.odb $(TOP_SCRIPTS)/floorplan.tcl
	$(call top_stage,$<,$@,$(TOP_SCRIPTS)/floorplan.tcl)

$(TOP_DIR)/4_pdn.odb: $(TOP_DIR)/3_floorplan.odb $(TOP_SCRIPTS)/pdn.tcl
	$(call top_stage,$<,$@,$(TOP_SCRIPTS)/pdn.tcl)

$(TOP_DIR)/5_pins.odb: $(TOP_DIR)/4_pdn.odb $(TOP_SCRIPTS)/pins.tcl
	$(call top_stage,$<,$@,$(TOP_SCRIPTS)/pins.tcl)

$(TOP_DIR)/6_1_global.odb: $(TOP_DIR)/5_pins.odb $(SLICE_SCRIPTS)/place_global.tcl
	$(call top_stage,$<,$@,$(SLICE_SCRIPTS)/place_global.tcl)

$(TOP_DIR)/6_2_stitch.odb: $(TOP_DIR)/6_1_global.odb $(TOP_SCRIPTS)/scan_stitch.tcl
	$(call top_stage,$<,$@,$(TOP_SCRIPTS)/scan_stitch.tcl)

$(TOP_DIR)/6_3_place.odb: $(TOP_DIR)/6_2_stitch.odb $(SLICE_SCRIPTS)/place_detail.tcl
	$(call top_stage,$<,$@,$(SLICE_SCRIPTS)/place_detail.tcl)

.PHONY: top-views top-synth top-scan top-floorplan top-pdn top-pins top-place
top-views: $(SLICE_LEF) $(foreach corner,slow typical fast,$(call slice_view,$(corner)))
top-synth: $(TOP_DIR)/synth/synth.v
top-scan: $(TOP_DIR)/2_scan.odb
top-floorplan: $(TOP_DIR)/3_floorplan.odb
top-pdn: $(TOP_DIR)/4_pdn.odb
top-pins: $(TOP_DIR)/5_pins.odb
top-place: $(TOP_DIR)/6_3_place.odb

# pictures and the early sign-off check of the placed top
$(TOP_DIR)/placed.png: $(TOP_DIR)/6_3_place.odb $(TOP_SCRIPTS)/picture.tcl
	PICTURE_DEF=$(TOP_DIR)/placed.def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.25 QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit $(TOP_SCRIPTS)/picture.tcl > $(basename $@).log 2>&1

.PHONY: top-picture top-early
top-picture: $(TOP_DIR)/placed.png
top-early: $(TOP_DIR)/6_3_place.odb top-views
	signoff run signoff/tso_top.toml --early $(TOP_DIR)/placed.def

# floorplan and scan targets of the placed top: keep-out, pin sides, macro orientation, layers, chains
TOP_LEFS = $(ASAP7_TECH_LEF) $(call asap7_lefs,$(TOP_VT)) $(call asap7_macro_lefs,$(TOP_MACROS)) $(SLICE_LEF)
TOP_WEST_PINS = s_eng*
TOP_EAST_PINS = m_mac*
TOP_NORTH_PINS = s_post_* m_cpl_* s_axil_* clk rst_n scan_* test_mode

.PHONY: top-check
top-check: $(TOP_DIR)/6_3_place.odb $(TOP_DIR)/placed.def
	python3 scripts/check_layout.py --lef $(TOP_LEFS) --chain-limit 400 --max-layer M7 --keepout 0.2 0.25 \
		--side "west:$(subst $(space),$(comma),$(TOP_WEST_PINS))" --side "east:$(subst $(space),$(comma),$(TOP_EAST_PINS))" \
		--side "north:$(subst $(space),$(comma),$(TOP_NORTH_PINS))" --stage placed $(TOP_DIR)/placed.def
