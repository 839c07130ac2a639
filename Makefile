# Winkle-DL build
SHELL := /bin/bash
PYTHON ?= python3
VERILATOR ?= verilator

RTL_FILES := $(shell $(PYTHON) -c "import json;print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null)

.PHONY: all lint model bench signoff-quick ci

all: lint

# LINT
lint:
	$(VERILATOR) --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
	  --top-module winkle_dl tb/models/fakeregfile_128x64.sv tests/cases/ICGx1_ASAP7_75t_L.v $(RTL_FILES)

# PROTOCOL MODELS (outside CI)
model:
	model/murphi/run_models.sh

# BENCH AND FUNCTION CHECKS
signoff-quick:
	signoff run signoff/winkle_dl.toml --only lock,design,bench --out build/signoff-quick

# PHYSICAL FLOW
include flow/flow.mk

# CONTINUOUS INTEGRATION
ci:
	signoff run signoff/winkle_dl.toml --only lock,design,bench,mutants --out build/ci/function
	$(MAKE) place
	$(MAKE) check-floorplan
	signoff run signoff/winkle_dl.toml --early $(FLOW_RESULTS)/3_place.odb --out build/ci/early
	scripts/reset_xcheck.sh
