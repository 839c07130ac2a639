# Winkle-DL build
SHELL := /bin/bash
PYTHON ?= python3
VERILATOR ?= verilator

RTL_FILES := $(shell $(PYTHON) -c "import json;print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null)

.PHONY: all lint model bench signoff-quick ci signoff own-checks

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

# The sign-off bench builds the default of 8 replay frames, so this bench builds the top with 13
# for the AFC_THRESHOLD values above 8.
AFC_THRESHOLD_OUT ?= build/afc_threshold
AFC_THRESHOLD_BENCH := tb/winkle_dl_tb_pkg.sv tb/tb_peer_link.sv tb/tb_nl_source.sv tb/tb_nl_sink.sv \
  tb/tb_axi_master.sv tests/cases/afc_threshold_tb.sv

.PHONY: bench-afc-threshold

bench-afc-threshold:
	rm -rf $(AFC_THRESHOLD_OUT)
	mkdir -p $(AFC_THRESHOLD_OUT)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 4 \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir $(AFC_THRESHOLD_OUT) -o afc_threshold \
	  --top-module afc_threshold_tb tb/models/fakeregfile_128x64.sv tests/cases/ICGx1_ASAP7_75t_L.v \
	  $(RTL_FILES) $(AFC_THRESHOLD_BENCH) > $(AFC_THRESHOLD_OUT)/build.log 2>&1 || { tail -n 20 $(AFC_THRESHOLD_OUT)/build.log; exit 1; }
	$(AFC_THRESHOLD_OUT)/afc_threshold | tee $(AFC_THRESHOLD_OUT)/run.log
	grep -q '^AFC THRESHOLD PASS' $(AFC_THRESHOLD_OUT)/run.log

# PHYSICAL FLOW
include flow/flow.mk
include flow/integrity.mk
include flow/views.mk

# CLOCK TREE REPORT
# Like the placement review, these read the database as it stands and never rebuild it. Each
# corner has its own session, and both run before the result is judged.
CLOCK_DB ?= $(FLOW_RESULTS)/4_cts.odb
CLOCK_SDC ?= flow/constraints/func.sdc
CLOCK_SPEF ?=
CLOCK_OUT ?= build/clock
CLOCK_REPORT = scripts/clock_report.sh --db $(CLOCK_DB) --sdc $(CLOCK_SDC) $(if $(CLOCK_SPEF),--spef $(CLOCK_SPEF))

.PHONY: clock-report clock-report-bad

clock-report:
	@status=0; \
	for corner in slow fast; do \
	  $(CLOCK_REPORT) --corner $$corner $(CLOCK_OUT)/clock_$$corner.tsv || status=1; \
	done; \
	exit $$status

# Exit 1 is the DR1 verdict. Any other failure means the check did not run, and fails here too.
clock-report-bad:
	@$(CLOCK_REPORT) --corner slow --override tests/cases/clock_dr1_late.sdc $(CLOCK_OUT)/clock_bad.tsv; \
	status=$$?; \
	if [ $$status -eq 1 ]; then \
	  echo "CLOCK REPORT BAD CASE PASS: the DR1 check failed on the late cfg_clk"; \
	else \
	  echo "CLOCK REPORT BAD CASE FAIL: exit $$status where the DR1 check must fail"; exit 1; \
	fi

# SCAN SHIFT
# The check reads the database as it stands, and any later one can be given as SCAN_DB. The bad
# case reports three flops for a chain of two, and the check must catch that.
SCAN_DB ?= $(FLOW_RESULTS)/3_place.odb
SCAN_REPORT ?= $(FLOW_WORK)/reports/asap7/winkle_dl/base/3_scan_chains.tsv
SCAN_OUT ?= build/scan_shift

.PHONY: scan-shift scan-shift-bad

scan-shift:
	scripts/scan_shift.sh $(SCAN_DB) $(SCAN_REPORT) $(SCAN_OUT)

scan-shift-bad:
	@mkdir -p $(SCAN_OUT)/bad
	@scripts/scan_shift.sh tests/cases/scan_shift_bad.v tests/cases/scan_shift_bad.tsv $(SCAN_OUT)/bad \
	  | tee $(SCAN_OUT)/bad/result.log; \
	if [ $${PIPESTATUS[0]} -eq 0 ] || ! grep -q '^1 .*FAIL (shifts through 2 flops, true)' $(SCAN_OUT)/bad/result.log; then \
	  echo "scan-shift-bad: the wrong length of chain 1 went unnoticed"; exit 1; \
	fi; \
	echo "scan-shift-bad: the wrong length of chain 1 was caught"

# SIGN-OFF
# Each level is built to GDS and signed off by a target of its own, so that one level's release run
# fits a session. The integrity level starts from the base's placement and is held to the base's
# final database. The own checks run even when the command finds a miss, and the target fails when
# any of them failed.
SIGNOFF_CORES := 8

.PHONY: signoff signoff-base signoff-integrity

signoff: signoff-base signoff-integrity

signoff-base: final
	$(MAKE) views-abstract
	status=0; \
	signoff run signoff/winkle_dl.toml -D work=$(FLOW_WORK) -j $(SIGNOFF_CORES) --record --out build/signoff/winkle_dl || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

signoff-integrity: final integrity-final
	$(MAKE) views-abstract VIEW_NAME=winkle_dl_integrity VIEW_WORK=$(INT_WORK) VIEW_VARIANT=integrity \
	  VIEW_CONFIG=flow/config_integrity.mk
	status=0; \
	signoff run signoff/winkle_dl_integrity.toml -D work=$(INT_WORK) -D base_work=$(FLOW_WORK) -j $(SIGNOFF_CORES) --record \
	  --out build/signoff/winkle_dl_integrity || status=1; \
	$(MAKE) integrity-own-checks || status=1; \
	exit $$status

own-checks:
	status=0; \
	for target in check-floorplan vt-share; do \
	  $(MAKE) $$target || { echo "OWN CHECK FAIL: $$target"; status=1; }; \
	done; \
	$(MAKE) scan-shift SCAN_DB=$(FLOW_RESULTS)/6_final.odb \
	  SCAN_REPORT=$(FLOW_WORK)/reports/asap7/winkle_dl/base/4_scan_chains.tsv || { echo "OWN CHECK FAIL: scan-shift"; status=1; }; \
	$(MAKE) clock-report CLOCK_DB=$(FLOW_RESULTS)/6_final.odb CLOCK_SPEF=$(FLOW_RESULTS)/6_final.spef \
	  || { echo "OWN CHECK FAIL: clock-report"; status=1; }; \
	scripts/reset_xcheck.sh || { echo "OWN CHECK FAIL: reset_xcheck"; status=1; }; \
	$(MAKE) prove-decide || { echo "OWN CHECK FAIL: prove-decide"; status=1; }; \
	$(MAKE) prove-abort || { echo "OWN CHECK FAIL: prove-abort"; status=1; }; \
	exit $$status

# DECIDE PROOF
# Exit 1 on the bad case is the false lane-4 property being found. Any other failure means the
# proof did not run, and fails here too.
.PHONY: prove-decide prove-decide-bad

prove-decide:
	scripts/prove_decide.sh

prove-decide-bad:
	@scripts/prove_decide.sh --bad; \
	status=$$?; \
	if [ $$status -eq 1 ]; then \
	  echo "PROVE DECIDE BAD CASE PASS: caught, the false lane-4 property failed"; \
	else \
	  echo "PROVE DECIDE BAD CASE FAIL: exit $$status where the lane-4 property must fail"; exit 1; \
	fi

# ABORT PROOF
# Exit 1 on the bad case is the walk without its abort and SOF terms being found to differ. Any
# other failure means the proof did not run, and fails here too.
.PHONY: prove-abort prove-abort-bad

prove-abort:
	scripts/prove_abort.sh

prove-abort-bad:
	@scripts/prove_abort.sh --bad; \
	status=$$?; \
	if [ $$status -eq 1 ]; then \
	  echo "PROVE ABORT BAD CASE PASS: caught, the walk without its abort and SOF terms differs"; \
	else \
	  echo "PROVE ABORT BAD CASE FAIL: exit $$status where the walk without its abort and SOF terms must differ"; exit 1; \
	fi

vt-share:
	$(PYTHON) scripts/check_vt_share.py $(FLOW_RESULTS)/6_final.v

# CONTINUOUS INTEGRATION
# The base's placement and the integrity revision's synthesis run in the background while the
# function checks of both levels run side by side. The integrity early run reads its synthesized
# netlist, since placing it needs the base placed first. Its synthesis takes the gates of unchanged
# modules from the base's, so the base is synthesized first.
ci:
	$(MAKE) integrity-src
	$(MAKE) synth
	mkdir -p build/ci
	rm -f build/ci/integrity_synth.status build/ci/place.status build/ci/function.status
	{ $(MAKE) integrity-synth-stage > build/ci/integrity_synth.log 2>&1; echo $$? > build/ci/integrity_synth.status; } &
	{ $(MAKE) place > build/ci/place.log 2>&1; echo $$? > build/ci/place.status; } &
	{ signoff run signoff/winkle_dl.toml --only lock,design,bench,coverage,mutants --out build/ci/function \
	    > build/ci/function.log 2>&1; echo $$? > build/ci/function.status; } &
	signoff run signoff/winkle_dl_integrity.toml --only lock,design,bench,coverage,mutants --out build/ci/integrity_function
	while [ ! -f build/ci/function.status ]; do sleep 10; done
	cat build/ci/function.log
	test "$$(cat build/ci/function.status)" = 0
	$(MAKE) scan-shift-bad
	$(MAKE) views-sdc-bad
	$(MAKE) bench-afc-threshold
	$(MAKE) prove-decide
	$(MAKE) prove-decide-bad
	$(MAKE) prove-abort
	$(MAKE) prove-abort-bad
	scripts/reset_xcheck.sh
	RESET_XCHECK_OUT=$(CURDIR)/build/reset_xcheck_integrity RESET_XCHECK_MODEL=$(CURDIR)/tb/models/fakeregfile_128x64.sv \
	  scripts/reset_xcheck.sh $(INT_ROOT)
	while [ ! -f build/ci/place.status ]; do sleep 10; done
	tail -n 20 build/ci/place.log
	test "$$(cat build/ci/place.status)" = 0
	$(MAKE) check-floorplan
	$(MAKE) clock-pins-bad
	$(MAKE) scan-shift
	signoff run signoff/winkle_dl.toml --early $(FLOW_RESULTS)/3_place.odb --out build/ci/early
	while [ ! -f build/ci/integrity_synth.status ]; do sleep 10; done
	tail -n 20 build/ci/integrity_synth.log
	test "$$(cat build/ci/integrity_synth.status)" = 0
	signoff run signoff/winkle_dl_integrity.toml --early $(INT_RESULTS)/1_2_yosys.v --out build/ci/integrity_early
