# Batna-VRC: bench, models, flow and sign-off

SHELL := /bin/bash
THREADS ?= 4
export THREADS

.PHONY: all test ci signoff clean
all: test

include mk/bench.mk
include mk/hash.mk
include mk/model.mk
include mk/flow.mk
include mk/signoff.mk
-include mk/backend.mk
-include mk/checks.mk
-include mk/eco.mk
-include mk/handoff.mk

clean:
	rm -rf build/*
