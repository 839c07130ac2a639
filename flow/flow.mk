FLOW_WORK := build/flow/base
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/winkle_dl/base
FLOW_STAMPS := $(FLOW_WORK)/stamps

# The platform sets DONT_USE_CELLS itself, so the full list goes on the command line. DFFHQx4
# has no scan twin. Scan flops are barred in synthesis only: after the swap, repair must be free
# to size them up.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_WORK) FLOW_VARIANT=base \
  NUM_CORES=8

# From the clock tree on, every repair_design aims 10% under the slew limit: at the limit itself,
# one routed net of 104 loads came out at 0.3205 ns against 0.32 at the fast corner (r07). Placement
# keeps no margin, since its repair resized registers preplaced in the channels into each other.
# The timing repairs of these stages remove no buffer. Nothing repairs slew after them, and at
# global route a removal left a BUFx6f with 81 loads at 380 ps against 320 (r08).
LATE_REPAIR := SLEW_MARGIN=10 SKIP_BUFFER_REMOVAL=1

# STAGE INPUTS
# A stage runs again when the content of its inputs changes. Each stage hashes its own files,
# the part of config.mk up to its own section, its ORFS command line and the stamp of the stage
# before it.
SYNTH_INPUTS := <($(PYTHON) flow/synth_design.py) flow/synth_design.py $(RTL_FILES) flow/constraints/func.sdc \
  flow/constraints/flow.sdc
FLOORPLAN_INPUTS := flow/floorplan.py flow/pdn.tcl flow/scan_insert.tcl \
  flow/hooks/pre_floorplan.tcl flow/hooks/post_floorplan.tcl flow/hooks/macro_place.tcl
PLACE_INPUTS := flow/hooks/preplace.tcl flow/hooks/post_global_place.tcl flow/hooks/channels.tcl \
  flow/hooks/pre_resize.tcl flow/hooks/post_resize.tcl \
  flow/hooks/pre_detail_place.tcl flow/hooks/post_detail_place.tcl
CTS_INPUTS := flow/hooks/pre_cts.tcl flow/hooks/post_cts.tcl flow/hooks/channels.tcl flow/hooks/clock_pins.tcl \
  flow/constraints/func.sdc flow/constraints/flow.sdc
GRT_INPUTS := flow/hooks/pre_global_route.tcl
ROUTE_INPUTS := /dev/null
ECO_INPUTS := flow/eco.tcl flow/eco_apply.tcl flow/eco_cells.tcl
HOLD_INPUTS := flow/eco_hold.tcl flow/eco_hold_fill.tcl flow/eco_hold_check.tcl flow/eco_cells.tcl
FINAL_INPUTS := flow/hooks/pre_final_report.tcl

# name, input files, config.mk heading that ends the stage's settings, ORFS targets, result,
# stage before
# RESTAMP=1 stamps a stage whose result exists without running it. It serves only after a
# change of the hash itself or of an input that cannot reach the result, such as the bench runs
# of design.json before they left the synthesis hash.
define flow_stage
	@mkdir -p $(FLOW_STAMPS)
	@hash=$$( { cat $(2); sed -n '1,/^# $(3)$$/p' flow/config.mk; echo "$(ORFS) $(4)"; \
	            $(if $(6),cat $(FLOW_STAMPS)/$(6).sha;) } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(5) ] && [ "$$hash" = "$$(cat $(FLOW_STAMPS)/$(1).sha 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged"; \
	elif [ -n "$(RESTAMP)" ] && [ -f $(5) ]; then \
	  echo "$(1): stamped" && echo $$hash > $(FLOW_STAMPS)/$(1).sha; \
	else \
	  rm -f $(FLOW_STAMPS)/$(1).sha && $(ORFS) $(4) && echo $$hash > $(FLOW_STAMPS)/$(1).sha; \
	fi
endef

.PHONY: synth floorplan place place-report check-floorplan early

synth:
	$(call flow_stage,synth,$(SYNTH_INPUTS),FLOORPLAN,DONT_USE_CELLS='$(FLOW_DONT_USE) SDF*' do-yosys-canonicalize do-yosys do-1_synth,$(FLOW_RESULTS)/1_synth.odb,)

floorplan: synth
	$(call flow_stage,floorplan,$(FLOORPLAN_INPUTS),PLACEMENT,DONT_USE_CELLS='$(FLOW_DONT_USE)' do-floorplan,$(FLOW_RESULTS)/2_floorplan.odb,synth)

place: floorplan
	$(call flow_stage,place,$(PLACE_INPUTS),CLOCK TREE,DONT_USE_CELLS='$(FLOW_DONT_USE)' do-place,$(FLOW_RESULTS)/3_place.odb,floorplan)

.PHONY: cts

cts: place
	$(call flow_stage,cts,$(CTS_INPUTS),ROUTING,DONT_USE_CELLS='$(FLOW_DONT_USE)' $(LATE_REPAIR) do-cts,$(FLOW_RESULTS)/4_cts.odb,place)

# ROUTING AND FINISH
# Global routing is its own stage, so that congestion and timing are judged before the detailed
# router starts. The ECO stage reads the routed database with extracted parasitics and repairs
# what is left by threshold voltage swaps (5_5_eco_apply.odb). The hold stage then puts a delay
# cell ahead of each endpoint under 8 ps of hold at FF and routes every net again on the global
# route's guides (5_route.odb): routing takes up to 27 ps of hold from the global route's
# estimate at a few endpoints, and rerouting only the changed nets stopped on DRT-1231 (r14).
.PHONY: grt route eco hold final

grt: cts
	$(call flow_stage,grt,$(GRT_INPUTS),FINISH,DONT_USE_CELLS='$(FLOW_DONT_USE)' $(LATE_REPAIR) do-5_1_grt,$(FLOW_RESULTS)/5_1_grt.odb,cts)

route: grt
	$(call flow_stage,route,$(ROUTE_INPUTS),FINISH,DONT_USE_CELLS='$(FLOW_DONT_USE)' do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$(FLOW_RESULTS)/5_3_fillcell.odb,grt)

eco: route
	$(call flow_stage,eco,$(ECO_INPUTS),FINISH,DONT_USE_CELLS='$(FLOW_DONT_USE)' run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco && $(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' run RUN_SCRIPT=$(CURDIR)/flow/eco_apply.tcl RUN_LOG_NAME_STEM=5_5_eco_apply,$(FLOW_RESULTS)/5_5_eco_apply.odb,route)

hold: eco
	$(call flow_stage,hold,$(HOLD_INPUTS),FINISH,DONT_USE_CELLS='$(FLOW_DONT_USE)' HOLD_REROUTE=all run RUN_SCRIPT=$(CURDIR)/flow/eco_hold.tcl RUN_LOG_NAME_STEM=5_6_eco_hold && $(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' run RUN_SCRIPT=$(CURDIR)/flow/eco_hold_fill.tcl RUN_LOG_NAME_STEM=5_7_eco_hold_fill && $(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' run RUN_SCRIPT=$(CURDIR)/flow/eco_hold_check.tcl RUN_LOG_NAME_STEM=5_8_eco_hold_check,$(FLOW_RESULTS)/5_6_eco_hold.odb,eco)

final: hold
	$(call flow_stage,final,$(FINAL_INPUTS),,DONT_USE_CELLS='$(FLOW_DONT_USE)' do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds,$(FLOW_RESULTS)/6_final.gds,hold)

# CLOCK PIN CHECK, BAD CASE
# The check of the clock tree stage, on the placed base with one clock gate's clock pin taken off:
# it must stop, and the rehang must mend the pin. It reads the placed database as it stands.
.PHONY: clock-pins-bad

clock-pins-bad:
	@test -f $(FLOW_RESULTS)/3_place.odb || { echo "clock-pins-bad: no $(FLOW_RESULTS)/3_place.odb"; exit 1; }
	@mkdir -p build/clock_pins
	@WINKLE_ROOT=$(CURDIR) CLOCK_PINS_ODB=$(FLOW_RESULTS)/3_place.odb openroad -no_init -exit flow/clock_pins_bad.tcl \
	  > build/clock_pins/bad.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && grep -q '^caught: FLW-0964' build/clock_pins/bad.log \
	    && grep -q '^CLOCK PINS BAD: the pin taken off was caught' build/clock_pins/bad.log; then \
	  echo "clock-pins-bad: the clock pin taken off was caught and hung again"; \
	else \
	  cat build/clock_pins/bad.log; echo "clock-pins-bad: exit $$status, the check did not catch the pin taken off"; exit 1; \
	fi

# PLACEMENT REVIEW
# These read the placed database as it stands and never rebuild it, since an RTL edit in the
# checkout would start the whole flow again. Run make place first.
place-report:
	$(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_report_place

check-floorplan:
	$(PYTHON) scripts/check_floorplan.py --work $(FLOW_WORK)

early:
	signoff run signoff/winkle_dl.toml --early $(FLOW_RESULTS)/3_place.odb --out build/flow/early

# LAYOUT PICTURE
.PHONY: picture

picture:
	PICTURE=$(CURDIR)/build/flow/final.png $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/picture.tcl RUN_LOG_NAME_STEM=6_picture

# HOLD ESTIMATE
# Hold at the fast corner as the global route stage's repair estimated it, against the routed
# extraction of the ECO stage, endpoint by endpoint, and each clock's early arrival at its
# registers. It reads the base's databases as they stand and never rebuilds them.
HOLD_ESTIMATE := build/flow/hold_estimate
.PHONY: hold-estimate

hold-estimate:
	@mkdir -p $(HOLD_ESTIMATE)
	for mode in grt route; do \
	  $(ORFS) NUM_CORES=1 HOLD_ESTIMATE_MODE=$$mode HOLD_ESTIMATE_OUT=$(CURDIR)/$(HOLD_ESTIMATE)/$$mode.txt \
	    WORK_HOME=$(CURDIR)/$(HOLD_ESTIMATE)/work RESULTS_DIR=$(CURDIR)/$(FLOW_RESULTS) \
	    run RUN_SCRIPT=$(CURDIR)/flow/hold_estimate.tcl RUN_LOG_NAME_STEM=hold_estimate_$$mode || exit 1; \
	done
	$(PYTHON) flow/hold_estimate.py $(HOLD_ESTIMATE)/grt.txt $(HOLD_ESTIMATE)/route.txt | tee $(HOLD_ESTIMATE)/summary.txt

# WIRE CAPACITANCE
# The platform's layer table on the routed base's wire lengths, against the ECO stage's extraction,
# by kind of net (run r16).
.PHONY: wire-rc

wire-rc:
	@mkdir -p $(HOLD_ESTIMATE)
	WIRE_RC_ODB=$(FLOW_RESULTS)/5_3_fillcell.odb WIRE_RC_OUT=$(HOLD_ESTIMATE)/wire_lengths.txt \
	  openroad -no_init -exit flow/wire_rc.tcl > $(HOLD_ESTIMATE)/wire_rc.log 2>&1
	$(PYTHON) flow/wire_rc.py $(FLOW_RESULTS)/5_4_eco.spef $(HOLD_ESTIMATE)/wire_lengths.txt \
	  $(FLOW_HOME)/platforms/asap7/setRC.tcl | tee $(HOLD_ESTIMATE)/wire_rc.txt
