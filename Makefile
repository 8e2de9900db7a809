# BORDEAUX-RDS BUILD
# Every result is rebuilt from committed files. build/ may be a link to a cache folder.
SHELL := /bin/bash
.DEFAULT_GOAL := all
THREADS ?= 8
PYTHON ?= python3
SIGNOFF ?= signoff

include tools/tools.mk
include flow/flow.mk
include formal/model.mk

.PHONY: all test ci model-test bench early signoff clean

all: place

# UNIT TESTS OF THE REFERENCE MODEL
model-test:
	$(PYTHON) -m pytest -q tests

# FUNCTION: LOCK, DESIGN, BENCH
bench:
	$(SIGNOFF) run signoff/rds.toml --only lock,design,bench

clean:
	rm -rf build/*
