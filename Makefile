# every stage of both levels, the checks and the release views
SHELL := /bin/bash
.DEFAULT_GOAL := help

include flow/flow.mk
include flow/tso_top.mk
-include model/model.mk

SIGNOFF_OUT ?= build/signoff

.PHONY: help ci lock bench

help:
	@echo "make ci        what CI runs on every landing"
	@echo "make bench     the bench at both levels"
	@echo "make model     the protocol models (outside CI)"

lock:
	signoff lock

bench:
	signoff run signoff/tso_top.toml --only lock,design,bench --out $(SIGNOFF_OUT)/bench_top

# what CI runs on every landing: the bench with its mutants at both levels, the slice through placement with
# its equivalence and floorplan checks, and the early constraint checks of both levels
CI_OUT ?= build/ci

.PHONY: ci-function ci-slice ci-top

ci: ci-function ci-slice ci-top

ci-function:
	signoff run signoff/tso_top.toml --only lock,design,bench,mutants --out $(CI_OUT)/top_function
	signoff run signoff/tso_slice.toml --only lock,design,bench,mutants --out $(CI_OUT)/slice_function

ci-slice: slice-place slice-check slice-check-bad slice-equiv $(SLICE_DIR)/placed.def
	signoff run signoff/tso_slice.toml --early $(SLICE_DIR)/placed.def --out $(CI_OUT)/slice_early

ci-top: top-views top-synth
	signoff run signoff/tso_top.toml --early $(TOP_DIR)/synth/synth.v --out $(CI_OUT)/top_early

# the README's picture, drawn from the placed top and scaled down
.PHONY: readme-picture
readme-picture: $(TOP_DIR)/placed.png
	convert $< -resize 640x doc/images/tso_top_placed.png
