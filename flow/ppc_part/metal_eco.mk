# Metal-only change on the partition's routed database, included by the Makefile after the partition's rules

# The change script and the folder's name can be given on the command line, so that a later fix runs with
# METAL_ECO_CHANGE=flow/ppc_part/<fix>.tcl METAL_ECO_NAME=<fix> into a folder of its own.
METAL_ECO_CHANGE ?= flow/ppc_part/spare_trial.tcl
METAL_ECO_NAME ?= trial
METAL_ECO_BASE := $(PART_BUILD)
METAL_ECO_BUILD := $(PART_BUILD)_$(METAL_ECO_NAME)
METAL_ECO_SCRIPTS := flow/common/metal_eco.tcl flow/common/supply.tcl flow/common/report.tcl

.PHONY: metal-eco-part

# Base database
# The base's masks are the ones that the change keeps, so no rule here remakes the level. Its content stamp
# restarts the change when the base has been rebuilt by the level's own rules.
$(METAL_ECO_BUILD)/base.sum: FORCE
	@test -s $(METAL_ECO_BASE)/route.odb || { echo "metal_eco: no routed database in $(METAL_ECO_BASE)"; exit 1; }
	@mkdir -p $(@D)
	@md5sum $(METAL_ECO_BASE)/route.odb > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The change and the reroute
# The change script prints its own lines under its file's name.
$(METAL_ECO_BUILD)/metal_eco.odb $(METAL_ECO_BUILD)/final.def $(METAL_ECO_BUILD)/final.v &: \
		$(METAL_ECO_BUILD)/base.sum $(call sum,$(METAL_ECO_SCRIPTS) $(METAL_ECO_CHANGE)) $(SETUP)
	INPUT_DB=$(METAL_ECO_BASE)/route.odb RESULTS_DIR=$(METAL_ECO_BUILD) METAL_ECO_CHANGE=$(METAL_ECO_CHANGE) \
		ROUTE_THREADS=$(ROUTE_THREADS) $(call route_stage,flow/common/metal_eco.tcl,$(METAL_ECO_BUILD)/metal_eco.log)
	@grep -E "^(metal_eco|$(notdir $(basename $(METAL_ECO_CHANGE)))):|^(tns|worst slack)" $(METAL_ECO_BUILD)/metal_eco.log

$(METAL_ECO_BUILD)/final.gds: $(METAL_ECO_BUILD)/final.def $(call sum,flow/common/gds.py)
	klayout -zz -r flow/common/gds.py -rd def=$< -rd out=$@ -rd lyt=$(METAL_ECO_BUILD)/gds/sg13g2_run.lyt \
		-rd lefs="$(TECH_LEF) $(STDCELL_LEF) $(SRAM_LEF)" -rd layouts="$(STDCELL_GDS) $(SRAM_GDS)" \
		> $(METAL_ECO_BUILD)/gds.log 2>&1 || { tail -20 $(METAL_ECO_BUILD)/gds.log; exit 1; }
	@grep "^gds:" $(METAL_ECO_BUILD)/gds.log

metal-eco-part: $(METAL_ECO_BUILD)/final.gds $(METAL_ECO_BUILD)/final.v
