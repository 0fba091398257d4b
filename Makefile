# Rufiji-DPA build, simulation, flow and sign-off

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: all test ci bench model vectors signoff signoff-tile signoff-top clean

all: bench

-include tb/bench.mk
-include model/model.mk
-include model/messages.mk
-include flow/flow.mk

# TESTS
vectors:
	$(PYTHON) model/gen_vectors.py --out tests/cases

model: model-pipeline model-messages

test ci:
	bash .ci/run

# SIGN-OFF
signoff-tile:
	$(SIGNOFF) run signoff/dpa_tile.toml

signoff-top:
	$(SIGNOFF) run signoff/rufiji_dpa.toml

signoff: signoff-tile signoff-top

clean:
	rm -rf build/*
