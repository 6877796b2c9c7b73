THREADS ?= 8
SIGNOFF_DIR ?= /opt/signoff
TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

export THREADS

# synthesis: the settings come from the environment (DESIGN_NAME, VERILOG_FILES, LIB_FILES,
# MACRO_LIB_FILES, LEF_FILES, DONT_USE_CELLS, CLOCK_GATE_CELL, SDC_FILE, SYNTH_RESULTS, SYNTH_REPORTS)
SYNTH_SDC_READ_DIR ?= $(SIGNOFF_DIR)
synthesize = SDC_READ_DIR=$(SYNTH_SDC_READ_DIR) gatesyn $(TOOLS_DIR)/synth.tcl > $(1) 2>&1

# RTL lint, elaboration only: $(call lint_rtl,TOP,FILES,LOG)
lint_rtl = gatesyn lint --top $(1) $(2) > $(3) 2>&1

# layout: $(call run_layout,SCRIPT,LOG), an OpenROAD script with the stage settings in the environment;
# every stage sources LAYOUT_OPTIONS after its setup, for the router's own settings
export LAYOUT_OPTIONS = $(abspath $(TOOLS_DIR)/layout_options.tcl)
run_layout = laypnr -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1

# simulation: $(call simulate,FILE_LIST,TOP,SEED,LOG)
simulate = poppy sim -f $(1) --top $(2) --seed $(3) > $(4) 2>&1

# a gate netlist from X on the cell models, their specify blocks left out
# $(call simulate_netlist,FILE_LIST,TOP,SEED,DEFINES,LOG), DEFINES as NAME=VALUE
simulate_netlist = poppy sim -nospecify --threads $(THREADS) --build-threads $(THREADS) \
	$(foreach define,$(4),+define+$(define)) -f $(1) --top $(2) --seed $(3) > $(5) 2>&1

# equivalence of a netlist with the RTL: reference, job file, then the proof
# $(call equiv_reference,TOP,REMOVED_PORTS,RTL_FILES,MACRO_LIBS,OUT)
equiv_reference = gatesyn ref --top $(1) $(foreach port,$(2),--remove-port $(port)) \
	$(foreach lib,$(4),--lib $(lib)) -o $(5) --findings $(5).found $(3)
# $(call equiv_job,TOP,REFERENCE,NETLIST,LIBS,CONSTANTS,REMOVED_PORTS,HINTS,BUDGET_S,JOB), paths of
# reference and netlist relative to the job's folder
equiv_job = python3 $(TOOLS_DIR)/equivalence_job.py --top $(1) --reference $(2) --netlist $(3) \
	--libs "$(4)" --constants "$(5)" --remove-ports "$(6)" --hints "$(7)" --budget $(8) -o $(9)
# $(call equiv_run,FOLDER,JOB,LOG), run inside FOLDER, which holds the inputs one folder below
equiv_run = cd $(1) && eqcheck --config $(2) > $(3) 2>&1
