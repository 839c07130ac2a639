# HAND-OFF VIEWS
# One folder per revision. The rules read a finished database and its sign-off run, and never
# start the flow, so that the integrity revision can be given by variables alone:
#   make views VIEW_NAME=winkle_dl_integrity VIEW_WORK=build/flow/integrity VIEW_VARIANT=integrity \
#     VIEW_CONFIG=flow/config_integrity.mk
VIEW_NAME ?= winkle_dl
VIEW_VARIANT ?= base
VIEW_CONFIG ?= flow/config.mk
VIEW_WORK ?= $(FLOW_WORK)
VIEW_RESULTS ?= $(VIEW_WORK)/results/asap7/winkle_dl/$(VIEW_VARIANT)
VIEW_SIGNOFF ?= build/signoff/$(VIEW_NAME)
VIEW_DIR ?= build/views/$(VIEW_NAME)
VIEW_CORNERS := SS TT FF

# The VIEW_ variables go on ORFS's command line. Set in the environment, they would lose to a
# value given on the outer make's command line. Logs go beside the views, so that nothing is
# written into the work folder.
VIEW_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(VIEW_CONFIG)) WORK_HOME=$(abspath $(VIEW_WORK)) FLOW_VARIANT=$(VIEW_VARIANT) \
  NUM_CORES=4 VIEW_NAME=$(VIEW_NAME) VIEW_RESULTS=$(abspath $(VIEW_RESULTS))

.PHONY: views views-abstract views-compare views-repeat views-pins-equal views-sdc-bad

# CORNER-FREE VIEWS
# The LEF, the netlist, the GDS and the pin order need no parasitics, so they are written before
# the sign-off run, which compares the LEF and the pin order with the committed ones.
views-abstract:
	@test -f $(VIEW_RESULTS)/6_final.odb || { echo "views: no $(VIEW_RESULTS)/6_final.odb"; exit 1; }
	mkdir -p $(VIEW_DIR)/logs
	$(VIEW_ORFS) VIEW_DIR=$(abspath $(VIEW_DIR)) LOG_DIR=$(abspath $(VIEW_DIR))/logs VIEW_CORNER=abstract \
	  run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_abstract

# The sign-off tool extracts once with the one ASAP7 rule set and writes that extraction for
# each corner. Its files are what sign-off timed, so they are handed off as they are, once the
# run is shown to be of this database.
views: views-abstract
	@test -f $(VIEW_RESULTS)/6_final.odb || { echo "views: no $(VIEW_RESULTS)/6_final.odb"; exit 1; }
	@grep -q "$$(sha256sum $(VIEW_RESULTS)/6_final.odb | cut -d' ' -f1)" $(VIEW_SIGNOFF)/report.json || \
	  { echo "views: $(VIEW_SIGNOFF) is not the sign-off run of $(VIEW_RESULTS)/6_final.odb"; exit 1; }
	mkdir -p $(VIEW_DIR)/logs
	for corner in $(VIEW_CORNERS); do \
	  cp $(VIEW_SIGNOFF)/parasitics/$$corner.spef $(VIEW_DIR)/$(VIEW_NAME)_$$corner.spef || exit 1; \
	done
	for corner in $(VIEW_CORNERS); do \
	  $(VIEW_ORFS) VIEW_DIR=$(abspath $(VIEW_DIR)) LOG_DIR=$(abspath $(VIEW_DIR))/logs VIEW_CORNER=$$corner \
	    VIEW_MODE=func run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	  $(VIEW_ORFS) VIEW_DIR=$(abspath $(VIEW_DIR)) LOG_DIR=$(abspath $(VIEW_DIR))/logs VIEW_CORNER=$$corner \
	    VIEW_MODE=shift run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$${corner}_shift || exit 1; \
	done
	@! grep -H -m1 STA-1648 $(VIEW_DIR)/logs/views_*.log || { echo "views: the SPEF names nets the database lacks"; exit 1; }
	scripts/check_handoff_sdc.sh $(VIEW_DIR) $(VIEW_NAME)
	$(view_compare)
	ls -l $(VIEW_DIR)

# MODEL AGAINST BLOCK
# Each corner takes two sessions, since the block's database and the model's wrapper can't be
# linked in one. The block's session runs first and leaves its figures for the model's.
define view_compare
for corner in $(VIEW_CORNERS); do \
	  for side in block model; do \
	    $(VIEW_ORFS) VIEW_DIR=$(abspath $(VIEW_DIR)) LOG_DIR=$(abspath $(VIEW_DIR))/logs VIEW_CORNER=$$corner \
	      VIEW_SIDE=$$side run RUN_SCRIPT=$(CURDIR)/flow/views_compare.tcl \
	      RUN_LOG_NAME_STEM=compare_$${side}_$$corner || exit 1; \
	  done; \
	done
	cat $(addprefix $(VIEW_DIR)/compare/,$(addsuffix .txt,$(VIEW_CORNERS))) > $(VIEW_DIR)/compare/table.txt
	cat $(VIEW_DIR)/compare/table.txt
endef

views-compare:
	$(view_compare)

# REPEATABILITY
# The slow session is run again into a folder of its own. The LEF, the pin order and the
# netlist must come out byte-equal, or they can't be committed and checked as rebuilt views.
views-repeat:
	mkdir -p $(VIEW_DIR)/repeat/logs
	cp $(VIEW_DIR)/$(VIEW_NAME)_SS.spef $(VIEW_DIR)/repeat/
	$(VIEW_ORFS) VIEW_DIR=$(abspath $(VIEW_DIR))/repeat LOG_DIR=$(abspath $(VIEW_DIR))/repeat/logs \
	  VIEW_CORNER=abstract run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_abstract
	$(VIEW_ORFS) VIEW_DIR=$(abspath $(VIEW_DIR))/repeat LOG_DIR=$(abspath $(VIEW_DIR))/repeat/logs \
	  VIEW_CORNER=SS VIEW_MODE=func run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_SS
	status=0; \
	for file in $(VIEW_NAME).lef $(VIEW_NAME)_pins.csv $(VIEW_NAME).v $(VIEW_NAME)_SS.lib; do \
	  if cmp $(VIEW_DIR)/$$file $(VIEW_DIR)/repeat/$$file; then echo "equal: $$file"; \
	  else echo "differs: $$file"; status=1; fi; \
	done; \
	exit $$status

# PIN ORDER ACROSS REVISIONS
# Both revisions must offer the top the same pins in the same places.
PINS_BASE ?= build/views/winkle_dl/winkle_dl_pins.csv
PINS_OTHER ?= build/views/winkle_dl_integrity/winkle_dl_integrity_pins.csv

views-pins-equal:
	@diff -u $(PINS_BASE) $(PINS_OTHER) > /dev/null || \
	  { echo "views-pins-equal: $(PINS_OTHER) differs from $(PINS_BASE):"; \
	    diff -u $(PINS_BASE) $(PINS_OTHER) | sed -n '3,$$p' | grep '^[-+]' | head -20; exit 1; }
	@echo "views-pins-equal: $(PINS_OTHER) has the pin order of $(PINS_BASE)"

# HAND-OFF SDC BAD CASE
# The flow's own shift constraints source the budget helper of the sign-off installation, which
# the top-level owner does not have, and the check must refuse them.
views-sdc-bad:
	@scripts/check_handoff_sdc.sh $(VIEW_DIR) $(VIEW_NAME) flow/constraints/shift.sdc > build/views_sdc_bad.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^FAIL  flow/constraints/shift.sdc: needs more than SDC commands' build/views_sdc_bad.log; then \
	  echo "views-sdc-bad: the shift constraints as written for the flow were refused"; \
	else \
	  cat build/views_sdc_bad.log; echo "views-sdc-bad: exit $$status where the check must refuse them"; exit 1; \
	fi
