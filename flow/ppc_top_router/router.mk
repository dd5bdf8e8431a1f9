# Release 1.5: the chunk router's port decision as a functional ECO on each grade's released top, included by the
# Makefile after the rules of release 1.1. The 116 MHz top starts from the 1.0 database and takes the changes of
# 1.1 and 1.5 in one stage. The 133 MHz top starts from the routed top of release 1.4. The partitions are unchanged.

ROUTER_SRC := $(BUILD)/ppc_top_router/src
ROUTER_PATCHES := eco/rtl.patch eco/tb.patch eco/router_rtl.patch eco/router_tb.patch
ROUTER_TOP_RTL := $(addprefix $(ROUTER_SRC)/,$(TOP_RTL))
ROUTER_BENCH := $(ROUTER_SRC)/tb/ppc_tb.sv

ifeq ($(GRADE),)
ROUTER_LEVEL := $(TOP)_router
ROUTER_HANDOFF := $(BUILD)/handoff-1.5
else
ROUTER_LEVEL := $(TOP)_$(GRADE)_router
ROUTER_HANDOFF := $(BUILD)/handoff-1.5-$(GRADE)
endif
ROUTER_BUILD := $(BUILD)/$(ROUTER_LEVEL)
ROUTER_NETLIST := $(ROUTER_BUILD)/synth/$(TOP).v
ROUTER_CHECKS := $(BUILD)/checks_$(ROUTER_LEVEL)
ROUTER_SIGNOFF := $(SIGNOFF_DIR)/$(ROUTER_LEVEL)
ROUTER_VIEWS := $(ROUTER_BUILD)/views

ROUTER_GOALS := router-src synth-router router-top-patch router-picture gds-router views-router handoff-router check-flat-router \
	check-floorplan-router check-scan-router check-reset-router check-skew-router check-current-router \
	check-ir-router check-views-router check-clock-gates-router check-spares-router check-handoff-sdc-router \
	handoff-timing-router check-512-router
.PHONY: $(ROUTER_GOALS)

# The 133 MHz grade takes the change on release 1.4 alone
ifneq ($(filter-out router-src,$(filter $(ROUTER_GOALS),$(MAKECMDGOALS))),)
ifneq ($(GRADE),)
ifeq ($(SPARE_LEVEL),)
$(error release 1.5 of the 133 MHz grade is built on release 1.4, with clock gates and spare cells)
endif
endif
endif

# Patched copy of the RTL and testbench: release 1.1's patches, then the router's
$(ROUTER_SRC)/patched: $(call sum,$(ROUTER_PATCHES) $(PART_RTL) tb/ppc_tb.sv)
	rm -rf $(ROUTER_SRC)
	mkdir -p $(ROUTER_SRC)
	cp -r rtl tb $(ROUTER_SRC)/
	for patch in $(ROUTER_PATCHES); do \
		patch -d $(ROUTER_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

$(ROUTER_TOP_RTL) $(ROUTER_BENCH): $(ROUTER_SRC)/patched
	@test -s $@

router-src: $(ROUTER_SRC)/patched

# Synthesis of the patched RTL as for the grade's top, with the same partition views and clock gating settings
synth-router: $(ROUTER_NETLIST)

$(ROUTER_NETLIST): $(call sum,$(ROUTER_TOP_RTL) $(TOP_FUNC_SDC) tools/synth.tcl $(TOP_PART_LIB) $(TOP_PART_LEF) \
		$(call CLOCK_GATING_SETTINGS,$(TOP))) $(KIT_VIEWS)
	@mkdir -p $(@D)
	SYNTH_CLOCK_GATING=$(call CLOCK_GATING_SETTINGS,$(TOP)) SYNTH_TOP=$(TOP) SYNTH_RTL="$(ROUTER_TOP_RTL)" \
		SYNTH_SDC=$(TOP_FUNC_SDC) SYNTH_OUT=$(@D) \
		SYNTH_LIBS="$(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIB) $(TOP_PART_LIB)" SYNTH_TECH_LEF=$(TECH_LEF) \
		SYNTH_LEFS="$(STDCELL_LEF) $(SRAM_LEF) $(TOP_PART_LEF)" \
		$(SYNTH_TOOL) tools/synth.tcl > $(ROUTER_BUILD)/synth.log 2>&1 || { tail -30 $(ROUTER_BUILD)/synth.log; exit 1; }
	@cat $(@D)/cell_counts.txt

# Changed cones between the released top's synthesized netlist and the patched one
$(ROUTER_BUILD)/cones.tcl: $(call sum,$(TOP_NETLIST) $(ROUTER_NETLIST) flow/ppc_top_eco/cones.py)
	python3 flow/ppc_top_eco/cones.py --old $(TOP_NETLIST) --new $(ROUTER_NETLIST) --top $(TOP) \
		--lef $(STDCELL_LEF) $(SRAM_LEF) $(TOP_PART_LEF) --liberty $(STDCELL_SLOW_LIB) \
		--out $@ --report $(ROUTER_BUILD)/cones.rpt

# The ECO on the released top's routed database, by the stage of release 1.1
$(ROUTER_BUILD)/final.def $(ROUTER_BUILD)/final.v $(ROUTER_BUILD)/eco.odb &: $(TOP_BUILD)/route.odb \
		$(call sum,$(ROUTER_BUILD)/cones.tcl $(ECO_SCRIPTS))
	$(TOP_ENV) RESULTS_DIR=$(ROUTER_BUILD) INPUT_DB=$(TOP_BUILD)/route.odb ECO_CONES=$(ROUTER_BUILD)/cones.tcl \
		ROUTE_THREADS=$(ROUTE_THREADS) $(call route_stage,flow/ppc_top_eco/patch.tcl,$(ROUTER_BUILD)/patch.log)
	@grep -E "^(eco:|tns|worst slack)" $(ROUTER_BUILD)/patch.log

$(ROUTER_BUILD)/final.png: $(ROUTER_BUILD)/final.def $(call sum,flow/ppc_top/picture.tcl)
	DEF_FILE=$< IMAGE_FILE=$@ KIT_TCL=$(KIT)/memories.tcl PART_LEF=$(TOP_PART_LEF) QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_init -no_splash flow/ppc_top/picture.tcl > $(ROUTER_BUILD)/final_picture.log 2>&1 \
		|| { tail -20 $(ROUTER_BUILD)/final_picture.log; exit 1; }

$(ROUTER_BUILD)/final.gds: $(ROUTER_BUILD)/final.def $(PART_BUILD)/final.gds $(call sum,flow/common/gds.py)
	klayout -zz -r flow/common/gds.py -rd def=$< -rd out=$@ -rd lyt=$(ROUTER_BUILD)/gds/sg13g2_run.lyt \
		-rd lefs="$(TECH_LEF) $(STDCELL_LEF) $(SRAM_LEF) $(TOP_PART_LEF)" \
		-rd layouts="$(STDCELL_GDS) $(SRAM_GDS) $(PART_BUILD)/final.gds" \
		> $(ROUTER_BUILD)/gds.log 2>&1 || { tail -20 $(ROUTER_BUILD)/gds.log; exit 1; }
	@grep "^gds:" $(ROUTER_BUILD)/gds.log

# The west end of the band, where the router sits, with the new cells marked
$(ROUTER_BUILD)/eco.png: $(ROUTER_BUILD)/final.gds $(call sum,scripts/spare_picture.py)
	klayout -zz -r scripts/spare_picture.py -rd gds=$< -rd def=$(ROUTER_BUILD)/final.def -rd out=$@ -rd eco=1 \
		-rd box="0 1740 1000 2064" -rd size="1600 520" > $(ROUTER_BUILD)/eco_picture.log 2>&1 \
		|| { tail -20 $(ROUTER_BUILD)/eco_picture.log; exit 1; }

router-top-patch: $(ROUTER_BUILD)/final.def $(ROUTER_BUILD)/final.png
router-picture: $(ROUTER_BUILD)/eco.png
gds-router: $(ROUTER_BUILD)/final.gds $(ROUTER_BUILD)/final.v

# Views for the chip from the ECO database, one corner a session
$(ROUTER_VIEWS)/$(TOP).%.lib: $(ROUTER_BUILD)/eco.odb $(TOP_VIEWS)/$(TOP).views.sdc \
		$(call sum,$(VIEW_SCRIPTS) flow/$(TOP)/settings.tcl $(call GRADE_SETTINGS,$(TOP)))
	@mkdir -p $(@D)
	$(TOP_ENV) INPUT_DB=$< VIEW_CORNER=$* VIEWS_DIR=$(ROUTER_VIEWS) SDC_FILE=$(TOP_VIEWS)/$(TOP).views.sdc \
		$(call route_stage,flow/common/views.tcl,$(ROUTER_VIEWS)/$*.log)

$(ROUTER_VIEWS)/$(TOP).lef: $(ROUTER_VIEWS)/$(TOP).slow.lib
	@test -s $@ || { echo "views: the slow session wrote no abstract"; exit 1; }

views-router: $(addprefix $(ROUTER_VIEWS)/$(TOP).,$(addsuffix .lib,$(PART_CORNERS)) lef)

# The project's own checks on the ECO layout
check-flat-router:
	$(MAKE) check-flat CHECKS_DIR=$(ROUTER_CHECKS) FLAT_TOP_DIR=$(ROUTER_SIGNOFF)

# The synchronizer instances are named from the released top's netlist, whose cells the ECO layout keeps.
check-floorplan-router: $(TOP_BUILD)/place.def $(ROUTER_BUILD)/final.def $(TOP_NETLIST)
	python3 scripts/check_top_floorplan.py --def $(TOP_BUILD)/place.def --routed $(ROUTER_BUILD)/final.def \
		--settings flow/$(TOP)/settings.tcl --pins flow/$(TOP)/pins.tcl --netlist $(TOP_NETLIST) \
		--lef $(TECH_LEF) $(STDCELL_LEF) $(SRAM_LEF) $(TOP_PART_LEF)

check-scan-router: $(ROUTER_BUILD)/final.v $(PART_BUILD)/final.v
	$(CHECK_SIM) scripts/scan_shift_sim.py --netlist $(ROUTER_BUILD)/final.v $(PART_BUILD)/final.v --top $(TOP) \
		--chains 6 --work $(ROUTER_CHECKS)/scan_top

check-reset-router: $(ROUTER_BUILD)/final.v $(PART_BUILD)/place.def
	$(CHECK_SIM) scripts/reset_xsim.py --top $(TOP) --rtl $(sort $(wildcard $(ROUTER_SRC)/rtl/*.sv)) \
		--work $(ROUTER_CHECKS)/reset_top_rtl
	$(CHECK_SIM) scripts/reset_xsim.py --top $(TOP) --netlist $(ROUTER_BUILD)/final.v $(CHECK_PART_NETLIST) \
		--work $(ROUTER_CHECKS)/reset_top_netlist

check-skew-router: $(ROUTER_BUILD)/eco.odb
	@mkdir -p $(ROUTER_CHECKS)
	INPUT_DB=$< SDC_FILE=$(TOP_FUNC_SDC) SKEW_CORNER=slow \
		$(call route_stage,scripts/clock_skew.tcl,$(ROUTER_CHECKS)/skew_top_slow.log)
	@grep "^clock_skew:" $(ROUTER_CHECKS)/skew_top_slow.log
	INPUT_DB=$< SDC_FILE=$(TOP_FUNC_SDC) SKEW_CORNER=fast \
		$(call route_stage,scripts/clock_skew.tcl,$(ROUTER_CHECKS)/skew_top_fast.log)
	@grep "^clock_skew:" $(ROUTER_CHECKS)/skew_top_fast.log

check-current-router:
	python3 scripts/current_density.py --current $(ROUTER_SIGNOFF)/ir/*.current.csv \
		--def $(ROUTER_BUILD)/final.def --lef $(TECH_LEF) --block-lef $(SRAM_LEF) $(PART_VIEWS)/$(PART).lef

check-ir-router:
	python3 scripts/ir_total.py $(SIGNOFF_DIR)/$(PART_LEVEL)/report.json $(ROUTER_SIGNOFF)/report.json

check-views-router: views-router $(ROUTER_BUILD)/final.def
	$(call check_views,$(TOP),$(ROUTER_VIEWS),$(ROUTER_BUILD),$(VIEW_OBSTRUCTED)) --power-layer TopMetal2 --obs-whole
	$(call use_views,$(TOP),$(ROUTER_VIEWS))

# The 133 MHz grade's clock gates and spares, read from the ECO layout with the partition's
check-clock-gates-router: $(PART_BUILD)/final.v $(ROUTER_BUILD)/final.v
	python3 scripts/check_clock_gates.py --netlist $(ROUTER_BUILD)/final.v $(PART_BUILD)/final.v --top $(TOP)

check-spares-router: $(ROUTER_BUILD)/final.def
	$(call check_spares_top,$(ROUTER_BUILD)/final.def)

# Hand-off of release 1.5
# The partition's files are those of the grade's released partition. The top's come from the ECO database, its
# sign-off run and its views, and the constraints are written on the ECO database with that run's parasitics,
# one session for each corner. Their port budgets count from the reference registers of that run, since the
# router's new port paths are the 133 MHz top's worst at the fast corner and another register 10.3 ps later
# moved them by as much.
ROUTER_HANDOFF_SDC := $(addprefix $(PART_BUILD)/handoff/,$(call handoff_sdc_names,$(PART))) \
	$(addprefix $(ROUTER_BUILD)/handoff/,$(call handoff_sdc_names,$(TOP)))

$(ROUTER_BUILD)/handoff/$(TOP).%.sdc: $(ROUTER_BUILD)/eco.odb $(call HANDOFF_SDC_INPUTS,$(TOP),$(ROUTER_SIGNOFF))
	@mkdir -p $(@D)
	$(call write_handoff_sdc,$(TOP),$<,$(ROUTER_SIGNOFF),$(TOP_ENV) $(GRADE_SIGNOFF_ENV) \
		HANDOFF_REFERENCE_RUN=$(ROUTER_SIGNOFF) HANDOFF_MODE=$(basename $*))
	@grep "^handoff_sdc:" $(@D)/$*.log

handoff-router: $(PART_BUILD)/final.gds $(ROUTER_BUILD)/final.gds views-part views-router $(ROUTER_HANDOFF_SDC)
	rm -rf $(ROUTER_HANDOFF)
	mkdir -p $(ROUTER_HANDOFF)
	cp $(PART_BUILD)/final.gds $(ROUTER_HANDOFF)/$(PART).gds
	cp $(ROUTER_BUILD)/final.gds $(ROUTER_HANDOFF)/$(TOP).gds
	cp $(PART_VIEWS)/$(PART).lef $(addprefix $(PART_VIEWS)/$(PART).,$(addsuffix .lib,$(PART_CORNERS))) $(ROUTER_HANDOFF)/
	cp $(ROUTER_VIEWS)/$(TOP).lef $(addprefix $(ROUTER_VIEWS)/$(TOP).,$(addsuffix .lib,$(PART_CORNERS))) $(ROUTER_HANDOFF)/
	cp $(ROUTER_HANDOFF_SDC) $(ROUTER_HANDOFF)/
	for run in $(PART):$(HANDOFF_PART_RUN) $(TOP):$(ROUTER_SIGNOFF); do \
		level=$${run%%:*}; folder=$${run#*:}; \
		cp $$folder/layout/final.v $(ROUTER_HANDOFF)/$$level.v || exit 1; \
		for pvt in $(HANDOFF_PVTS); do \
			cp $$folder/parasitics/$$pvt.spef $(ROUTER_HANDOFF)/$$level.$$pvt.spef || exit 1; \
		done; \
	done
	python3 scripts/check_gds_cells.py $(ROUTER_HANDOFF)/$(TOP).gds --top $(TOP) --cell $(PART) --count 4 \
		--size $$(sed -n 's/^ *SIZE \([0-9.]*\) BY \([0-9.]*\) ;/\1 \2/p' $(ROUTER_HANDOFF)/$(PART).lef)
	python3 scripts/check_no_512x64.py --expect $(HANDOFF_FILES) -- $(ROUTER_HANDOFF)
	@ls -l $(ROUTER_HANDOFF)

check-handoff-sdc-router:
	$(MAKE) check-handoff-sdc HANDOFF=$(ROUTER_HANDOFF) CHECKS_DIR=$(ROUTER_CHECKS)

handoff-timing-router:
	$(MAKE) handoff-timing HANDOFF=$(ROUTER_HANDOFF) CHECKS_DIR=$(ROUTER_CHECKS)

# The grade's own build folders of 1.5, then its hand-off with every expected file
check-512-router:
	python3 scripts/check_no_512x64.py $(ROUTER_BUILD) $(ROUTER_CHECKS) $(ROUTER_SIGNOFF)
	python3 scripts/check_no_512x64.py --expect $(HANDOFF_FILES) -- $(ROUTER_HANDOFF)
