# hand-off of a revision, base by default; another one names its period and folders:
# make handoff REVISION=eco HANDOFF_PERIOD=909.091 HANDOFF_SLICE_DIR=... HANDOFF_TOP_DIR=... HANDOFF_SLICE_SIGNOFF=... HANDOFF_TOP_SIGNOFF=...
REVISION ?= base
HANDOFF_PERIOD ?= 941.176
HANDOFF_SLICE_DIR ?= $(SLICE_DIR)
HANDOFF_TOP_DIR ?= $(TOP_DIR)
HANDOFF_SLICE_SIGNOFF ?= build/signoff/tso_slice
HANDOFF_TOP_SIGNOFF ?= build/signoff/tso_top
HANDOFF_SDC_DIR ?= constraints
HANDOFF_DIR = build/handoff/$(REVISION)
HANDOFF_LOGS = build/handoff/logs/$(REVISION)

HANDOFF_LEVELS = tso_slice tso_top
HANDOFF_MODES = func shift capture
HANDOFF_CORNERS = SS TT FF
HANDOFF_VIEWS = slow typical fast

# Nothing here names a flow output as a prerequisite, so that make never runs a stage from here. The recipe
# checks the inputs itself and stops on the first missing one.
handoff_signoff = $(HANDOFF_$(1)_SIGNOFF)/layout/final.v $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_$(1)_SIGNOFF)/parasitics/$(corner).spef)
handoff_inputs = $(HANDOFF_SLICE_DIR)/final.gds $(HANDOFF_TOP_DIR)/final.gds $(HANDOFF_TOP_DIR)/final.def \
	$(HANDOFF_TOP_DIR)/views/tso_slice.lef $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF_TOP_DIR)/views/tso_slice_$(view).lib) \
	$(call handoff_signoff,SLICE) $(call handoff_signoff,TOP)

# views are made from the copies, so that they match the files handed off
handoff_libs_tso_slice = $(call asap7_libs,SS,$(SLICE_VT)) $(call asap7_macro_libs,$(SLICE_MACROS))
handoff_libs_tso_top = $(call asap7_libs,SS,$(TOP_VT)) $(call asap7_macro_libs,$(TOP_MACROS)) $(HANDOFF_DIR)/lib/tso_slice_slow.lib
handoff_top_lefs = $(filter-out $(SLICE_LEF),$(TOP_LEFS)) $(HANDOFF_DIR)/lef/tso_slice.lef

handoff_sdc = HANDOFF_SDC=$(HANDOFF_SDC_DIR)/$(1)/$(2).sdc HANDOFF_SDC_OUT=$(HANDOFF_DIR)/sdc/$(1)_$(2).sdc \
	CORE_PERIOD_PS=$(HANDOFF_PERIOD) HANDOFF_DESIGN=$(1) HANDOFF_LIBS="$(handoff_libs_$(1))" \
	HANDOFF_NETLIST=$(HANDOFF_DIR)/netlist/$(1).v HANDOFF_SPEF=$(HANDOFF_DIR)/spef/$(1)_SS.spef \
	$(call run_layout,flow/handoff_sdc.tcl,$(HANDOFF_LOGS)/$(1)_$(2).log) || { tail -5 $(HANDOFF_LOGS)/$(1)_$(2).log; exit 1; }

define handoff_note
Splugen-TSO hand-off, revision $(REVISION)

core_clk runs at $(HANDOFF_PERIOD) ps in the func mode and axil_clk at twice that period. scan_clk
runs at 10 ns in the shift and capture modes.

The memories of both levels (fakeram7_64x256, fakeregfile_128x64, fakeram7_2048x39) have a typical
timing model only, which is used at every corner with a 10% derate. Every timing view here rests on
them: the slice's Liberty views at slow, typical and fast, and any timing of the SDC and SPEF files.
Figures timed on these views are estimates.

The SDC files are resolved at this revision's period. Each port delay counts from a named register
clock pin near the mean arrival of the routed clock tree, so a file is read after its level's netlist
and parasitics. The top's files time tso_slice as a cell of lib/.

gds/tso_top.gds contains the slice. The memories have no layout and appear at their LEF pins only.
lef/tso_top.lef covers the die on every layer that the top uses, except for the keep-out at the
south-west corner, which is open below M6.

Written by make handoff at commit $(shell git rev-parse --short HEAD 2>/dev/null) from $(HANDOFF_SLICE_DIR),
$(HANDOFF_TOP_DIR), $(HANDOFF_SLICE_SIGNOFF) and $(HANDOFF_TOP_SIGNOFF).

Files (bytes)
endef

.PHONY: handoff handoff-bad
handoff: export HANDOFF_NOTE = $(handoff_note)
handoff:
	@for file in $(handoff_inputs); do \
		test -s $$file || { echo "handoff $(REVISION): $$file is missing; build or copy it first, this target builds nothing"; exit 1; }; \
	done
	rm -rf $(HANDOFF_DIR) $(HANDOFF_LOGS)
	mkdir -p $(addprefix $(HANDOFF_DIR)/,gds netlist spef sdc lef lib) $(HANDOFF_LOGS)

	cp $(HANDOFF_SLICE_DIR)/final.gds $(HANDOFF_DIR)/gds/tso_slice.gds
	cp $(HANDOFF_TOP_DIR)/final.gds $(HANDOFF_DIR)/gds/tso_top.gds
	cp $(HANDOFF_SLICE_SIGNOFF)/layout/final.v $(HANDOFF_DIR)/netlist/tso_slice.v
	cp $(HANDOFF_TOP_SIGNOFF)/layout/final.v $(HANDOFF_DIR)/netlist/tso_top.v
	for corner in $(HANDOFF_CORNERS); do \
		cp $(HANDOFF_SLICE_SIGNOFF)/parasitics/$$corner.spef $(HANDOFF_DIR)/spef/tso_slice_$$corner.spef && \
		cp $(HANDOFF_TOP_SIGNOFF)/parasitics/$$corner.spef $(HANDOFF_DIR)/spef/tso_top_$$corner.spef || exit 1; \
	done
	cp $(HANDOFF_TOP_DIR)/views/tso_slice.lef $(HANDOFF_DIR)/lef/
	cp $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF_TOP_DIR)/views/tso_slice_$(view).lib) $(HANDOFF_DIR)/lib/

	HANDOFF_LEFS="$(handoff_top_lefs)" HANDOFF_DEF=$(HANDOFF_TOP_DIR)/final.def HANDOFF_LEF=$(HANDOFF_DIR)/lef/tso_top.lef \
		$(call run_layout,flow/handoff_lef.tcl,$(HANDOFF_LOGS)/tso_top_lef.log) || (tail -5 $(HANDOFF_LOGS)/tso_top_lef.log; false)
	for mode in $(HANDOFF_MODES); do \
		$(call handoff_sdc,tso_slice,$$mode); \
		$(call handoff_sdc,tso_top,$$mode); \
	done

	cd $(HANDOFF_DIR) && { printf '%s\n\n' "$$HANDOFF_NOTE"; find . -type f ! -name README -printf '%-32P %12s\n' | sort; } > README
	cd $(HANDOFF_DIR) && find . -type f ! -name README ! -name SHA256SUMS -printf '%P\n' | sort | xargs sha256sum > SHA256SUMS
	cat $(HANDOFF_DIR)/README

# Two bad hand-offs must stop: one with a netlist missing, and one whose func.sdc ignores the revision's
# period.
HANDOFF_BAD = build/handoff/bad
handoff-bad:
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)/sdc/tso_slice $(HANDOFF_BAD)/sdc/tso_top
	! $(MAKE) handoff REVISION=bad_missing HANDOFF_TOP_SIGNOFF=$(HANDOFF_BAD)/none > $(HANDOFF_BAD)/missing.log 2>&1
	grep "handoff bad_missing: $(HANDOFF_BAD)/none/layout/final.v is missing" $(HANDOFF_BAD)/missing.log
	for level in $(HANDOFF_LEVELS); do cp $(HANDOFF_SDC_DIR)/$$level/*.sdc $(HANDOFF_BAD)/sdc/$$level/; done
	sed -i '/CORE_PERIOD_PS/,/^}/d' $(HANDOFF_BAD)/sdc/tso_slice/func.sdc
	! grep -q CORE_PERIOD_PS $(HANDOFF_BAD)/sdc/tso_slice/func.sdc
	! $(MAKE) handoff REVISION=bad_period HANDOFF_PERIOD=909.091 HANDOFF_SDC_DIR=$(HANDOFF_BAD)/sdc > $(HANDOFF_BAD)/period.log 2>&1
	grep "core_clk has a period of 941.176 ps in $(HANDOFF_BAD)/sdc/tso_slice/func.sdc, not 909.091" $(HANDOFF_BAD)/period.log
	rm -rf $(addprefix build/handoff/,bad_missing bad_period logs/bad_missing logs/bad_period)
