SHELL := /bin/bash
.ONESHELL:
.DELETE_ON_ERROR:

export ROOT := $(CURDIR)
export BUILD := $(CURDIR)/build
export THREADS ?= 8
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

.PHONY: all ci test bench views signoff clean FORCE
all: views

# hand-off views of both levels: GDS, LEF, Liberty per corner, netlist, SPEF, SDC
views: slice-handoff top-views

# both levels through the sign-off command and the project's own checks
signoff: views
	bash scripts/signoff_all.sh

-include flow/slice.mk
-include flow/top.mk
-include flow/handoff.mk
-include formal/model.mk

# checks that CI runs on every landing
ci: test

test:
	bash scripts/ci_checks.sh

bench:
	signoff run signoff/ddf_top.toml --only lock,design,bench

clean:
	rm -rf build/*
