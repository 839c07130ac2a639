# RELEASE 1.1
# Release 1.1 changes the NAC decision of the receiver (eco/nac_rtl.patch) as a functional ECO on
# the routed databases of release 1.0, which the stages of flow.mk and integrity.mk build from the
# released source. Only the changed module is synthesized again, with the 1.0 settings, and every
# other module keeps its released gates under their released names (flow/splice.py --keep-parents).
# flow/eco_function.tcl then takes the released gates of the changed module out of each level's
# final database, places and routes the new ones, and the ECO and final stages of 1.0 follow.
E11_STAMPS := build/flow/stamps_1_1
E11_FLOW_INPUTS := flow/eco_function.tcl flow/eco_route.tcl flow/eco_function_fill.tcl flow/eco_retry.sh \
  flow/scan_insert.tcl flow/hooks/pre_global_route.tcl
E11_ECO_INPUTS := $(ECO_INPUTS) $(FINAL_INPUTS) flow/picture_cells.py

# name, input files, commands, result, stamps of the stages before
define e11_stage
	@mkdir -p $(E11_STAMPS)
	@hash=$$( { cat $(2); cat flow/config.mk flow/config_integrity.mk; echo '$(subst ',,$(subst ",,$(3)))'; cat $(5); } \
	          | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(4) ] && [ "$$hash" = "$$(cat $(E11_STAMPS)/$(1).sha 2>/dev/null)" ]; then \
	  echo "1.1 $(1): inputs unchanged"; \
	else \
	  rm -f $(E11_STAMPS)/$(1).sha && $(3) && echo $$hash > $(E11_STAMPS)/$(1).sha; \
	fi
endef

# SYNTHESIS OF THE CHANGED MODULES
E11_SYNTH := build/flow/synth_1_1
E11_SYNTH_RESULTS := $(E11_SYNTH)/results/asap7/winkle_dl/base
E11_INT_SYNTH := build/flow/synth_1_1_integrity
E11_INT_SYNTH_RESULTS := $(E11_INT_SYNTH)/results/asap7/winkle_dl/integrity
E11_SYNTH_TOOLS := flow/splice.py flow/eco_netlist.py

E11_SYNTH_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(E11_SYNTH) FLOW_VARIANT=base \
  RTL_ROOT=$(CURDIR) RTL_LIST=$(CURDIR)/$(E11_SYNTH)/files.txt NUM_CORES=8
E11_INT_SYNTH_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config_integrity.mk WORK_HOME=$(CURDIR)/$(E11_INT_SYNTH) FLOW_VARIANT=integrity \
  INT_SRC=$(CURDIR)/$(INT_ROOT) NUM_CORES=8

.PHONY: eco-synth integrity-eco-synth

eco-synth: synth
	$(call e11_stage,synth,design.json $(RTL_FILES) flow/constraints/flow.sdc $(E11_SYNTH_TOOLS),\
	  mkdir -p $(E11_SYNTH) && \
	  $(PYTHON) -c "import json;print('\n'.join(json.load(open('design.json'))['files']))" > $(E11_SYNTH)/files.txt && \
	  $(E11_SYNTH_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE) SDF*' do-yosys-canonicalize do-yosys && \
	  $(PYTHON) flow/splice.py --base $(FLOW_RESULTS)/1_2_yosys.v --netlist $(E11_SYNTH_RESULTS)/1_2_yosys.v \
	    --base-rtl $(REL_ROOT)/rtl --rtl rtl --keep-parents --report $(E11_SYNTH_RESULTS)/1_splice.txt && \
	  $(PYTHON) flow/eco_netlist.py --old $(FLOW_RESULTS)/1_2_yosys.v --new $(E11_SYNTH_RESULTS)/1_2_yosys.v \
	    --tcl $(E11_SYNTH_RESULTS)/eco_netlist.tcl --report $(E11_SYNTH_RESULTS)/eco_netlist.txt,\
	  $(E11_SYNTH_RESULTS)/eco_netlist.tcl,$(FLOW_STAMPS)/synth.sha)

integrity-eco-synth: integrity-synth
	$(call e11_stage,integrity_synth,$(INT_FILES) eco/integrity_files.txt flow/constraints/flow.sdc $(E11_SYNTH_TOOLS),\
	  $(E11_INT_SYNTH_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE) SDF*' do-yosys-canonicalize do-yosys && \
	  $(PYTHON) flow/splice.py --base $(INT_RESULTS)/1_2_yosys.v --netlist $(E11_INT_SYNTH_RESULTS)/1_2_yosys.v \
	    --base-rtl $(REL_INT_ROOT)/rtl --rtl $(INT_ROOT)/rtl --keep-parents --report $(E11_INT_SYNTH_RESULTS)/1_splice.txt && \
	  $(PYTHON) flow/eco_netlist.py --old $(INT_RESULTS)/1_2_yosys.v --new $(E11_INT_SYNTH_RESULTS)/1_2_yosys.v \
	    --tcl $(E11_INT_SYNTH_RESULTS)/eco_netlist.tcl --report $(E11_INT_SYNTH_RESULTS)/eco_netlist.txt,\
	  $(E11_INT_SYNTH_RESULTS)/eco_netlist.tcl,$(INT_STAMPS)/synth.sha)

# PHYSICAL ECO
# The start is each level's final database of 1.0 (6_final.odb), the database that was signed off
# and handed off, with its extracted parasitics. Filler cells come out first and go back in after
# routing. The stage writes 5_3_fillcell.odb in a work folder of its own, which the ECO and final
# stages of 1.0 then read as they read the routed database of a full run.
# ECO_REROUTE = all takes the wires off every net and keeps the released guides (see
# flow/eco_function.tcl); local reroutes only the changed nets and their neighbours.
ECO_REROUTE ?= all
# The new gates' repair on global route parasitics holds their paths this many ps above zero, for
# the gap between the global route and the routed extraction on the new nets (run r19: 47 ps).
ECO_SETUP_MARGIN ?= 50
E11_BASE := build/flow/base_1_1
E11_BASE_RESULTS := $(E11_BASE)/results/asap7/winkle_dl/base
E11_INT := build/flow/integrity_1_1
E11_INT_RESULTS := $(E11_INT)/results/asap7/winkle_dl/integrity

E11_BASE_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(E11_BASE) FLOW_VARIANT=base \
  RTL_ROOT=$(CURDIR) RTL_LIST=$(CURDIR)/$(E11_SYNTH)/files.txt NUM_CORES=8 DONT_USE_CELLS='$(FLOW_DONT_USE)' ECO_REROUTE=$(ECO_REROUTE) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN)
E11_INT_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config_integrity.mk WORK_HOME=$(CURDIR)/$(E11_INT) FLOW_VARIANT=integrity \
  INT_SRC=$(CURDIR)/$(INT_ROOT) NUM_CORES=8 DONT_USE_CELLS='$(FLOW_DONT_USE)' ECO_REROUTE=$(ECO_REROUTE) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN)

# work folder, its results, the released work folder and results, the netlist stage's results,
# ORFS command, variant
define e11_function
	rm -rf $(1) && mkdir -p $(1) && cp -a $(3)/results $(3)/objects $(3)/floorplan $(1)/ && \
	mkdir -p $(1)/logs/asap7/winkle_dl/$(7) $(1)/reports/asap7/winkle_dl/$(7) && \
	rm -f $(2)/5_* $(2)/6_* && \
	cp $(4)/6_final.odb $(2)/5_0_release.odb && cp $(4)/6_final.spef $(2)/5_0_release.spef && \
	cp $(4)/5_route.sdc $(2)/5_route.sdc && cp $(5)/eco_netlist.tcl $(2)/5_0_eco_netlist.tcl && \
	cp $(5)/1_2_yosys.v $(2)/1_2_yosys.v && \
	ECO_REROUTE=$(ECO_REROUTE) flow/eco_retry.sh $(2)/5_2_eco_function_pins.txt $(1)/logs/asap7/winkle_dl/$(7)/5_1_eco_function.log \
	  $(6) run RUN_SCRIPT=$(CURDIR)/flow/eco_function.tcl RUN_LOG_NAME_STEM=5_1_eco_function && \
	$(6) run RUN_SCRIPT=$(CURDIR)/flow/eco_function_fill.tcl RUN_LOG_NAME_STEM=5_3_eco_function_fill
endef

# work folder, its results, ORFS command, variant
define e11_final
	$(3) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco && \
	$(3) run RUN_SCRIPT=$(CURDIR)/flow/eco_apply.tcl RUN_LOG_NAME_STEM=5_5_eco_apply && \
	$(3) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds && \
	$(PYTHON) flow/picture_cells.py $(2)/6_final.odb $(1)/eco_cells.png \
	  --mark $(1)/reports/asap7/winkle_dl/$(4)/5_1_eco_cells.tsv --mark-pixels 3
endef

.PHONY: eco-function eco-final integrity-eco-function integrity-eco-final

eco-function: final eco-synth
	$(call e11_stage,function,$(E11_FLOW_INPUTS),\
	  $(call e11_function,$(E11_BASE),$(E11_BASE_RESULTS),$(FLOW_WORK),$(FLOW_RESULTS),$(E11_SYNTH_RESULTS),$(E11_BASE_ORFS),base),\
	  $(E11_BASE_RESULTS)/5_3_fillcell.odb,$(FLOW_STAMPS)/final.sha $(E11_STAMPS)/synth.sha)

eco-final: eco-function
	$(call e11_stage,final,$(E11_ECO_INPUTS),\
	  $(call e11_final,$(E11_BASE),$(E11_BASE_RESULTS),$(E11_BASE_ORFS),base),\
	  $(E11_BASE_RESULTS)/6_final.gds,$(E11_STAMPS)/function.sha)

integrity-eco-function: integrity-final integrity-eco-synth
	$(call e11_stage,integrity_function,$(E11_FLOW_INPUTS),\
	  $(call e11_function,$(E11_INT),$(E11_INT_RESULTS),$(INT_WORK),$(INT_RESULTS),$(E11_INT_SYNTH_RESULTS),$(E11_INT_ORFS),integrity),\
	  $(E11_INT_RESULTS)/5_3_fillcell.odb,$(INT_STAMPS)/final.sha $(E11_STAMPS)/integrity_synth.sha)

integrity-eco-final: integrity-eco-function
	$(call e11_stage,integrity_final,$(E11_ECO_INPUTS),\
	  $(call e11_final,$(E11_INT),$(E11_INT_RESULTS),$(E11_INT_ORFS),integrity),\
	  $(E11_INT_RESULTS)/6_final.gds,$(E11_STAMPS)/integrity_function.sha)
