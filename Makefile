# every stage of both levels, the checks and the release views
SHELL := /bin/bash
.DEFAULT_GOAL := help

include flow/flow.mk
include flow/tso_top.mk
-include model/model.mk

SIGNOFF_OUT ?= build/signoff

.PHONY: help ci lock early-slice early-top checks bench signoff

help:
	@echo "make ci        what CI runs on every landing"
	@echo "make bench     the bench at both levels"
	@echo "make model     the protocol models (outside CI)"
	@echo "make signoff   every level from a clean checkout to GDS, and the sign-off"

lock:
	signoff lock

bench:
	signoff run signoff/tso_top.toml --only lock,design,bench --out $(SIGNOFF_OUT)/bench_top

ci:
	scripts/ci.sh
