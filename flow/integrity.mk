# INTEGRITY REVISION
# The integrity revision is an ECO on the frozen base. The base RTL and flow scripts stay as they
# are; make copies rtl/ and tb/ to build/integrity, applies the patches in eco/ there, and builds
# the copy in a work folder of its own. Placement starts from the base's placed database (see the
# migration stage below); every later stage is the base's own.
INT_ROOT := build/integrity
INT_WORK := build/flow/integrity
INT_RESULTS := $(INT_WORK)/results/asap7/winkle_dl/integrity
INT_REPORTS := $(INT_WORK)/reports/asap7/winkle_dl/integrity
INT_STAMPS := $(INT_WORK)/stamps
INT_PATCHES := eco/integrity_rtl.patch eco/integrity_tb.patch
INT_FILES = $(addprefix $(INT_ROOT)/,$(shell cat eco/integrity_files.txt))

INT_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config_integrity.mk WORK_HOME=$(CURDIR)/$(INT_WORK) FLOW_VARIANT=integrity \
  NUM_CORES=8

# name, input files, config.mk heading that ends the stage's settings, ORFS targets, result,
# stage before, extra stamp
define integrity_stage
	@mkdir -p $(INT_STAMPS)
	@hash=$$( { cat $(2); sed -n '1,/^# $(3)$$/p' flow/config.mk; cat flow/config_integrity.mk; \
	            echo "$(INT_ORFS) $(4)"; $(if $(6),cat $(INT_STAMPS)/$(6).sha;) $(if $(7),cat $(7);) } \
	          | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(5) ] && [ "$$hash" = "$$(cat $(INT_STAMPS)/$(1).sha 2>/dev/null)" ]; then \
	  echo "integrity $(1): inputs unchanged"; \
	elif [ -n "$(RESTAMP)" ] && [ -f $(5) ]; then \
	  echo "integrity $(1): stamped" && echo $$hash > $(INT_STAMPS)/$(1).sha; \
	else \
	  rm -f $(INT_STAMPS)/$(1).sha && $(4) && echo $$hash > $(INT_STAMPS)/$(1).sha; \
	fi
endef

.PHONY: integrity-src integrity-synth integrity-synth-stage integrity-floorplan integrity-place integrity-cts integrity-grt \
  integrity-route integrity-eco integrity-hold integrity-final

# PATCHED COPY
# Written afresh each time; the stages below hash the content of the files, not their dates.
integrity-src:
	rm -rf $(INT_ROOT).new
	mkdir -p $(INT_ROOT).new
	cp -r rtl tb $(INT_ROOT).new/
	for patch in $(INT_PATCHES); do \
	  if [ -s $$patch ]; then patch -p1 -s -d $(INT_ROOT).new < $$patch || exit 1; fi; \
	done
	$(PYTHON) eco/integrity_design.py --design design.json --files eco/integrity_files.txt \
	  --bench eco/integrity_bench.json --root $(INT_ROOT) --out $(INT_ROOT).new
	rm -rf $(INT_ROOT)
	mv $(INT_ROOT).new $(INT_ROOT)

# The stage alone, for CI, which writes the copy once and reads it while this runs.
integrity-synth: integrity-src synth
	$(MAKE) integrity-synth-stage

# SPLICE
# Yosys numbers each module's gates in an order that the rest of the design moves, so even a
# module whose RTL is unchanged comes out with other gates under its base names (first integrity
# placement: 47,196 of 66,737 cells new, twice the base's wire length). Every module whose RTL
# and submodules are unchanged therefore takes the base's synthesized gates, and the migration
# finds them at their base places. Sign-off's equivalence check reads the spliced netlist.
integrity-synth-stage:
	$(call integrity_stage,synth,$(SYNTH_INPUTS) $(INT_FILES) eco/integrity_files.txt flow/splice.py,FLOORPLAN,\
	  $(INT_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE) SDF*' do-yosys-canonicalize do-yosys && \
	  $(PYTHON) flow/splice.py --base $(FLOW_RESULTS)/1_2_yosys.v --netlist $(INT_RESULTS)/1_2_yosys.v \
	    --base-rtl rtl --rtl $(INT_ROOT)/rtl --report $(INT_REPORTS)/1_splice.txt && \
	  $(INT_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE) SDF*' do-1_synth,$(INT_RESULTS)/1_synth.odb,,$(FLOW_STAMPS)/synth.sha)

integrity-floorplan: integrity-synth
	$(call integrity_stage,floorplan,$(FLOORPLAN_INPUTS),PLACEMENT,$(INT_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' do-floorplan,$(INT_RESULTS)/2_floorplan.odb,synth)

# PLACEMENT MIGRATION
# The stage starts from the base's placed database (3_place.odb): it is legal, repaired and
# detail-placed, and every later base stage (tree, repair, routing) is rebuilt anyway around the
# new cells, so nothing after it would carry over. The first two ORFS steps give the preplaced
# registers and the chains as in the base; migrate.tcl then replaces global placement.
MIGRATE_INPUTS := $(PLACE_INPUTS) flow/migrate.tcl flow/diffusion.py flow/migration_report.tcl

integrity-place: integrity-floorplan place
	$(call integrity_stage,place,$(MIGRATE_INPUTS),CLOCK TREE,\
	  $(INT_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' do-3_1_place_gp_skip_io do-3_2_place_iop && \
	  MIGRATE_BASE_ODB=$(CURDIR)/$(FLOW_RESULTS)/3_place.odb $(INT_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	    run RUN_SCRIPT=$(CURDIR)/flow/migrate.tcl RUN_LOG_NAME_STEM=3_3_migrate && \
	  $(INT_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc && \
	  MIGRATE_BASE_ODB=$(CURDIR)/$(FLOW_RESULTS)/3_place.odb $(INT_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	    run RUN_SCRIPT=$(CURDIR)/flow/migration_report.tcl RUN_LOG_NAME_STEM=3_6_migration_report,\
	  $(INT_RESULTS)/3_place.odb,floorplan,$(FLOW_STAMPS)/place.sha)

integrity-cts: integrity-place
	$(call integrity_stage,cts,$(CTS_INPUTS),ROUTING,$(INT_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' $(LATE_REPAIR) do-cts,$(INT_RESULTS)/4_cts.odb,place)

integrity-grt: integrity-cts
	$(call integrity_stage,grt,$(GRT_INPUTS),FINISH,$(INT_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' $(LATE_REPAIR) do-5_1_grt,$(INT_RESULTS)/5_1_grt.odb,cts)

integrity-route: integrity-grt
	$(call integrity_stage,route,$(ROUTE_INPUTS),FINISH,$(INT_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$(INT_RESULTS)/5_3_fillcell.odb,grt)

integrity-eco: integrity-route
	$(call integrity_stage,eco,$(ECO_INPUTS),FINISH,$(INT_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco && $(INT_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' run RUN_SCRIPT=$(CURDIR)/flow/eco_apply.tcl RUN_LOG_NAME_STEM=5_5_eco_apply,$(INT_RESULTS)/5_5_eco_apply.odb,route)

integrity-hold: integrity-eco
	$(call integrity_stage,hold,$(HOLD_INPUTS),FINISH,$(INT_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' HOLD_REROUTE=all run RUN_SCRIPT=$(CURDIR)/flow/eco_hold.tcl RUN_LOG_NAME_STEM=5_6_eco_hold && $(INT_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' run RUN_SCRIPT=$(CURDIR)/flow/eco_hold_fill.tcl RUN_LOG_NAME_STEM=5_7_eco_hold_fill && $(INT_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' run RUN_SCRIPT=$(CURDIR)/flow/eco_hold_check.tcl RUN_LOG_NAME_STEM=5_8_eco_hold_check,$(INT_RESULTS)/5_6_eco_hold.odb,eco)

integrity-final: integrity-hold
	$(call integrity_stage,final,$(FINAL_INPUTS),,$(INT_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds,$(INT_RESULTS)/6_final.gds,hold)

# OWN CHECKS
# The same scripts as the base, on the integrity database. The floorplan check reads the placed
# database, as for the base, since fill later covers the channels. It also holds the 16 macros to
# the base's final database, and reports the synthesized netlist's share of the core.
INT_BASE_MACROS := $(INT_WORK)/base_macros.tsv

.PHONY: integrity-check-floorplan integrity-check-floorplan-bad integrity-own-checks

integrity-check-floorplan:
	@mkdir -p $(INT_WORK)
	$(PYTHON) scripts/check_floorplan.py --work $(FLOW_WORK) --odb $(FLOW_RESULTS)/6_final.odb \
	  --write-macros $(INT_BASE_MACROS)
	$(PYTHON) scripts/check_floorplan.py --work $(INT_WORK) --variant integrity \
	  --base-macros $(INT_BASE_MACROS)

# The bad case moves one macro by one placement step, and the macro check must catch it.
integrity-check-floorplan-bad:
	@$(PYTHON) scripts/check_floorplan.py --work $(INT_WORK) --variant integrity \
	  --base-macros tests/cases/base_macros_moved.tsv \
	  > $(INT_WORK)/check_floorplan_bad.log; \
	if grep -q '^FAIL  the 16 macros keep' $(INT_WORK)/check_floorplan_bad.log; then \
	  echo "integrity-check-floorplan-bad: the moved macro was caught"; \
	else \
	  cat $(INT_WORK)/check_floorplan_bad.log; echo "integrity-check-floorplan-bad: the moved macro went unnoticed"; exit 1; \
	fi

integrity-own-checks:
	status=0; \
	$(MAKE) integrity-check-floorplan || { echo "OWN CHECK FAIL: integrity-check-floorplan"; status=1; }; \
	$(PYTHON) scripts/check_vt_share.py $(INT_RESULTS)/6_final.v || { echo "OWN CHECK FAIL: integrity vt-share"; status=1; }; \
	$(MAKE) scan-shift SCAN_DB=$(INT_RESULTS)/6_final.odb SCAN_REPORT=$(INT_REPORTS)/4_scan_chains.tsv \
	  SCAN_OUT=build/scan_shift_integrity || { echo "OWN CHECK FAIL: integrity scan-shift"; status=1; }; \
	$(MAKE) clock-report CLOCK_DB=$(INT_RESULTS)/6_final.odb CLOCK_SPEF=$(INT_RESULTS)/6_final.spef \
	  CLOCK_OUT=build/clock_integrity || { echo "OWN CHECK FAIL: integrity clock-report"; status=1; }; \
	RESET_XCHECK_OUT=$(CURDIR)/build/reset_xcheck_integrity RESET_XCHECK_MODEL=$(CURDIR)/tb/models/fakeregfile_128x64.sv \
	  scripts/reset_xcheck.sh $(INT_ROOT) \
	  || { echo "OWN CHECK FAIL: integrity reset_xcheck"; status=1; }; \
	exit $$status

# LAYOUT PICTURES
# The routed layout as for the base, and the placed cells with the new ones marked.
.PHONY: integrity-picture

integrity-picture:
	PICTURE=$(CURDIR)/build/flow/integrity_final.png $(INT_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/picture.tcl \
	  RUN_LOG_NAME_STEM=6_picture
	$(PYTHON) flow/picture_cells.py $(INT_RESULTS)/3_place.odb build/flow/integrity_new_cells.png \
	  --mark $(INT_REPORTS)/3_migration_new.tsv
