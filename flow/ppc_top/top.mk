# ppc_top build rules, included by the Makefile after tools/tools.mk

TOP := ppc_top
TOP_LEVEL := $(TOP)$(GRADE_SUFFIX)
TOP_BUILD := $(BUILD)/$(TOP_LEVEL)
TOP_RTL := $(addprefix rtl/,ppc_top.sv ppc_chunk_router.sv ppc_chunk_requests.sv ppc_pulse_merge.sv \
	ppc_record_skid.sv ppc_apb_regs.sv ppc_core_regs.sv ppc_reset_sync.sv ppc_sync.sv ppc_sram_256x64.sv \
	ppc_clock_gate.sv)
TOP_FUNC_SDC := constraints/$(TOP).func.sdc
# A faster grade implements release 1.1, so it reads the patched copy that the ECO's rules make.
TOP_SOURCES := $(if $(GRADE),$(addprefix $(BUILD)/ppc_top_eco/src/,$(TOP_RTL)),$(TOP_RTL))
TOP_NETLIST := $(TOP_BUILD)/synth/$(TOP).v

# Partition views
# The partition flow's abstract is used once it exists. Until then a placeholder of the planned size, with its
# pins on the north edge, lets the floorplan, pins, grid and placement run.
PART_ABSTRACT_LEF ?= $(PART_BUILD)/views/$(PART).lef
PART_ABSTRACT_LIB ?= $(PART_BUILD)/views/$(PART).slow.lib
ifneq ($(wildcard $(PART_ABSTRACT_LEF)),)
TOP_PART_LEF := $(PART_ABSTRACT_LEF)
TOP_PART_LIB := $(PART_ABSTRACT_LIB)
else
TOP_PART_LEF := $(TOP_BUILD)/placeholder/$(PART).lef
TOP_PART_LIB := $(TOP_BUILD)/placeholder/$(PART).slow.lib
endif
TOP_PLACEHOLDER_SIZE := 1285.44 729.54

.PHONY: synth-top floorplan-top place-top

$(addprefix $(TOP_BUILD)/placeholder/$(PART).,lef slow.lib typ.lib fast.lib v) &: \
		$(call sum,flow/ppc_top/placeholder_abstract.tcl flow/ppc_top/top.mk)
	tclsh flow/ppc_top/placeholder_abstract.tcl $(TOP_BUILD)/placeholder $(TOP_PLACEHOLDER_SIZE)

# Synthesis, with the partitions as instances of their timing view
synth-top: $(TOP_NETLIST)

$(TOP_NETLIST): $(call sum,$(TOP_SOURCES) $(TOP_FUNC_SDC) tools/synth.tcl $(TOP_PART_LIB) $(TOP_PART_LEF) \
		$(call CLOCK_GATING_SETTINGS,$(TOP))) $(KIT_VIEWS)
	@mkdir -p $(@D)
	SYNTH_CLOCK_GATING=$(call CLOCK_GATING_SETTINGS,$(TOP)) SYNTH_TOP=$(TOP) SYNTH_RTL="$(TOP_SOURCES)" SYNTH_SDC=$(TOP_FUNC_SDC) SYNTH_OUT=$(@D) \
		SYNTH_LIBS="$(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIB) $(TOP_PART_LIB)" SYNTH_TECH_LEF=$(TECH_LEF) \
		SYNTH_LEFS="$(STDCELL_LEF) $(SRAM_LEF) $(TOP_PART_LEF)" \
		$(SYNTH_TOOL) tools/synth.tcl > $(TOP_BUILD)/synth.log 2>&1 || { tail -30 $(TOP_BUILD)/synth.log; exit 1; }

# Layout stages
TOP_ENV = DESIGN_NAME=$(TOP) RESULTS_DIR=$(TOP_BUILD) KIT_TCL=$(KIT)/memories.tcl NETLIST=$(TOP_NETLIST) \
	SDC_FILE=$(TOP_FUNC_SDC) PART_LEF=$(TOP_PART_LEF) PART_LIB=$(TOP_PART_LIB)
TOP_PART_LIBS := $(foreach corner,$(PART_CORNERS),$(subst .slow.lib,.$(corner).lib,$(TOP_PART_LIB)))
TOP_SETUP := $(call sum,flow/common/setup.tcl flow/ppc_top/settings.tcl $(call GRADE_SETTINGS,$(TOP)) $(TOP_FUNC_SDC) $(TOP_PART_LEF) \
	$(TOP_PART_LIBS) $(ROUTER_FILES)) $(KIT_VIEWS)

$(TOP_BUILD)/floorplan.odb: $(call sum,$(TOP_NETLIST) flow/ppc_top/floorplan.tcl flow/common/scan.tcl) $(TOP_SETUP)
	$(TOP_ENV) $(call route_stage,flow/ppc_top/floorplan.tcl,$(TOP_BUILD)/floorplan.log)
	@grep "^floorplan:" $(TOP_BUILD)/floorplan.log

$(TOP_BUILD)/pins.odb: $(TOP_BUILD)/floorplan.odb $(call sum,flow/ppc_top/pins.tcl)
	$(TOP_ENV) INPUT_DB=$< $(call route_stage,flow/ppc_top/pins.tcl,$(TOP_BUILD)/pins.log)

$(TOP_BUILD)/scan.odb: $(TOP_BUILD)/pins.odb $(call sum,$(SWAP_SCRIPTS))
	$(TOP_ENV) INPUT_DB=$< $(call route_stage,flow/common/scan_swap.tcl,$(TOP_BUILD)/scan.log)

$(TOP_BUILD)/power.odb: $(TOP_BUILD)/scan.odb $(call sum,flow/ppc_top/power.tcl flow/common/supply.tcl)
	$(TOP_ENV) INPUT_DB=$< $(call route_stage,flow/ppc_top/power.tcl,$(TOP_BUILD)/power.log)

$(TOP_BUILD)/global.odb: $(TOP_BUILD)/power.odb $(call sum,$(PLACE_SCRIPTS))
	$(TOP_ENV) INPUT_DB=$< $(call route_stage,flow/common/place.tcl,$(TOP_BUILD)/place.log)

$(TOP_BUILD)/spares.odb: $(TOP_BUILD)/global.odb $(call sum,$(SPARE_SCRIPTS))
	$(TOP_ENV) INPUT_DB=$< $(call route_stage,flow/common/spares.tcl,$(TOP_BUILD)/spares.log)
	@grep -E "^spares:" $(TOP_BUILD)/spares.log

$(TOP_BUILD)/place.def: $(TOP_BUILD)/$(if $(SPARE_LEVEL),spares,global).odb \
		$(call sum,$(STITCH_SCRIPTS) flow/ppc_top/scan_chains.tcl)
	$(TOP_ENV) INPUT_DB=$< $(call route_stage,flow/common/scan_stitch.tcl,$(TOP_BUILD)/stitch.log)
	@grep -E "^(stitch|macros|tns|worst slack)" $(TOP_BUILD)/stitch.log

$(TOP_BUILD)/place.png: $(TOP_BUILD)/place.def $(call sum,flow/ppc_top/picture.tcl)
	DEF_FILE=$< IMAGE_FILE=$@ KIT_TCL=$(KIT)/memories.tcl PART_LEF=$(TOP_PART_LEF) QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_init -no_splash flow/ppc_top/picture.tcl > $(TOP_BUILD)/picture.log 2>&1 \
		|| { tail -20 $(TOP_BUILD)/picture.log; exit 1; }

floorplan-top: $(TOP_BUILD)/power.odb

place-top: $(TOP_BUILD)/place.def $(TOP_BUILD)/place.png

# Clock tree, routing and hand-off
# These stages merge the partition's own GDS, so a top placed on the placeholder must not reach them.
.PHONY: route-top gds-top

ifneq ($(filter route-top gds-top views-top handoff% $(TOP_BUILD)/cts.odb $(TOP_BUILD)/final.%,$(MAKECMDGOALS)),)
ifneq ($(TOP_PART_LEF),$(PART_ABSTRACT_LEF))
$(error the top's routing, views and hand-off need the partition's views, which make views-part builds first)
endif
endif

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/place.def $(call sum,$(CTS_SCRIPTS))
	$(TOP_ENV) INPUT_DB=$(TOP_BUILD)/place.odb $(call route_stage,flow/common/cts.tcl,$(TOP_BUILD)/cts.log)
	@grep -E "^(tns|worst slack)" $(TOP_BUILD)/cts.log

$(TOP_BUILD)/groute.odb: $(TOP_BUILD)/cts.odb $(call sum,$(GROUTE_SCRIPTS) flow/ppc_top/antenna_diodes.tcl)
	$(TOP_ENV) INPUT_DB=$< $(call route_stage,flow/common/groute.tcl,$(TOP_BUILD)/groute.log)
	@grep -E "^(antenna|tns|worst slack)|GRT-9011" $(TOP_BUILD)/groute.log

$(TOP_BUILD)/route.odb: $(TOP_BUILD)/groute.odb $(call sum,$(ROUTE_SCRIPTS))
	$(TOP_ENV) INPUT_DB=$< ROUTE_THREADS=$(ROUTE_THREADS) $(call route_stage,flow/common/route.tcl,$(TOP_BUILD)/route.log)
	@grep -E "DRT-0199|ANT-0002" $(TOP_BUILD)/route.log | tail -2

$(TOP_BUILD)/final.def $(TOP_BUILD)/final.v &: $(TOP_BUILD)/route.odb $(call sum,$(FINISH_SCRIPTS))
	$(TOP_ENV) INPUT_DB=$< $(call route_stage,flow/common/finish.tcl,$(TOP_BUILD)/finish.log)
	@grep -E "^(tns|worst slack)" $(TOP_BUILD)/finish.log

$(TOP_BUILD)/final.png: $(TOP_BUILD)/final.def $(call sum,flow/ppc_top/picture.tcl)
	DEF_FILE=$< IMAGE_FILE=$@ KIT_TCL=$(KIT)/memories.tcl PART_LEF=$(TOP_PART_LEF) QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_init -no_splash flow/ppc_top/picture.tcl > $(TOP_BUILD)/final_picture.log 2>&1 \
		|| { tail -20 $(TOP_BUILD)/final_picture.log; exit 1; }

# The partitions come in from their own GDS, the FIFO macros and cells from the kit's.
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.def $(PART_BUILD)/final.gds $(call sum,flow/common/gds.py)
	klayout -zz -r flow/common/gds.py -rd def=$< -rd out=$@ -rd lyt=$(TOP_BUILD)/gds/sg13g2_run.lyt \
		-rd lefs="$(TECH_LEF) $(STDCELL_LEF) $(SRAM_LEF) $(TOP_PART_LEF)" \
		-rd layouts="$(STDCELL_GDS) $(SRAM_GDS) $(PART_BUILD)/final.gds" \
		> $(TOP_BUILD)/gds.log 2>&1 || { tail -20 $(TOP_BUILD)/gds.log; exit 1; }
	@grep "^gds:" $(TOP_BUILD)/gds.log

# Spare groups of the top's own logic marked on the routed band; the partitions' groups show in the partition's
$(TOP_BUILD)/spares.png: $(TOP_BUILD)/final.gds $(call sum,scripts/spare_picture.py)
	klayout -zz -r scripts/spare_picture.py -rd gds=$< -rd def=$(TOP_BUILD)/final.def -rd out=$@ \
		-rd box="0 1740 3096 2064" -rd size="2000 210" \
		> $(TOP_BUILD)/spare_picture.log 2>&1 || { tail -20 $(TOP_BUILD)/spare_picture.log; exit 1; }

.PHONY: spare-pictures
spare-pictures: $(PART_BUILD)/spares.png $(TOP_BUILD)/spares.png

route-top: $(TOP_BUILD)/final.def $(TOP_BUILD)/final.png
gds-top: $(TOP_BUILD)/final.gds $(TOP_BUILD)/final.v

# Views for the chip, one corner a session, from constraints without the driving cell of the slow library
TOP_VIEWS := $(TOP_BUILD)/views

$(TOP_VIEWS)/$(TOP).views.sdc: $(call sum,$(TOP_FUNC_SDC))
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $(TOP_FUNC_SDC) > $@

$(TOP_VIEWS)/$(TOP).%.lib: $(TOP_BUILD)/route.odb $(TOP_VIEWS)/$(TOP).views.sdc \
		$(call sum,$(VIEW_SCRIPTS) flow/$(TOP)/settings.tcl $(call GRADE_SETTINGS,$(TOP)))
	$(TOP_ENV) INPUT_DB=$< VIEW_CORNER=$* VIEWS_DIR=$(TOP_VIEWS) SDC_FILE=$(TOP_VIEWS)/$(TOP).views.sdc \
		$(call route_stage,flow/common/views.tcl,$(TOP_VIEWS)/$*.log)

$(TOP_VIEWS)/$(TOP).lef: $(TOP_VIEWS)/$(TOP).slow.lib
	@test -s $@ || { echo "views: the slow session wrote no abstract"; exit 1; }

.PHONY: views-top
views-top: $(addprefix $(TOP_VIEWS)/$(TOP).,$(addsuffix .lib,$(PART_CORNERS)) lef)

# ECO on the routed database, run by hand when a sign-off run reports a violation. It reads the sign-off
# command's parasitics where they exist and writes eco.odb, eco.def and eco.v beside route.odb. ECO_TOP_DIR and
# ECO_TOP_SDC point it at a copy of the database and other constraints.
ECO_TOP_DIR ?= $(TOP_BUILD)
ECO_TOP_SDC ?= $(TOP_FUNC_SDC)
ECO_TOP_PARASITICS ?= $(BUILD)/signoff/$(TOP_LEVEL)/parasitics
.PHONY: eco-top
eco-top:
	@test -s $(ECO_TOP_DIR)/route.odb || { echo "eco: no routed database in $(ECO_TOP_DIR)"; exit 1; }
	$(TOP_ENV) INPUT_DB=$(ECO_TOP_DIR)/route.odb RESULTS_DIR=$(ECO_TOP_DIR) SDC_FILE=$(ECO_TOP_SDC) \
		PARASITICS_DIR=$(ECO_TOP_PARASITICS) ROUTE_THREADS=$(ROUTE_THREADS) \
		$(if $(ECO_HOLD_MARGIN),ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)) \
		$(call route_stage,flow/common/eco.tcl,$(ECO_TOP_DIR)/eco.log)
	@grep -E "^(eco:|tns|worst slack)" $(ECO_TOP_DIR)/eco.log
