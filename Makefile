# Lopburi-RTR router row
SHELL := /bin/bash
.DEFAULT_GOAL := help
ROOT := $(abspath .)
BUILD := $(ROOT)/build
THREADS ?= 8

export TMPDIR ?= /tmp

-include tools/tools.mk
-include flow/flow.mk
-include tb/tb.mk
-include model/model.mk
-include scripts/scripts.mk
-include eco/eco.mk

.PHONY: help ci early lock-bench signoff

help:
	@echo "make ci          checks run on every landing (bench, flow to the furthest stage, early sign-off)"
	@echo "make model       protocol models (outside CI)"
	@echo "make signoff     every level from a clean build to GDS, then sign-off and the project's checks"

# checks run on every landing
ci:
	bash scripts/ci_steps.sh

# every level to GDS and the hand-off views, the sign-off command on each,
# then the project's own checks
signoff:
	bash scripts/signoff_steps.sh

lock-bench:
	signoff run signoff/rtr_tile.toml --only lock,design,bench --out $(BUILD)/signoff_ci/rtr_tile
	signoff run signoff/rtr_row.toml --only lock,design,bench --out $(BUILD)/signoff_ci/rtr_row
