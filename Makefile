# every stage of both levels, the checks and the release views
SHELL := /bin/bash
.DEFAULT_GOAL := help

include flow/flow.mk
include flow/tso_top.mk
include flow/handoff.mk
include eco/eco.mk
-include model/model.mk

SIGNOFF_OUT ?= build/signoff

.PHONY: help ci lock bench

help:
	@echo "make ci        what CI runs on every landing"
	@echo "make bench     the bench at both levels"
	@echo "make model     the protocol models (outside CI)"
	@echo "make signoff   both levels to GDS, the sign-off command and the own checks (outside CI)"
	@echo "make eco       the 1.1 GHz revision of both levels from the routed base databases (outside CI)"
	@echo "make handoff   the views of a revision for chip integration, from built results (REVISION=base)"

lock:
	signoff lock

bench:
	signoff run signoff/tso_top.toml --only lock,design,bench --out $(SIGNOFF_OUT)/bench_top

# what CI runs on every landing: the bench with its coverage (from RTL freeze on) and mutants at both levels, the slice through placement with
# its equivalence and floorplan checks, and the early constraint checks of both levels
CI_OUT ?= build/ci

.PHONY: ci-function ci-slice ci-top

ci: ci-function ci-slice ci-top bridge-test bridge-test-bad

ci-function:
	signoff run signoff/tso_top.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/top_function
	signoff run signoff/tso_slice.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/slice_function

ci-slice: slice-place slice-check slice-check-bad slice-equiv $(SLICE_DIR)/placed.def
	signoff run signoff/tso_slice.toml --early $(SLICE_DIR)/placed.def --out $(CI_OUT)/slice_early

ci-top: top-views top-synth
	signoff run signoff/tso_top.toml --early $(TOP_DIR)/synth/synth.v --out $(CI_OUT)/top_early

# the README's pictures, drawn from the routed levels and scaled down
.PHONY: readme-picture
readme-picture: $(TOP_DIR)/final.png $(SLICE_DIR)/final.png
	convert $(TOP_DIR)/final.png -resize 640x doc/images/tso_top_final.png
	convert $(SLICE_DIR)/final.png -resize 960x doc/images/tso_slice_final.png

# short four-state simulation of the RTL: no control output may be unknown once reset has acted, and the
# run without reset must fail
XCHECK_DIR = build/xcheck
# the clock gate cell comes from the kit's models
XCHECK_FILES = $(filter-out tb/%,$(TOP_RTL)) tb/tso_xcheck_tb.sv \
	-v $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: xcheck xcheck-bad
xcheck:
	mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(XCHECK_FILES) > $(XCHECK_DIR)/files.f
	$(call simulate,$(XCHECK_DIR)/files.f,tso_xcheck_tb,1,$(XCHECK_DIR)/xcheck.log) || (tail -20 $(XCHECK_DIR)/xcheck.log; false)
	grep "^xcheck passed" $(XCHECK_DIR)/xcheck.log

xcheck-bad:
	mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(XCHECK_FILES) +no_reset > $(XCHECK_DIR)/files_bad.f
	! $(call simulate,$(XCHECK_DIR)/files_bad.f,tso_xcheck_tb,1,$(XCHECK_DIR)/xcheck_bad.log)
	grep "^xcheck failed" $(XCHECK_DIR)/xcheck_bad.log

# directed test of the state bridge alone, with slices that hold cfg_ready low during its offer; the bad
# input is a copy of the bridge that takes the access without waiting for cfg_ready, which must fail
BRIDGE_DIR = build/bridge_test
BRIDGE_FILES = rtl/tso_pkg.sv rtl/tso_state_bridge.sv tb/tso_state_bridge_tb.sv

.PHONY: bridge-test bridge-test-bad
bridge-test:
	mkdir -p $(BRIDGE_DIR)
	printf '%s\n' $(BRIDGE_FILES) > $(BRIDGE_DIR)/files.f
	$(call simulate,$(BRIDGE_DIR)/files.f,tso_state_bridge_tb,1,$(BRIDGE_DIR)/bridge.log) || (tail -20 $(BRIDGE_DIR)/bridge.log; false)
	grep "^state bridge test passed" $(BRIDGE_DIR)/bridge.log

bridge-test-bad:
	mkdir -p $(BRIDGE_DIR)/bad
	sed 's/if (cfg_ready\[port\]) begin/if (1'"'"'b1) begin/' rtl/tso_state_bridge.sv > $(BRIDGE_DIR)/bad/tso_state_bridge.sv
	! cmp -s rtl/tso_state_bridge.sv $(BRIDGE_DIR)/bad/tso_state_bridge.sv
	printf '%s\n' $(subst rtl/tso_state_bridge.sv,$(BRIDGE_DIR)/bad/tso_state_bridge.sv,$(BRIDGE_FILES)) > $(BRIDGE_DIR)/files_bad.f
	! $(call simulate,$(BRIDGE_DIR)/files_bad.f,tso_state_bridge_tb,1,$(BRIDGE_DIR)/bridge_bad.log)
	grep "^state bridge test failed" $(BRIDGE_DIR)/bridge_bad.log

# sign-off: both levels of both revisions from the RTL to GDS, the command on each of the four
# configurations and the project's own checks on the final layouts. After the base revision is built, two
# lanes run side by side: the base's sign-off and checks, and the ECO revision's rounds, sign-off and checks.
# In each lane the slice comes first, since the top's run reads the slice's. Every step runs even when an
# earlier one fails, and build/signoff/summary.txt lists each with its result.
SIGNOFF_STEPS = signoff-slice signoff-top slice-check-final top-check-final slice-check-bad \
	slice-scan-sim slice-scan-sim-bad top-scan-sim top-scan-sim-bad xcheck xcheck-bad bridge-test bridge-test-bad flat-timing flat-timing-bad \
	flat-boundary flat-boundary-bad \
	handoff handoff-bad
FINAL_STAGES = SLICE_SCAN_STAGE=9_eco TOP_SCAN_STAGE=10_eco
ECO_SIGNOFF_STEPS = eco signoff-slice-eco signoff-top-eco slice-scan-sim-eco top-scan-sim-eco flat-timing-eco handoff-eco
# Each sign-off command run needs up to 30 GB of the machine's 48 GB (the ECO top's run, 30.3 GB six minutes
# in, from a 10 s log of free memory), and the base top's run beside the ECO top's went past 43.5 GB within
# half an hour. Those runs therefore take one lock in turn, and the lighter steps of the other lane run beside
# them. A flat timing session is light: func mode at the slow corner of the whole top took 10 s and at most
# 1.3 GB resident.
SIGNOFF_HEAVY_STEPS = signoff-slice signoff-top signoff-slice-eco signoff-top-eco
SIGNOFF_LOCK = build/signoff/heavy.lock

signoff_lane = for step in $(1); do \
		case " $(SIGNOFF_HEAVY_STEPS) " in *" $$step "*) lock="flock $(SIGNOFF_LOCK)";; *) lock=;; esac; \
		if $$lock $(MAKE) $$step $(2) > build/signoff/$$step.log 2>&1; then result=PASS; else result=FAIL; fi; \
		echo "$$result $$step" | tee -a build/signoff/summary_$(3).txt; \
	done

.PHONY: signoff signoff-slice signoff-top
signoff:
	$(MAKE) top-gds $(call scan_cell_models,$(ECO_VT))
	mkdir -p build/signoff
	rm -f build/signoff/summary.txt build/signoff/summary_base.txt build/signoff/summary_eco.txt
	( $(call signoff_lane,$(SIGNOFF_STEPS),$(FINAL_STAGES),base) ) & \
	( $(call signoff_lane,$(ECO_SIGNOFF_STEPS),,eco) ) & \
	wait
	cat build/signoff/summary_base.txt build/signoff/summary_eco.txt > build/signoff/summary.txt
	test $$(wc -l < build/signoff/summary.txt) -eq $(words $(SIGNOFF_STEPS) $(ECO_SIGNOFF_STEPS))
	! grep -q "^FAIL" build/signoff/summary.txt

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv; the release adds --release
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= $(THREADS)
signoff-slice: $(SLICE_DIR)/final.gds
	signoff run signoff/tso_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top: $(TOP_DIR)/final.gds
	signoff run signoff/tso_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
