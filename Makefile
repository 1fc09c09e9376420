# Argyle-NCS build, checks and hand-off views

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 4
export TMPDIR := /tmp

.PHONY: all check model bench workload-depth4

all: check

include flow/flow.mk
include flow/top.mk
include flow/sims.mk
include flow/timing.mk
include flow/targets.mk
include flow/handoff.mk

# PROTOCOL MODELS
model:
	$(MAKE) -C model/murphi

# FUNCTION
bench:
	signoff run signoff/ncs_top.toml --only lock,design,bench --out $(BUILD)/signoff/top_function
	signoff run signoff/ncs_bank.toml --only lock,design,bench --out $(BUILD)/signoff/bank_function

# CI
check:
	python3 scripts/ci_check.py --threads $(THREADS)

# THROUGHPUT AT THE PLANNED DEPTH
workload-depth4:
	scripts/workload_at_depth.sh 4
