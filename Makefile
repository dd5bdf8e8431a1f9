# Olandbridge-PPC build

PART := ppc_part
BUILD := build
KIT := $(BUILD)/kit
STAMPS := $(BUILD)/stamps

KIT_ROOT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TECH_LEF := $(KIT_ROOT)/sg13g2_stdcell/lef/sg13g2_tech.lef
STDCELL_LEF := $(KIT_ROOT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
STDCELL_SLOW_LIB := $(KIT_ROOT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
PART_MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist

PART_RTL ?= $(sort $(wildcard rtl/*.sv))
VIEW_DIRS := $(BUILD) designs views
PART_FUNC_SDC := constraints/$(PART).func.sdc

include tools/tools.mk
-include $(KIT)/memories.mk

# Speed grade
# The 116 MHz grade of releases 1.0 and 1.1 needs no setting. GRADE=133 builds the 7.5 ns grade of release 1.2
# in folders of its own, from the 1.1 sources, with the grade's flow settings read after each level's own.
GRADE ?=
ifeq ($(GRADE),)
GRADE_SUFFIX :=
GRADE_HANDOFF := handoff
GRADE_SIGNOFF_ENV :=
unexport CLK_PERIOD FLOW_GRADE SCAN_CAPTURE
else ifeq ($(GRADE),133)
# Release 1.3 gates the clocks of enabled registers, and release 1.4 adds spare cells to its layouts.
# SPARE_CELLS=off builds the layouts of release 1.3, and CLOCK_GATING=off those of release 1.2.
CLOCK_GATING ?= on
SPARE_CELLS ?= on
ifeq ($(CLOCK_GATING)$(SPARE_CELLS),onon)
GRADE_SUFFIX := _133_spare
GRADE_HANDOFF := handoff-1.4
export FLOW_GRADE := 133_spare
else ifeq ($(CLOCK_GATING)$(SPARE_CELLS),onoff)
GRADE_SUFFIX := _133_gated
GRADE_HANDOFF := handoff-1.3
export FLOW_GRADE := 133_gated
else ifneq ($(SPARE_CELLS),on)
$(error SPARE_CELLS is on or off with the clock gates: $(SPARE_CELLS))
else ifeq ($(CLOCK_GATING),off)
GRADE_SUFFIX := _133
GRADE_HANDOFF := handoff-1.2
export FLOW_GRADE := 133
else
$(error CLOCK_GATING is on or off: $(CLOCK_GATING))
endif
# Sessions that time the layout as the sign-off does capture on the shift clock. The layout stages do not.
GRADE_SIGNOFF_ENV := SCAN_CAPTURE=shift
export CLK_PERIOD := 7.5
else
$(error GRADE names no speed grade: $(GRADE))
endif
SPARE_LEVEL := $(filter _133_spare,$(GRADE_SUFFIX))
GRADE_SETTINGS = $(if $(GRADE),flow/$(1)/grade_133.tcl) $(if $(filter on,$(CLOCK_GATING)),flow/$(1)/grade_133_gated.tcl) \
	$(if $(SPARE_LEVEL),flow/$(1)/grade_133_spare.tcl)
CLOCK_GATING_SETTINGS = $(if $(filter on,$(CLOCK_GATING)),flow/$(1)/clock_gating.tcl)
PART_LEVEL := $(PART)$(GRADE_SUFFIX)
PART_BUILD := $(BUILD)/$(PART_LEVEL)

.PHONY: synth-part floorplan-part place-part route-part gds-part views-part check-floorplan check-512 clean FORCE
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place-part

# Content stamps
# A stamp is rewritten only when its file's content changes, so stages restart from the one whose
# inputs really changed.
sum = $(addprefix $(STAMPS)/,$(addsuffix .sum,$(1)))
.PRECIOUS: $(STAMPS)/%.sum
$(STAMPS)/%.sum: % FORCE
	@mkdir -p $(@D)
	@md5sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Memory set
$(KIT)/memories.mk: $(call sum,flow/common/kit.tcl Makefile)
	tclsh flow/common/kit.tcl $(KIT) $(PART_MACROS)

# Synthesis
synth-part: $(PART_BUILD)/synth/$(PART).v

KIT_VIEWS := $(call sum,$(KIT)/memories.mk)

$(PART_BUILD)/synth/$(PART).v: $(call sum,$(PART_RTL) $(PART_FUNC_SDC) tools/synth.tcl $(call CLOCK_GATING_SETTINGS,$(PART))) \
		$(KIT_VIEWS)
	@mkdir -p $(PART_BUILD)/synth
	SYNTH_CLOCK_GATING=$(call CLOCK_GATING_SETTINGS,$(PART)) $(call synthesize,$(PART),$(PART_RTL),$(PART_FUNC_SDC),$(PART_BUILD)/synth,$(PART_BUILD)/synth.log)
	@cat $(PART_BUILD)/synth/cell_counts.txt

# Layout stages
export FLOW_DIR := flow
export RESULTS_DIR := $(PART_BUILD)
export KIT_TCL := $(KIT)/memories.tcl
export DESIGN_NAME := $(PART)
export NETLIST := $(PART_BUILD)/synth/$(PART).v
export SDC_FILE := $(PART_FUNC_SDC)

SETUP := $(call sum,flow/common/setup.tcl flow/$(PART)/settings.tcl $(call GRADE_SETTINGS,$(PART)) $(PART_FUNC_SDC) \
	$(ROUTER_FILES)) $(KIT_VIEWS)

# Stage scripts that both levels run, each with the common files it sources. A level adds its own hook where
# a stage sources one.
SWAP_SCRIPTS := flow/common/scan_swap.tcl flow/common/scan.tcl
PLACE_SCRIPTS := flow/common/place.tcl
STITCH_SCRIPTS := flow/common/scan_stitch.tcl flow/common/scan.tcl flow/common/supply.tcl flow/common/report.tcl
CTS_SCRIPTS := flow/common/cts.tcl flow/common/supply.tcl flow/common/report.tcl
GROUTE_SCRIPTS := flow/common/groute.tcl flow/common/supply.tcl flow/common/report.tcl
ROUTE_SCRIPTS := flow/common/route.tcl flow/common/supply.tcl
FINISH_SCRIPTS := flow/common/finish.tcl flow/common/report.tcl
VIEW_SCRIPTS := flow/common/views.tcl

$(PART_BUILD)/floorplan.odb: $(call sum,$(NETLIST) flow/$(PART)/floorplan.tcl) $(SETUP)
	$(call route_stage,flow/$(PART)/floorplan.tcl,$(PART_BUILD)/floorplan.log)

$(PART_BUILD)/pins.odb: $(PART_BUILD)/floorplan.odb $(call sum,flow/$(PART)/pins.tcl flow/$(PART)/pins.order)
	INPUT_DB=$< $(call route_stage,flow/$(PART)/pins.tcl,$(PART_BUILD)/pins.log)

$(PART_BUILD)/scan.odb: $(PART_BUILD)/pins.odb $(call sum,$(SWAP_SCRIPTS))
	INPUT_DB=$< $(call route_stage,flow/common/scan_swap.tcl,$(PART_BUILD)/scan.log)

$(PART_BUILD)/power.odb: $(PART_BUILD)/scan.odb $(call sum,flow/$(PART)/power.tcl flow/common/supply.tcl)
	INPUT_DB=$< $(call route_stage,flow/$(PART)/power.tcl,$(PART_BUILD)/power.log)

$(PART_BUILD)/global.odb: $(PART_BUILD)/power.odb $(call sum,$(PLACE_SCRIPTS))
	INPUT_DB=$< $(call route_stage,flow/common/place.tcl,$(PART_BUILD)/place.log)

# Spare cells, where the level has them, join the placement ahead of the stitch, so their flops go into chains.
SPARE_SCRIPTS := flow/common/spares.tcl flow/common/supply.tcl
$(PART_BUILD)/spares.odb: $(PART_BUILD)/global.odb $(call sum,$(SPARE_SCRIPTS))
	INPUT_DB=$< $(call route_stage,flow/common/spares.tcl,$(PART_BUILD)/spares.log)
	@grep -E "^spares:" $(PART_BUILD)/spares.log

$(PART_BUILD)/place.def: $(PART_BUILD)/$(if $(SPARE_LEVEL),spares,global).odb \
		$(call sum,$(STITCH_SCRIPTS) flow/$(PART)/scan_chains.tcl)
	INPUT_DB=$< $(call route_stage,flow/common/scan_stitch.tcl,$(PART_BUILD)/stitch.log)
	@grep -E "^(stitch|macros|tns|worst slack)" $(PART_BUILD)/stitch.log

$(PART_BUILD)/place.png: $(PART_BUILD)/place.def $(call sum,flow/common/picture.tcl)
	DEF_FILE=$< IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash flow/common/picture.tcl \
		> $(PART_BUILD)/picture.log 2>&1 || { tail -20 $(PART_BUILD)/picture.log; exit 1; }

floorplan-part: $(PART_BUILD)/power.odb

place-part: $(PART_BUILD)/place.def $(PART_BUILD)/place.png

# Clock tree, routing and hand-off
ROUTE_THREADS ?= 4
STDCELL_GDS := $(KIT_ROOT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
PART_VIEWS := $(PART_BUILD)/views
PART_CORNERS := slow typ fast

$(PART_BUILD)/cts.odb: $(PART_BUILD)/place.def $(call sum,$(CTS_SCRIPTS))
	INPUT_DB=$(PART_BUILD)/place.odb $(call route_stage,flow/common/cts.tcl,$(PART_BUILD)/cts.log)
	@grep -E "^(tns|worst slack)" $(PART_BUILD)/cts.log

$(PART_BUILD)/groute.odb: $(PART_BUILD)/cts.odb $(call sum,$(GROUTE_SCRIPTS) flow/$(PART)/antenna_diodes.tcl)
	INPUT_DB=$< $(call route_stage,flow/common/groute.tcl,$(PART_BUILD)/groute.log)
	@grep -E "^(tns|worst slack)|GRT-9011" $(PART_BUILD)/groute.log

$(PART_BUILD)/route.odb: $(PART_BUILD)/groute.odb $(call sum,$(ROUTE_SCRIPTS))
	INPUT_DB=$< ROUTE_THREADS=$(ROUTE_THREADS) $(call route_stage,flow/common/route.tcl,$(PART_BUILD)/route.log)
	@grep -E "DRT-0199|ANT-0002" $(PART_BUILD)/route.log | tail -2

$(PART_BUILD)/final.def $(PART_BUILD)/final.v &: $(PART_BUILD)/route.odb $(call sum,$(FINISH_SCRIPTS))
	INPUT_DB=$< $(call route_stage,flow/common/finish.tcl,$(PART_BUILD)/finish.log)
	@grep -E "^(tns|worst slack)" $(PART_BUILD)/finish.log

$(PART_BUILD)/final.png: $(PART_BUILD)/final.def $(call sum,flow/common/picture.tcl)
	DEF_FILE=$< IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash flow/common/picture.tcl \
		> $(PART_BUILD)/final_picture.log 2>&1 || { tail -20 $(PART_BUILD)/final_picture.log; exit 1; }

$(PART_BUILD)/final.gds: $(PART_BUILD)/final.def $(call sum,flow/common/gds.py)
	klayout -zz -r flow/common/gds.py -rd def=$< -rd out=$@ -rd lyt=$(PART_BUILD)/gds/sg13g2_run.lyt \
		-rd lefs="$(TECH_LEF) $(STDCELL_LEF) $(SRAM_LEF)" -rd layouts="$(STDCELL_GDS) $(SRAM_GDS)" \
		> $(PART_BUILD)/gds.log 2>&1 || { tail -20 $(PART_BUILD)/gds.log; exit 1; }
	@grep "^gds:" $(PART_BUILD)/gds.log

# Timing views, one corner a session, from constraints without the driving cell of the slow library
$(PART_VIEWS)/$(PART).views.sdc: $(call sum,$(PART_FUNC_SDC))
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $(PART_FUNC_SDC) > $@

$(PART_VIEWS)/$(PART).%.lib: $(PART_BUILD)/route.odb $(PART_VIEWS)/$(PART).views.sdc \
		$(call sum,$(VIEW_SCRIPTS) flow/$(PART)/settings.tcl $(call GRADE_SETTINGS,$(PART)))
	INPUT_DB=$< VIEW_CORNER=$* VIEWS_DIR=$(PART_VIEWS) SDC_FILE=$(PART_VIEWS)/$(PART).views.sdc \
		$(call route_stage,flow/common/views.tcl,$(PART_VIEWS)/$*.log)

$(PART_VIEWS)/$(PART).lef: $(PART_VIEWS)/$(PART).slow.lib
	@test -s $@ || { echo "views: the slow session wrote no abstract"; exit 1; }

# Spare groups marked on the routed layout
$(PART_BUILD)/spares.png: $(PART_BUILD)/final.gds $(call sum,scripts/spare_picture.py)
	klayout -zz -r scripts/spare_picture.py -rd gds=$< -rd def=$(PART_BUILD)/final.def -rd out=$@ \
		> $(PART_BUILD)/spare_picture.log 2>&1 || { tail -20 $(PART_BUILD)/spare_picture.log; exit 1; }

route-part: $(PART_BUILD)/final.def $(PART_BUILD)/final.png
gds-part: $(PART_BUILD)/final.gds $(PART_BUILD)/final.v
views-part: $(addprefix $(PART_VIEWS)/$(PART).,$(addsuffix .lib,$(PART_CORNERS)) lef)

# ECO on the routed database, run by hand when a sign-off run reports a violation. It reads the sign-off
# command's parasitics where they exist, writes eco.odb, eco.def and eco.v beside route.odb, and leaves final.*
# as they are. ECO_PART_DIR and ECO_PART_SDC point it at a copy of the database and other constraints.
ECO_PART_DIR ?= $(PART_BUILD)
ECO_PART_SDC ?= $(PART_FUNC_SDC)
ECO_PART_PARASITICS ?= $(BUILD)/signoff/$(PART_LEVEL)/parasitics
.PHONY: eco-part
eco-part:
	@test -s $(ECO_PART_DIR)/route.odb || { echo "eco: no routed database in $(ECO_PART_DIR)"; exit 1; }
	INPUT_DB=$(ECO_PART_DIR)/route.odb RESULTS_DIR=$(ECO_PART_DIR) SDC_FILE=$(ECO_PART_SDC) \
		PARASITICS_DIR=$(ECO_PART_PARASITICS) ROUTE_THREADS=$(ROUTE_THREADS) \
		$(if $(ECO_HOLD_MARGIN),ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)) \
		$(call route_stage,flow/common/eco.tcl,$(ECO_PART_DIR)/eco.log)
	@grep -E "^(eco:|tns|worst slack)" $(ECO_PART_DIR)/eco.log

# Checks
check-floorplan: $(PART_BUILD)/place.def
	python3 scripts/check_floorplan.py --def $< --settings flow/$(PART)/settings.tcl --pins flow/$(PART)/pins.order \
		--lef $(STDCELL_LEF) $(SRAM_LEF)

check-512:
	python3 scripts/check_no_512x64.py $(VIEW_DIRS)

# A speed grade's own folders: its layouts, checks and sign-off runs, then its hand-off with every expected file
.PHONY: check-512-grade
check-512-grade:
	python3 scripts/check_no_512x64.py $(PART_BUILD) $(TOP_BUILD) $(CHECKS_DIR) $(SIGNOFF_DIR)/$(PART_LEVEL) \
		$(SIGNOFF_DIR)/$(TOP_LEVEL)
	python3 scripts/check_no_512x64.py --expect $(HANDOFF_FILES) -- $(HANDOFF)

clean:
	rm -rf $(PART_BUILD) $(TOP_BUILD) $(KIT) $(STAMPS)

# Top level and the project's own checks
include flow/ppc_top/top.mk
include flow/checks.mk
include flow/equiv.mk

# Checks of every landing
.PHONY: check
check:
	bash scripts/run_checks.sh

# Hand-off views
# GDS, LEF and Liberty come from each level's build, and the netlists and parasitics from the sign-off
# command's last whole run of the level (HANDOFF_PART_RUN and HANDOFF_TOP_RUN can name another run folder).
# The constraints are the committed ones as the timer resolves them on the routed database with those
# parasitics, so that they read without the sign-off command's procedures, one file for each mode and corner.
HANDOFF := $(BUILD)/$(GRADE_HANDOFF)
HANDOFF_PART_RUN ?= $(BUILD)/signoff/$(PART_LEVEL)
HANDOFF_TOP_RUN ?= $(BUILD)/signoff/$(TOP_LEVEL)
HANDOFF_MODES := func shift
HANDOFF_PVTS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
# <level>.<mode>.<corner>.sdc for each mode and each corner of the Liberty views
handoff_sdc_names = $(foreach mode,$(HANDOFF_MODES),\
	$(addprefix $(1).$(mode).,$(addsuffix .sdc,$(PART_CORNERS))))
HANDOFF_FILES := $(foreach level,$(PART) $(TOP),$(addprefix $(level).,gds lef v $(addsuffix .lib,$(PART_CORNERS)) \
	$(addsuffix .spef,$(HANDOFF_PVTS))) $(call handoff_sdc_names,$(level)))
HANDOFF_SDC := $(addprefix $(PART_BUILD)/handoff/,$(call handoff_sdc_names,$(PART))) \
	$(addprefix $(TOP_BUILD)/handoff/,$(call handoff_sdc_names,$(TOP)))

# Written constraints
# One session for each file, with that file's corner alone loaded as in the sign-off command's timing, so that
# each port budget counts from the register nearest the mean clock arrival at that corner. The stem of a rule
# is <mode>.<corner>, and each file depends on the level's constraints of both modes and its parasitics of
# every corner: $(call HANDOFF_SDC_INPUTS,level,run folder).
HANDOFF_SDC_INPUTS = $(addprefix $(2)/parasitics/,$(addsuffix .spef,$(HANDOFF_PVTS))) \
	$(call sum,$(foreach mode,$(HANDOFF_MODES),constraints/$(1).$(mode).sdc) scripts/write_handoff_sdc.tcl \
	flow/common/setup.tcl)
# $(call write_handoff_sdc,level,database,run folder,environment), in the recipe of such a rule
write_handoff_sdc = $(4) INPUT_DB=$(2) SDC_FILE=constraints/$(1).$(basename $*).sdc \
	HANDOFF_CORNER=$(patsubst .%,%,$(suffix $*)) PARASITICS_DIR=$(3)/parasitics HANDOFF_SDC=$@ \
	$(call route_stage,scripts/write_handoff_sdc.tcl,$(@D)/$*.log)

$(PART_BUILD)/handoff/$(PART).%.sdc: $(PART_BUILD)/route.odb \
		$(call HANDOFF_SDC_INPUTS,$(PART),$(HANDOFF_PART_RUN))
	@mkdir -p $(@D)
	$(call write_handoff_sdc,$(PART),$<,$(HANDOFF_PART_RUN),$(GRADE_SIGNOFF_ENV))
	@grep "^handoff_sdc:" $(@D)/$*.log

$(TOP_BUILD)/handoff/$(TOP).%.sdc: $(TOP_BUILD)/route.odb \
		$(call HANDOFF_SDC_INPUTS,$(TOP),$(HANDOFF_TOP_RUN))
	@mkdir -p $(@D)
	$(call write_handoff_sdc,$(TOP),$<,$(HANDOFF_TOP_RUN),$(TOP_ENV) $(GRADE_SIGNOFF_ENV))
	@grep "^handoff_sdc:" $(@D)/$*.log

.PHONY: handoff handoff-sdc signoff
handoff-sdc: $(HANDOFF_SDC)

# The top's GDS must hold the four partitions as the partition's own layout, and every expected view must
# stand in the folder before the 512x64 check.
handoff: $(PART_BUILD)/final.gds $(TOP_BUILD)/final.gds views-part views-top $(HANDOFF_SDC)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(PART_BUILD)/final.gds $(HANDOFF)/$(PART).gds
	cp $(TOP_BUILD)/final.gds $(HANDOFF)/$(TOP).gds
	cp $(PART_VIEWS)/$(PART).lef $(addprefix $(PART_VIEWS)/$(PART).,$(addsuffix .lib,$(PART_CORNERS))) $(HANDOFF)/
	cp $(TOP_VIEWS)/$(TOP).lef $(addprefix $(TOP_VIEWS)/$(TOP).,$(addsuffix .lib,$(PART_CORNERS))) $(HANDOFF)/
	cp $(HANDOFF_SDC) $(HANDOFF)/
	for run in $(PART):$(HANDOFF_PART_RUN) $(TOP):$(HANDOFF_TOP_RUN); do \
		level=$${run%%:*}; folder=$${run#*:}; \
		cp $$folder/layout/final.v $(HANDOFF)/$$level.v || exit 1; \
		for pvt in $(HANDOFF_PVTS); do \
			cp $$folder/parasitics/$$pvt.spef $(HANDOFF)/$$level.$$pvt.spef || exit 1; \
		done; \
	done
	python3 scripts/check_gds_cells.py $(HANDOFF)/$(TOP).gds --top $(TOP) --cell $(PART) --count 4 \
		--size $$(sed -n 's/^ *SIZE \([0-9.]*\) BY \([0-9.]*\) ;/\1 \2/p' $(HANDOFF)/$(PART).lef)
	python3 scripts/check_no_512x64.py --expect $(HANDOFF_FILES) -- $(HANDOFF)
	@ls -l $(HANDOFF)

# Every level to GDS, the sign-off command at each, and the project's own checks
.PHONY: signoff-133
# The 133 MHz grade's release in make signoff: 1.4, since both its levels gave SIGNOFF PASS with the power goals
# of 1.3 met and the spare check passing; 1.3 with GRADE_133_RELEASE=1.3 and 1.2 with GRADE_133_RELEASE=1.2
GRADE_133_RELEASE ?= 1.4

signoff:
	GRADE_133_RELEASE=$(GRADE_133_RELEASE) bash scripts/signoff_all.sh

# The 133 MHz grade alone, for work in progress
signoff-133:
	GRADE_133_RELEASE=$(GRADE_133_RELEASE) bash scripts/signoff_all.sh 133

# Release 1.5 of both grades: the partitions, the released tops' layouts and the ECO levels with their sign-off
.PHONY: signoff-1.5
signoff-1.5:
	bash scripts/signoff_all.sh 1.5

# Release 1.1, an ECO on the routed top
include flow/ppc_top_eco/eco.mk

# Metal-only changes on the spares of a routed partition
include flow/ppc_part/metal_eco.mk

# Release 1.5, the chunk router's port decision as an ECO on each grade's released top
include flow/ppc_top_router/router.mk
