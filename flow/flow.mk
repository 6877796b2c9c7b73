include tools/tools.mk

# kit views
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
ASAP7_TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
asap7_libs = $(foreach vt,$(2),$(foreach kind,AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib,$(ASAP7_LIB_DIR)/asap7sc7p5t_$(kind)))
asap7_lefs = $(foreach vt,$(1),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef)
asap7_macro_libs = $(foreach macro,$(1),$(ASAP7_LIB_DIR)/$(macro).lib)
asap7_macro_lefs = $(foreach macro,$(1),$(PLATFORM_DIR)/lef/$(macro).lef)

# slice design
SLICE_DIR ?= build/tso_slice
# stage scripts that both levels run, and the slice's own
FLOW_SCRIPTS = flow/common
SLICE_SCRIPTS = flow/tso_slice
SLICE_DESIGN = designs/tso_slice.json
ifndef SLICE_RTL
SLICE_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SLICE_DESIGN))
endif
SLICE_MACROS = fakeram7_64x256 fakeregfile_128x64
SLICE_VT ?= RVT LVT
SLICE_SDC = constraints/tso_slice/func.sdc
SLICE_LEFS = $(ASAP7_TECH_LEF) $(call asap7_lefs,$(SLICE_VT)) $(call asap7_macro_lefs,$(SLICE_MACROS))

# synthesis settings
# Plain flops are limited to those with a scan twin, and scan flops come in after synthesis.
SLICE_DONT_USE_SYNTH = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASR* DHL* DLL* \
	ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
SLICE_CLOCK_GATE = ICGx1_ASAP7_75t_R
SLICE_CLOCK_GATE_MIN_BITS = 8

# layout settings
SLICE_DONT_USE_PNR = *x1p*_ASAP7* *xp*_ASAP7* DFF* SDFL* DHL* DLL* ICG*DC*
PNR_HOLD_CELLS = HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*
SLICE_UTILIZATION = 52.3
SLICE_CELL_GROWTH = 1.12
SLICE_HEIGHT = 90
SLICE_CORE_MARGIN = 1.08
SLICE_CHANNEL_TRACK_SHARE = 0.5
SLICE_MACRO_HALO = 1.0
SLICE_WEST_LEAST = 20
SLICE_BACK_CELLS = u_stamp_pipe.*
SLICE_WEST_PINS = in_* send_* cfg_* done_* scan_* test_mode rst_n
SLICE_EAST_PINS = mac_*
SLICE_SOUTH_PINS = clk
SLICE_PLACE_DENSITY = 0.6
# global-route derating of every layer, against detailed-route faults at the mouths of the macro channels
SLICE_GLOBAL_ROUTE_ADJUSTMENT = 0.15
SLICE_MAX_LAYER = M6
SCAN_CHAIN_LIMIT = 400
# most SLVT share of the standard-cell area in percent; the 1.1 GHz ECO may take it to 35
SLVT_LIMIT = 25

$(SLICE_DIR)/%: export DESIGN_NAME = tso_slice
$(SLICE_DIR)/%: export PLATFORM_DIR := $(PLATFORM_DIR)
$(SLICE_DIR)/%: export LIB_FILES = $(call asap7_libs,SS,$(SLICE_VT))
$(SLICE_DIR)/%: export LIB_FILES_SLOW = $(call asap7_libs,SS,$(SLICE_VT))
$(SLICE_DIR)/%: export LIB_FILES_FAST = $(call asap7_libs,FF,$(SLICE_VT))
$(SLICE_DIR)/%: export MACRO_LIB_FILES = $(call asap7_macro_libs,$(SLICE_MACROS))
$(SLICE_DIR)/%: export TECH_LEF = $(ASAP7_TECH_LEF)
$(SLICE_DIR)/%: export SC_LEFS = $(call asap7_lefs,$(SLICE_VT))
$(SLICE_DIR)/%: export MACRO_LEFS = $(call asap7_macro_lefs,$(SLICE_MACROS))
$(SLICE_DIR)/%: export LEF_FILES = $(SLICE_LEFS)
$(SLICE_DIR)/%: export SDC_FILE = $(SLICE_SDC)
$(SLICE_DIR)/%: export VERILOG_FILES = $(filter-out rtl/macros/%,$(SLICE_RTL))
$(SLICE_DIR)/%: export DONT_USE_CELLS = $(SLICE_DONT_USE_SYNTH)
$(SLICE_DIR)/%: export CLOCK_GATE_CELL = $(SLICE_CLOCK_GATE)
$(SLICE_DIR)/%: export CLOCK_GATE_MIN_BITS = $(SLICE_CLOCK_GATE_MIN_BITS)
$(SLICE_DIR)/%: export SYNTH_RESULTS = $(SLICE_DIR)/synth
$(SLICE_DIR)/%: export SYNTH_REPORTS = $(SLICE_DIR)/reports/synth
$(SLICE_DIR)/%: export PNR_DONT_USE = $(SLICE_DONT_USE_PNR)
$(SLICE_DIR)/%: export PNR_HOLD_CELLS := $(PNR_HOLD_CELLS)
$(SLICE_DIR)/%: export TAP_CELL = TAPCELL_ASAP7_75t_R
$(SLICE_DIR)/%: export TAP_DISTANCE = 25
$(SLICE_DIR)/%: export SLICE_UTILIZATION := $(SLICE_UTILIZATION)
$(SLICE_DIR)/%: export SLICE_CELL_GROWTH := $(SLICE_CELL_GROWTH)
$(SLICE_DIR)/%: export SLICE_HEIGHT := $(SLICE_HEIGHT)
$(SLICE_DIR)/%: export SLICE_CORE_MARGIN := $(SLICE_CORE_MARGIN)
$(SLICE_DIR)/%: export SLICE_CHANNEL_TRACK_SHARE := $(SLICE_CHANNEL_TRACK_SHARE)
$(SLICE_DIR)/%: export SLICE_MACRO_HALO := $(SLICE_MACRO_HALO)
$(SLICE_DIR)/%: export SLICE_WEST_LEAST := $(SLICE_WEST_LEAST)
$(SLICE_DIR)/%: export SLICE_BACK_CELLS := $(SLICE_BACK_CELLS)
$(SLICE_DIR)/%: export SLICE_WEST_PINS := $(SLICE_WEST_PINS)
$(SLICE_DIR)/%: export SLICE_EAST_PINS := $(SLICE_EAST_PINS)
$(SLICE_DIR)/%: export PLACE_DENSITY = $(SLICE_PLACE_DENSITY)
$(SLICE_DIR)/%: export GLOBAL_ROUTE_ADJUSTMENT = $(SLICE_GLOBAL_ROUTE_ADJUSTMENT)
$(SLICE_DIR)/%: export MIN_ROUTING_LAYER = M2
$(SLICE_DIR)/%: export MAX_ROUTING_LAYER = $(SLICE_MAX_LAYER)
$(SLICE_DIR)/%: export SCAN_CHAIN_LIMIT := $(SCAN_CHAIN_LIMIT)
$(SLICE_DIR)/%: export SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_R

# stages
slice_stage = STAGE_IN=$(1) STAGE_OUT=$(2) $(call run_layout,$(3),$(basename $(2)).log)

$(SLICE_DIR)/synth/synth.v: $(SLICE_RTL) $(SLICE_SDC) constraints/tso_slice/interface.sdc tools/synth.tcl
	mkdir -p $(SLICE_DIR)/synth $(SLICE_DIR)/reports/synth
	$(call synthesize,$(SLICE_DIR)/synth/synth.log)

$(SLICE_DIR)/2_scan.odb: $(SLICE_DIR)/synth/synth.v $(FLOW_SCRIPTS)/scan_swap.tcl $(FLOW_SCRIPTS)/setup.tcl
	$(call slice_stage,$<,$@,$(FLOW_SCRIPTS)/scan_swap.tcl)

$(SLICE_DIR)/3_floorplan.odb: $(SLICE_DIR)/2_scan.odb $(SLICE_SCRIPTS)/floorplan.tcl
	$(call slice_stage,$<,$@,$(SLICE_SCRIPTS)/floorplan.tcl)

$(SLICE_DIR)/4_pdn.odb: $(SLICE_DIR)/3_floorplan.odb $(SLICE_SCRIPTS)/pdn.tcl $(FLOW_SCRIPTS)/macro_pin_edges.tcl
	$(call slice_stage,$<,$@,$(SLICE_SCRIPTS)/pdn.tcl)

$(SLICE_DIR)/5_1_global.odb: $(SLICE_DIR)/4_pdn.odb $(FLOW_SCRIPTS)/place_global.tcl
	$(call slice_stage,$<,$@,$(FLOW_SCRIPTS)/place_global.tcl)

$(SLICE_DIR)/5_2_stitch.odb: $(SLICE_DIR)/5_1_global.odb $(SLICE_SCRIPTS)/scan_stitch.tcl
	$(call slice_stage,$<,$@,$(SLICE_SCRIPTS)/scan_stitch.tcl)

$(SLICE_DIR)/5_3_place.odb: $(SLICE_DIR)/5_2_stitch.odb $(FLOW_SCRIPTS)/place_detail.tcl
	$(call slice_stage,$<,$@,$(FLOW_SCRIPTS)/place_detail.tcl)

.PHONY: slice-synth slice-scan slice-floorplan slice-pdn slice-place slice-picture slice-check slice-check-final slice-check-bad
slice-synth: $(SLICE_DIR)/synth/synth.v
slice-scan: $(SLICE_DIR)/2_scan.odb
slice-floorplan: $(SLICE_DIR)/3_floorplan.odb
slice-pdn: $(SLICE_DIR)/4_pdn.odb
slice-place: $(SLICE_DIR)/5_3_place.odb
slice-picture: $(SLICE_DIR)/placed.png

# floorplan and scan targets of the placed slice
slice_check = python3 scripts/check_layout.py --lef $(SLICE_LEFS) $(call asap7_lefs,SLVT) --utilization $(SLICE_UTILIZATION) \
	--chain-limit $(SCAN_CHAIN_LIMIT) --max-layer $(SLICE_MAX_LAYER) --slvt-limit $(SLVT_LIMIT) \
	--side "west:$(subst $(space),$(comma),$(SLICE_WEST_PINS))" --side "east:$(subst $(space),$(comma),$(SLICE_EAST_PINS))" \
	--side "south:$(SLICE_SOUTH_PINS)"
space := $(subst ,, )
comma := ,
slice-check: $(SLICE_DIR)/5_3_place.odb
	$(slice_check) --stage placed $(SLICE_DIR)/placed.def

slice-check-final: $(SLICE_DIR)/final.def
	$(slice_check) --stage routed $(SLICE_DIR)/final.def

# The hand-written bad layout must fail every check, the top's keep-out included.
slice-check-bad:
	mkdir -p $(SLICE_DIR)
	! $(slice_check) --keepout 0.2 0.25 --channel-master fakeram7_64x256 --channel-count 2 \
		tests/cases/check_layout_bad.def > $(SLICE_DIR)/check_layout_bad.txt
	cat $(SLICE_DIR)/check_layout_bad.txt
	test $$(grep -c "^FAIL" $(SLICE_DIR)/check_layout_bad.txt) -eq 8

# pictures of a stage, by the open tool: make build/tso_slice/3_floorplan.png
$(SLICE_DIR)/placed.def: $(SLICE_DIR)/5_3_place.odb
$(SLICE_DIR)/%.png: $(SLICE_DIR)/%.def $(SLICE_SCRIPTS)/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=2400 \
		openroad -no_splash -exit $(SLICE_SCRIPTS)/picture.tcl > $(basename $@).picture.log 2>&1

# an own script on a stage's database, for diagnosis: make slice-script SCRIPT=my.tcl STAGE=5_3_place
.PHONY: slice-script $(SLICE_DIR)/script
slice-script: $(SLICE_DIR)/script
$(SLICE_DIR)/script:
	$(call slice_stage,$(SLICE_DIR)/$(STAGE).odb,$(SLICE_DIR)/script.odb,$(SCRIPT))

# equivalence of the placed netlist with the RTL, scan held off and its outputs left out
SLICE_EQUIV_BUDGET = 3600
$(SLICE_DIR)/equiv/in/placed.v: $(SLICE_DIR)/5_3_place.odb $(FLOW_SCRIPTS)/write_netlist.tcl
	mkdir -p $(dir $@)
	STAGE_IN=$< NETLIST_OUT=$@ $(call run_layout,$(FLOW_SCRIPTS)/write_netlist.tcl,$(SLICE_DIR)/equiv/netlist.log)

$(SLICE_DIR)/equiv/in/ref.v: $(SLICE_RTL)
	mkdir -p $(dir $@)
	$(call equiv_reference,tso_slice,scan_out,$(VERILOG_FILES),$(MACRO_LIB_FILES),$@) > $(SLICE_DIR)/equiv/reference.log 2>&1

$(SLICE_DIR)/equiv/job.yaml: $(SLICE_DIR)/equiv/in/placed.v $(SLICE_DIR)/equiv/in/ref.v tools/equivalence_job.py
	$(call equiv_job,tso_slice,in/ref.v,in/placed.v,$(LIB_FILES) $(MACRO_LIB_FILES),scan_en=0 test_mode=0,scan_out,$(realpath $(SLICE_DIR))/synth/hints,$(SLICE_EQUIV_BUDGET),$@)

.PHONY: slice-equiv
slice-equiv: $(SLICE_DIR)/equiv/job.yaml
	$(call equiv_run,$(realpath $(SLICE_DIR))/equiv,job.yaml,run.log)

# clock tree, routing and GDS
SLICE_MIN_CLOCK_LAYER = M4
# Hold is repaired to 10 ps, to leave room for the few ps that hold loses when the slice is timed flat in the top.
SLICE_HOLD_MARGIN = 10
SLICE_FILL_CELLS = $(foreach vt,$(SLICE_VT),FILLER_ASAP7_75t_$(patsubst %VT,%,$(vt)) FILLERxp5_ASAP7_75t_$(patsubst %VT,%,$(vt)))
# decap cells as fill in the gaps (flow/common/fill.tcl), which keeps the databases small
FILL_DECAP_CELLS = $(foreach size,10 6 4 2 1,DECAPx$(size)_ASAP7_75t_R)

$(SLICE_DIR)/%: export MIN_CLOCK_LAYER = $(SLICE_MIN_CLOCK_LAYER)
$(SLICE_DIR)/%: export HOLD_MARGIN = $(SLICE_HOLD_MARGIN)
$(SLICE_DIR)/%: export ECO_KEEP_DRIVERS = 0
$(SLICE_DIR)/%: export FILL_CELLS = $(SLICE_FILL_CELLS)
$(SLICE_DIR)/%: export DECAP_CELLS = $(FILL_DECAP_CELLS)
$(SLICE_DIR)/%: export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

$(SLICE_DIR)/6_cts.odb: $(SLICE_DIR)/5_3_place.odb $(SLICE_SCRIPTS)/cts.tcl
	$(call slice_stage,$<,$@,$(SLICE_SCRIPTS)/cts.tcl)

$(SLICE_DIR)/7_1_route_global.odb: $(SLICE_DIR)/6_cts.odb $(FLOW_SCRIPTS)/route_global.tcl
	$(call slice_stage,$<,$@,$(FLOW_SCRIPTS)/route_global.tcl)

$(SLICE_DIR)/7_2_route.odb: $(SLICE_DIR)/7_1_route_global.odb $(FLOW_SCRIPTS)/route_detail.tcl
	$(call slice_stage,$<,$@,$(FLOW_SCRIPTS)/route_detail.tcl)

$(SLICE_DIR)/8_final.odb: $(SLICE_DIR)/7_2_route.odb $(FLOW_SCRIPTS)/finish.tcl $(FLOW_SCRIPTS)/fill.tcl
	$(call slice_stage,$<,$@,$(FLOW_SCRIPTS)/finish.tcl)

# timing repair on the routed database, the last stage
$(SLICE_DIR)/9_eco.odb: $(SLICE_DIR)/8_final.odb $(FLOW_SCRIPTS)/eco.tcl $(FLOW_SCRIPTS)/fill.tcl
	$(call slice_stage,$<,$@,$(FLOW_SCRIPTS)/eco.tcl)

.PHONY: slice-cts slice-route slice-final slice-eco slice-gds
slice-cts: $(SLICE_DIR)/6_cts.odb
slice-route: $(SLICE_DIR)/7_2_route.odb
slice-final: $(SLICE_DIR)/8_final.odb
slice-eco: $(SLICE_DIR)/9_eco.odb
slice-gds: $(SLICE_DIR)/final.gds

# GDS merge by the open tool: cell layouts over the final DEF; the fake macros ship no layout
SLICE_GDS_FILES = $(foreach vt,$(SLICE_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_220121a.gds)
# The ECO stage writes the DEF beside its database. The recipe makes make read its date again, so that
# the GDS is merged anew after the ECO stage reran.
$(SLICE_DIR)/final.def: $(SLICE_DIR)/9_eco.odb
	@test $@ -nt $< || (echo "$@ is older than $<"; false)
$(SLICE_DIR)/final.gds: $(SLICE_DIR)/final.def $(FLOW_SCRIPTS)/merge_gds.py
	klayout -b -r $(FLOW_SCRIPTS)/merge_gds.py -rd design=$< -rd lefs="$(SLICE_LEFS)" -rd gds="$(SLICE_GDS_FILES)" \
		-rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd empty="fake*" -rd out=$@ > $(basename $@).gds.log 2>&1

# scan shift simulation of a slice stage, from X with all chains at once: make slice-scan-sim SLICE_SCAN_STAGE=8_final
SCAN_SIM_DIR ?= build/scan_sim
SCAN_SIM_SEED ?= 1
SCAN_SIM_TIMEOUT = 600
SLICE_SCAN_STAGE ?= 5_3_place
SLICE_SCAN = $(SCAN_SIM_DIR)/tso_slice/$(SLICE_SCAN_STAGE)
SLICE_CHAINS := $(shell sed -n 's/.*int SLICE_CHAINS = \([0-9]*\);.*/\1/p' rtl/tso_pkg.sv)

# The kit models only its RVT cells. The other flavors have the same functions, so they get renamed copies.
ASAP7_CELL_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
scan_cell_models = $(foreach flavor,$(sort $(patsubst %VT,%,$(1))),$(SCAN_SIM_DIR)/cells/asap7_$(flavor).v)
$(SCAN_SIM_DIR)/cells/asap7_%.v: $(ASAP7_CELL_MODELS)
	mkdir -p $(dir $@)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $^ > $@

$(SCAN_SIM_DIR)/tso_slice/%/netlist.v: $(SLICE_DIR)/%.odb scripts/scan_netlist.tcl
	mkdir -p $(dir $@)
	STAGE_IN=$< NETLIST_OUT=$@ $(call run_layout,scripts/scan_netlist.tcl,$(basename $@).log)

$(SCAN_SIM_DIR)/tso_slice/%/chains_pkg.sv: $(SLICE_DIR)/%.odb scripts/scan_chains.py
	mkdir -p $(dir $@)
	python3 scripts/scan_chains.py $(SLICE_DIR)/$*.def --json $(dir $@)chains.json --package $@ > $(dir $@)chains.txt \
		|| (cat $(dir $@)chains.txt; false)

asap7_macro_models = $(foreach macro,$(1),rtl/macros/$(macro).sv)
scan_files = printf '%s\n' $(1) > $(2)
slice_scan_files = $(call scan_cell_models,$(SLICE_VT)) $(call asap7_macro_models,$(SLICE_MACROS)) $(1) $(SLICE_SCAN)/chains_pkg.sv tb/scan_shift_tb.sv
slice_scan_sim = timeout $(SCAN_SIM_TIMEOUT) \
	$(call simulate_netlist,$(1),scan_shift_tb,$(SCAN_SIM_SEED),SCAN_DESIGN=tso_slice,$(2))

.PHONY: slice-scan-sim slice-scan-sim-bad
slice-scan-sim: $(SLICE_SCAN)/netlist.v $(SLICE_SCAN)/chains_pkg.sv $(call scan_cell_models,$(SLICE_VT)) tb/scan_shift_tb.sv
	cat $(SLICE_SCAN)/chains.txt
	$(call scan_files,$(call slice_scan_files,$(SLICE_SCAN)/netlist.v),$(SLICE_SCAN)/files.f)
	$(call slice_scan_sim,$(SLICE_SCAN)/files.f,$(SLICE_SCAN)/shift.log) || (grep "^FAIL" $(SLICE_SCAN)/shift.log; false)
	grep "^scan shift passed: $(SLICE_CHAINS) chains" $(SLICE_SCAN)/shift.log

# Two flops on two chains trade scan inputs in a copy of the netlist, and both chains must fail.
slice-scan-sim-bad: $(SLICE_SCAN)/netlist.v $(SLICE_SCAN)/chains_pkg.sv $(call scan_cell_models,$(SLICE_VT)) tb/scan_shift_tb.sv scripts/scan_miswire.py
	mkdir -p $(SLICE_SCAN)/bad
	python3 scripts/scan_miswire.py $(SLICE_SCAN)/netlist.v --chains $(SLICE_SCAN)/chains.json \
		-o $(SLICE_SCAN)/bad/netlist.v | tee $(SLICE_SCAN)/bad/miswire.txt
	$(call scan_files,$(call slice_scan_files,$(SLICE_SCAN)/bad/netlist.v),$(SLICE_SCAN)/bad/files.f)
	! $(call slice_scan_sim,$(SLICE_SCAN)/bad/files.f,$(SLICE_SCAN)/bad/shift.log)
	grep "^FAIL" $(SLICE_SCAN)/bad/shift.log
	test $$(grep -c "^FAIL chain" $(SLICE_SCAN)/bad/shift.log) -eq 2
	grep -q "scan shift failed: 2 of $(SLICE_CHAINS) chains" $(SLICE_SCAN)/bad/shift.log
