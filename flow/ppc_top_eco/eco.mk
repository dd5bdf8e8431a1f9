# Release 1.1 as a functional ECO on the top's routed database, included by the Makefile after the top's rules

ECO_LEVEL := ppc_top_eco
ECO_BUILD := $(BUILD)/$(ECO_LEVEL)
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_TOP_RTL := $(addprefix $(ECO_SRC)/,$(TOP_RTL))
ECO_BENCH := $(ECO_SRC)/tb/ppc_tb.sv
ECO_NETLIST := $(ECO_BUILD)/synth/$(TOP).v

.PHONY: eco-src synth-eco eco-top-patch gds-eco views-eco

# Patched copy of the RTL and testbench
# The released sources stay as they are, so that make still rebuilds the 1.0 databases from them.
$(ECO_SRC)/patched: $(call sum,$(ECO_PATCHES) $(PART_RTL) tb/ppc_tb.sv)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
		patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

$(ECO_TOP_RTL) $(ECO_BENCH): $(ECO_SRC)/patched
	@test -s $@

eco-src: $(ECO_SRC)/patched

# Synthesis of the patched RTL, with the partitions as instances of their timing view as for the 1.0 top
synth-eco: $(ECO_NETLIST)

$(ECO_NETLIST): $(call sum,$(ECO_TOP_RTL) $(TOP_FUNC_SDC) tools/synth.tcl $(TOP_PART_LIB) $(TOP_PART_LEF)) $(KIT_VIEWS)
	@mkdir -p $(@D)
	SYNTH_TOP=$(TOP) SYNTH_RTL="$(ECO_TOP_RTL)" SYNTH_SDC=$(TOP_FUNC_SDC) SYNTH_OUT=$(@D) \
		SYNTH_LIBS="$(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIB) $(TOP_PART_LIB)" SYNTH_TECH_LEF=$(TECH_LEF) \
		SYNTH_LEFS="$(STDCELL_LEF) $(SRAM_LEF) $(TOP_PART_LEF)" \
		$(SYNTH_TOOL) tools/synth.tcl > $(ECO_BUILD)/synth.log 2>&1 || { tail -30 $(ECO_BUILD)/synth.log; exit 1; }
	@cat $(@D)/cell_counts.txt

# Changed cones, between the 1.0 top's synthesized netlist and the patched one
$(ECO_BUILD)/cones.tcl: $(call sum,$(TOP_NETLIST) $(ECO_NETLIST) flow/ppc_top_eco/cones.py)
	python3 flow/ppc_top_eco/cones.py --old $(TOP_NETLIST) --new $(ECO_NETLIST) --top $(TOP) \
		--lef $(STDCELL_LEF) $(SRAM_LEF) $(TOP_PART_LEF) --liberty $(STDCELL_SLOW_LIB) \
		--out $@ --report $(ECO_BUILD)/cones.rpt

# The ECO on the 1.0 top's routed database
ECO_SCRIPTS := flow/ppc_top_eco/patch.tcl flow/common/supply.tcl flow/common/report.tcl

$(ECO_BUILD)/final.def $(ECO_BUILD)/final.v $(ECO_BUILD)/eco.odb &: $(TOP_BUILD)/route.odb \
		$(call sum,$(ECO_BUILD)/cones.tcl $(ECO_SCRIPTS))
	$(TOP_ENV) RESULTS_DIR=$(ECO_BUILD) INPUT_DB=$(TOP_BUILD)/route.odb ECO_CONES=$(ECO_BUILD)/cones.tcl \
		ROUTE_THREADS=$(ROUTE_THREADS) $(call route_stage,flow/ppc_top_eco/patch.tcl,$(ECO_BUILD)/patch.log)
	@grep -E "^(eco:|tns|worst slack)" $(ECO_BUILD)/patch.log

$(ECO_BUILD)/final.png: $(ECO_BUILD)/final.def $(call sum,flow/ppc_top/picture.tcl)
	DEF_FILE=$< IMAGE_FILE=$@ KIT_TCL=$(KIT)/memories.tcl PART_LEF=$(TOP_PART_LEF) QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_init -no_splash flow/ppc_top/picture.tcl > $(ECO_BUILD)/final_picture.log 2>&1 \
		|| { tail -20 $(ECO_BUILD)/final_picture.log; exit 1; }

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def $(PART_BUILD)/final.gds $(call sum,flow/common/gds.py)
	klayout -zz -r flow/common/gds.py -rd def=$< -rd out=$@ -rd lyt=$(ECO_BUILD)/gds/sg13g2_run.lyt \
		-rd lefs="$(TECH_LEF) $(STDCELL_LEF) $(SRAM_LEF) $(TOP_PART_LEF)" \
		-rd layouts="$(STDCELL_GDS) $(SRAM_GDS) $(PART_BUILD)/final.gds" \
		> $(ECO_BUILD)/gds.log 2>&1 || { tail -20 $(ECO_BUILD)/gds.log; exit 1; }
	@grep "^gds:" $(ECO_BUILD)/gds.log

eco-top-patch: $(ECO_BUILD)/final.def $(ECO_BUILD)/final.png
gds-eco: $(ECO_BUILD)/final.gds $(ECO_BUILD)/final.v

# Views for the chip from the ECO database, one corner a session
ECO_VIEWS := $(ECO_BUILD)/views

$(ECO_VIEWS)/$(TOP).%.lib: $(ECO_BUILD)/eco.odb $(TOP_VIEWS)/$(TOP).views.sdc $(call sum,$(VIEW_SCRIPTS))
	@mkdir -p $(@D)
	$(TOP_ENV) INPUT_DB=$< VIEW_CORNER=$* VIEWS_DIR=$(ECO_VIEWS) SDC_FILE=$(TOP_VIEWS)/$(TOP).views.sdc \
		$(call route_stage,flow/common/views.tcl,$(ECO_VIEWS)/$*.log)

$(ECO_VIEWS)/$(TOP).lef: $(ECO_VIEWS)/$(TOP).slow.lib
	@test -s $@ || { echo "views: the slow session wrote no abstract"; exit 1; }

views-eco: $(addprefix $(ECO_VIEWS)/$(TOP).,$(addsuffix .lib,$(PART_CORNERS)) lef)

# The project's own checks on the ECO layout, each beside its 1.0 counterpart
ECO_CHECKS := $(CHECKS_DIR)/eco
ECO_SIGNOFF := $(SIGNOFF_DIR)/$(ECO_LEVEL)

.PHONY: check-flat-eco check-floorplan-eco check-scan-eco check-reset-eco check-skew-eco check-current-eco \
	check-ir-eco handoff-eco check-handoff-sdc-eco handoff-timing-eco check-512-eco

check-flat-eco:
	$(MAKE) check-flat CHECKS_DIR=$(ECO_CHECKS) FLAT_TOP_DIR=$(ECO_SIGNOFF)

# The synchronizer instances are named from the 1.0 netlist, whose cells the ECO layout keeps.
check-floorplan-eco: $(TOP_BUILD)/place.def $(ECO_BUILD)/final.def $(TOP_NETLIST)
	python3 scripts/check_top_floorplan.py --def $(TOP_BUILD)/place.def --routed $(ECO_BUILD)/final.def \
		--settings flow/$(TOP)/settings.tcl --pins flow/$(TOP)/pins.tcl --netlist $(TOP_NETLIST) \
		--lef $(TECH_LEF) $(STDCELL_LEF) $(SRAM_LEF) $(TOP_PART_LEF)

check-scan-eco: $(ECO_BUILD)/final.v $(PART_BUILD)/final.v
	$(CHECK_SIM) scripts/scan_shift_sim.py --netlist $(ECO_BUILD)/final.v $(PART_BUILD)/final.v --top $(TOP) \
		--chains 6 --work $(ECO_CHECKS)/scan_top

check-reset-eco: $(ECO_BUILD)/final.v $(PART_BUILD)/place.def
	$(CHECK_SIM) scripts/reset_xsim.py --top $(TOP) --rtl $(sort $(wildcard $(ECO_SRC)/rtl/*.sv)) \
		--work $(ECO_CHECKS)/reset_top_rtl
	$(CHECK_SIM) scripts/reset_xsim.py --top $(TOP) --netlist $(ECO_BUILD)/final.v $(CHECK_PART_NETLIST) \
		--work $(ECO_CHECKS)/reset_top_netlist

check-skew-eco: $(ECO_BUILD)/eco.odb
	@mkdir -p $(ECO_CHECKS)
	INPUT_DB=$< SDC_FILE=$(TOP_FUNC_SDC) SKEW_CORNER=slow \
		$(call route_stage,scripts/clock_skew.tcl,$(ECO_CHECKS)/skew_top_slow.log)
	@grep "^clock_skew:" $(ECO_CHECKS)/skew_top_slow.log
	INPUT_DB=$< SDC_FILE=$(TOP_FUNC_SDC) SKEW_CORNER=fast \
		$(call route_stage,scripts/clock_skew.tcl,$(ECO_CHECKS)/skew_top_fast.log)
	@grep "^clock_skew:" $(ECO_CHECKS)/skew_top_fast.log

check-current-eco:
	python3 scripts/current_density.py --current $(ECO_SIGNOFF)/ir/*.current.csv \
		--def $(ECO_BUILD)/final.def --lef $(TECH_LEF) --block-lef $(SRAM_LEF) $(PART_VIEWS)/$(PART).lef

check-ir-eco:
	python3 scripts/ir_total.py $(SIGNOFF_DIR)/$(PART)/report.json $(ECO_SIGNOFF)/report.json

# Hand-off of release 1.1
# The partition's files are those of 1.0. The top's come from the ECO database, its sign-off run and its
# views, and the constraints are written on the ECO database with that run's parasitics, one session for each
# corner as in the 1.0 hand-off.
ECO_HANDOFF := $(BUILD)/handoff-1.1
ECO_HANDOFF_SDC := $(addprefix $(PART_BUILD)/handoff/,$(call handoff_sdc_names,$(PART))) \
	$(addprefix $(ECO_BUILD)/handoff/,$(call handoff_sdc_names,$(TOP)))

$(ECO_BUILD)/handoff/$(TOP).%.sdc: $(ECO_BUILD)/eco.odb $(call HANDOFF_SDC_INPUTS,$(TOP),$(ECO_SIGNOFF))
	@mkdir -p $(@D)
	$(call write_handoff_sdc,$(TOP),$<,$(ECO_SIGNOFF),$(TOP_ENV))
	@grep "^handoff_sdc:" $(@D)/$*.log

handoff-eco: $(PART_BUILD)/final.gds $(ECO_BUILD)/final.gds views-part views-eco $(ECO_HANDOFF_SDC)
	rm -rf $(ECO_HANDOFF)
	mkdir -p $(ECO_HANDOFF)
	cp $(PART_BUILD)/final.gds $(ECO_HANDOFF)/$(PART).gds
	cp $(ECO_BUILD)/final.gds $(ECO_HANDOFF)/$(TOP).gds
	cp $(PART_VIEWS)/$(PART).lef $(addprefix $(PART_VIEWS)/$(PART).,$(addsuffix .lib,$(PART_CORNERS))) $(ECO_HANDOFF)/
	cp $(ECO_VIEWS)/$(TOP).lef $(addprefix $(ECO_VIEWS)/$(TOP).,$(addsuffix .lib,$(PART_CORNERS))) $(ECO_HANDOFF)/
	cp $(ECO_HANDOFF_SDC) $(ECO_HANDOFF)/
	for run in $(PART):$(HANDOFF_PART_RUN) $(TOP):$(ECO_SIGNOFF); do \
		level=$${run%%:*}; folder=$${run#*:}; \
		cp $$folder/layout/final.v $(ECO_HANDOFF)/$$level.v || exit 1; \
		for pvt in $(HANDOFF_PVTS); do \
			cp $$folder/parasitics/$$pvt.spef $(ECO_HANDOFF)/$$level.$$pvt.spef || exit 1; \
		done; \
	done
	python3 scripts/check_gds_cells.py $(ECO_HANDOFF)/$(TOP).gds --top $(TOP) --cell $(PART) --count 4 \
		--size $$(sed -n 's/^ *SIZE \([0-9.]*\) BY \([0-9.]*\) ;/\1 \2/p' $(ECO_HANDOFF)/$(PART).lef)
	python3 scripts/check_no_512x64.py --expect $(HANDOFF_FILES) -- $(ECO_HANDOFF)
	@ls -l $(ECO_HANDOFF)

check-handoff-sdc-eco:
	$(MAKE) check-handoff-sdc HANDOFF=$(ECO_HANDOFF) CHECKS_DIR=$(ECO_CHECKS)

handoff-timing-eco:
	$(MAKE) handoff-timing HANDOFF=$(ECO_HANDOFF) CHECKS_DIR=$(ECO_CHECKS)

check-512-eco:
	python3 scripts/check_no_512x64.py --expect $(HANDOFF_FILES) -- $(ECO_HANDOFF)
