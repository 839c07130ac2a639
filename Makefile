# Winkle-DL build
SHELL := /bin/bash
PYTHON ?= python3
VERILATOR ?= verilator

RTL_FILES := $(shell $(PYTHON) -c "import json;print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null)

.PHONY: all lint model bench signoff-quick

all: lint

# LINT
lint:
	$(VERILATOR) --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
	  --top-module winkle_dl tb/models/fakeregfile_128x64.sv $(RTL_FILES)

# PROTOCOL MODELS (outside CI)
model:
	model/murphi/run_models.sh

# BENCH AND FUNCTION CHECKS
signoff-quick:
	signoff run signoff/winkle_dl.toml --only lock,design,bench --out build/signoff-quick

# PHYSICAL FLOW
include flow/flow.mk
