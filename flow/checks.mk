# Project checks that the sign-off command leaves to the project

CHECKS_DIR := $(BUILD)/checks$(GRADE_SUFFIX)
SIGNOFF_DIR := $(BUILD)/signoff
CHECK_PART_NETLIST ?= $(PART_BUILD)/place.v
CHECK_TOP_NETLIST ?= $(TOP_NETLIST)
CHECK_SIM = SIM_CHECK='$(SIM_CHECK)' python3
CHECK_RTL := $(sort $(filter-out $(TOP_RTL),$(wildcard rtl/*.sv)) $(TOP_SOURCES))

.PHONY: check-scan-part check-reset-part check-reset-top check-skew-part check-current check-current-cases check-ir \
	check-flat check-floorplan-top check-scan-top check-skew-top check-views-part check-views-top check-views-cases \
	check-handoff-sdc check-512-cases handoff-timing check-clock-gates check-clock-gates-placed check-clock-gate-cases \
	check-spares check-spares-placed check-spares-cases

# Scan shift and capture
check-scan-part: $(PART_BUILD)/place.def
	$(CHECK_SIM) scripts/scan_shift_sim.py --netlist $(CHECK_PART_NETLIST) --top $(PART) --chains 4 \
		--work $(CHECKS_DIR)/scan_part

# Control outputs after reset, RTL before netlist
check-reset-part: $(PART_BUILD)/place.def
	$(CHECK_SIM) scripts/reset_xsim.py --top $(PART) --rtl $(CHECK_RTL) --work $(CHECKS_DIR)/reset_part_rtl
	$(CHECK_SIM) scripts/reset_xsim.py --top $(PART) --netlist $(CHECK_PART_NETLIST) \
		--work $(CHECKS_DIR)/reset_part_netlist

check-reset-top: $(CHECK_TOP_NETLIST) $(PART_BUILD)/place.def $(TOP_SOURCES)
	$(CHECK_SIM) scripts/reset_xsim.py --top $(TOP) --rtl $(CHECK_RTL) --work $(CHECKS_DIR)/reset_top_rtl
	$(CHECK_SIM) scripts/reset_xsim.py --top $(TOP) --netlist $(CHECK_TOP_NETLIST) $(CHECK_PART_NETLIST) \
		--work $(CHECKS_DIR)/reset_top_netlist

# Clock gates: each clocked from a clock port, its test enable on scan_en, at most one gate ahead of a register,
# and after the tree at most 8 pins on a gated net. The top is read with its partitions' netlists.
check-clock-gates: $(PART_BUILD)/final.v $(TOP_BUILD)/final.v
	python3 scripts/check_clock_gates.py --netlist $(PART_BUILD)/final.v --top $(PART)
	python3 scripts/check_clock_gates.py --netlist $(TOP_BUILD)/final.v $(PART_BUILD)/final.v --top $(TOP)

# The placed partition before its tree, where the fan-out is not judged
check-clock-gates-placed: $(PART_BUILD)/place.def
	python3 scripts/check_clock_gates.py --netlist $(PART_BUILD)/place.v --top $(PART) --fanout 0

# The check on netlists of its own: one that passes, and one for each rule that must fail with its own message
CLOCK_GATE_CASES := nested:"behind u_config.u_config_gate.u_cell" sce_low:"tied low by sg13g2_tielo" \
	sce_inverted:"inverted by 1 inverter" fanout:"more than 8 pins on GCLK" nand:"through sg13g2_nand2_1" \
	open_pin:"with unconnected pins" unknown_cell:"no model for cells sg13g2_clkbuf_4"

check-clock-gate-cases:
	@mkdir -p $(CHECKS_DIR)/clock_gate_cases
	python3 scripts/check_clock_gates.py --netlist tests/cases/clock_gates_pass.v --top gate_case
	@for entry in $(CLOCK_GATE_CASES); do \
		name=$${entry%%:*}; text=$${entry#*:}; log=$(CHECKS_DIR)/clock_gate_cases/$$name.log; \
		if python3 scripts/check_clock_gates.py --netlist tests/cases/clock_gates_$$name.v --top gate_case \
				> $$log 2>&1; then \
			echo "clock_gates_$$name.v passed the check"; exit 1; \
		fi; \
		grep "^FAIL" $$log | grep -qF "$$text" || { echo "clock_gates_$$name.v: no FAIL line with '$$text'"; \
			cat $$log; exit 1; }; \
		echo "clock_gates_$$name.v fails as planted: $$(grep -m1 -F "$$text" $$log)"; \
	done

# Enable activity of the gated registers on the sustained workload, and the saving estimated against the
# ungated release 1.2, whose sign-off runs must stand in the build folder. Each level runs as its gated netlist
# with the other level as RTL.
ENABLE_BEFORE_RUN = $(SIGNOFF_DIR)/$(1)_133
ENABLE_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ENABLE_BENCH := $(BUILD)/ppc_top_eco/src/tb/ppc_tb.sv
TOP_ONLY_RTL := $(filter-out %/ppc_reset_sync.sv %/ppc_sram_256x64.sv %/ppc_clock_gate.sv,$(TOP_RTL))
.PHONY: enable-activity

enable-activity: $(PART_BUILD)/synth/$(PART).v $(TOP_NETLIST)
	$(CHECK_SIM) scripts/enable_activity.py --top $(PART) --netlist $(PART_BUILD)/synth/$(PART).v \
		--registers $(PART_BUILD)/synth/registers.tsv --rtl $(TOP_SOURCES) --bench $(ENABLE_BENCH) \
		--signoff $(call ENABLE_BEFORE_RUN,$(PART)) --liberty $(ENABLE_LIBERTY) --out $(CHECKS_DIR)/enable_part \
		> $(CHECKS_DIR)/enable_part.log 2>&1 || { tail -20 $(CHECKS_DIR)/enable_part.log; exit 1; }
	$(CHECK_SIM) scripts/enable_activity.py --top $(TOP) --netlist $(TOP_NETLIST) \
		--registers $(TOP_BUILD)/synth/registers.tsv --rtl $(filter-out $(TOP_ONLY_RTL),$(PART_RTL)) \
		--bench $(ENABLE_BENCH) --signoff $(call ENABLE_BEFORE_RUN,$(TOP)) --liberty $(ENABLE_LIBERTY) \
		--out $(CHECKS_DIR)/enable_top > $(CHECKS_DIR)/enable_top.log 2>&1 || { tail -20 $(CHECKS_DIR)/enable_top.log; exit 1; }
	grep -h "^total" $(CHECKS_DIR)/enable_part.log $(CHECKS_DIR)/enable_top.log

# Clock insertion delay and skew on the routed partition, one corner a session
check-skew-part: $(PART_BUILD)/route.odb
	@mkdir -p $(CHECKS_DIR)
	INPUT_DB=$< SKEW_CORNER=slow $(call route_stage,scripts/clock_skew.tcl,$(CHECKS_DIR)/skew_part_slow.log)
	@grep "^clock_skew:" $(CHECKS_DIR)/skew_part_slow.log
	INPUT_DB=$< SKEW_CORNER=fast $(call route_stage,scripts/clock_skew.tcl,$(CHECKS_DIR)/skew_part_fast.log)
	@grep "^clock_skew:" $(CHECKS_DIR)/skew_part_fast.log

# Supply grid current density, from the sign-off runs' current reports
check-current:
	python3 scripts/current_density.py --current $(SIGNOFF_DIR)/$(PART_LEVEL)/ir/*.current.csv \
		--def $(PART_BUILD)/final.def --lef $(TECH_LEF) --block-lef $(SRAM_LEF)
	python3 scripts/current_density.py --current $(SIGNOFF_DIR)/$(TOP_LEVEL)/ir/*.current.csv \
		--def $(TOP_BUILD)/final.def --lef $(TECH_LEF) --block-lef $(SRAM_LEF) $(PART_BUILD)/views/$(PART).lef

# The current check on a grid of our own, once within its limits and once over
check-current-cases:
	python3 scripts/current_density.py --net VDD --current tests/cases/current_pass.csv \
		--def tests/cases/current_grid.def --lef $(TECH_LEF)
	! python3 scripts/current_density.py --net VDD --current tests/cases/current_fail.csv \
		--def tests/cases/current_grid.def --lef $(TECH_LEF)

# Static drop of both levels together
check-ir:
	python3 scripts/ir_total.py $(SIGNOFF_DIR)/$(PART_LEVEL)/report.json $(SIGNOFF_DIR)/$(TOP_LEVEL)/report.json

# Flat timing of the top with the partitions' own netlists and parasitics, one mode and corner a session.
# Every session runs, and the summary gathers them before the verdict.
FLAT_TOP_DIR ?= $(SIGNOFF_DIR)/$(TOP_LEVEL)
FLAT_PART_DIR ?= $(SIGNOFF_DIR)/$(PART_LEVEL)
FLAT_SDC_DIR ?= constraints
FLAT_SESSIONS := func.slow func.fast shift.slow shift.fast
FLAT_RESULTS := $(addprefix $(CHECKS_DIR)/flat/,$(addsuffix .txt,$(FLAT_SESSIONS)))

check-flat: $(KIT)/memories.mk
	@mkdir -p $(CHECKS_DIR)/flat
	@status=0; \
	for session in $(FLAT_SESSIONS); do \
		result=$(CHECKS_DIR)/flat/$$session; \
		rm -f $$result.txt; \
		( $(GRADE_SIGNOFF_ENV) FLAT_MODE=$${session%.*} FLAT_CORNER=$${session#*.} FLAT_SUMMARY=$$result.txt \
			FLAT_TOP_DIR=$(FLAT_TOP_DIR) FLAT_PART_DIR=$(FLAT_PART_DIR) \
			FLAT_SDC=$(FLAT_SDC_DIR)/$(TOP).$${session%.*}.sdc \
			$(call route_stage,scripts/flat_timing.tcl,$$result.log) ) || status=1; \
		test -s $$result.txt || { echo "$$session: no result, see $$result.log" > $$result.txt; status=1; }; \
	done; \
	cat $(FLAT_RESULTS) > $(CHECKS_DIR)/flat_timing.txt; \
	cat $(CHECKS_DIR)/flat_timing.txt; \
	exit $$status

# Top floorplan, pin edges, layers and chains, at placement and after routing
check-floorplan-top: $(TOP_BUILD)/place.def $(TOP_BUILD)/final.def $(TOP_NETLIST)
	python3 scripts/check_top_floorplan.py --def $(TOP_BUILD)/place.def --routed $(TOP_BUILD)/final.def \
		--settings flow/$(TOP)/settings.tcl --pins flow/$(TOP)/pins.tcl --netlist $(TOP_NETLIST) \
		--lef $(TECH_LEF) $(STDCELL_LEF) $(SRAM_LEF) $(TOP_PART_LEF)

# Scan shift through the top's six chains, the partitions simulated from their own routed netlist
check-scan-top: $(TOP_BUILD)/final.v $(PART_BUILD)/final.v
	$(CHECK_SIM) scripts/scan_shift_sim.py --netlist $(TOP_BUILD)/final.v $(PART_BUILD)/final.v --top $(TOP) \
		--chains 6 --work $(CHECKS_DIR)/scan_top

# Clock insertion delay and skew on the routed top, one corner a session
check-skew-top: $(TOP_BUILD)/route.odb
	@mkdir -p $(CHECKS_DIR)
	INPUT_DB=$< SDC_FILE=$(TOP_FUNC_SDC) SKEW_CORNER=slow \
		$(call route_stage,scripts/clock_skew.tcl,$(CHECKS_DIR)/skew_top_slow.log)
	@grep "^clock_skew:" $(CHECKS_DIR)/skew_top_slow.log
	INPUT_DB=$< SDC_FILE=$(TOP_FUNC_SDC) SKEW_CORNER=fast \
		$(call route_stage,scripts/clock_skew.tcl,$(CHECKS_DIR)/skew_top_fast.log)
	@grep "^clock_skew:" $(CHECKS_DIR)/skew_top_fast.log

# Abstract against the routed DEF and Liberty against the netlist, then each corner's views read and timed
# around one copy of the block, one corner a session, as the level above reads them
# The 133 MHz grade's partition abstract leaves TopMetal1 open between its supply straps.
VIEW_OBSTRUCTED := Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
PART_VIEW_OBSTRUCTED := $(if $(GRADE),$(filter-out TopMetal1,$(VIEW_OBSTRUCTED)),$(VIEW_OBSTRUCTED))
# Release 1.3's partition abstract joins pieces of the partition's own wire within its 3 um exact band to their pins.
PART_VIEW_STUBS := $(if $(filter on,$(CLOCK_GATING)),--pin-stubs 3.0)
check_views = python3 scripts/check_views.py --top $(1) --lef $(2)/$(1).lef --def $(3)/final.def --netlist $(3)/final.v \
	--lib $(foreach corner,$(PART_CORNERS),$(corner)=$(2)/$(1).$(corner).lib) --obs-layers $(4)
use_views = @mkdir -p $(CHECKS_DIR); for corner in $(PART_CORNERS); do \
	VIEW_DESIGN=$(1) VIEW_CORNER=$$corner VIEWS_DIR=$(2) VIEW_WORK=$(CHECKS_DIR)/views_$(1) \
		$(call route_stage,scripts/views_use.tcl,$(CHECKS_DIR)/views_$(1)_$$corner.log); \
	grep "^views_use:" $(CHECKS_DIR)/views_$(1)_$$corner.log; \
	done

check-views-part: views-part $(PART_BUILD)/final.def
	$(call check_views,$(PART),$(PART_VIEWS),$(PART_BUILD),$(PART_VIEW_OBSTRUCTED)) --power-layer TopMetal1 \
		$(PART_VIEW_STUBS)
	$(call use_views,$(PART),$(PART_VIEWS))

# Release 1.3's partition abstract with one joined piece moved off its pin, in a folder of its own, must fail
.PHONY: check-views-stub-case
check-views-stub-case: views-part $(PART_BUILD)/final.def
	rm -rf $(CHECKS_DIR)/views_stub_case
	mkdir -p $(CHECKS_DIR)/views_stub_case
	python3 tests/cases/detach_stub.py $(PART_VIEWS)/$(PART).lef 'cfg_addr[3]' $(CHECKS_DIR)/views_stub_case/$(PART).lef
	cp $(PART_VIEWS)/$(PART).*.lib $(CHECKS_DIR)/views_stub_case/
	! $(call check_views,$(PART),$(CHECKS_DIR)/views_stub_case,$(PART_BUILD),$(PART_VIEW_OBSTRUCTED)) \
		--power-layer TopMetal1 --pin-stubs 3.0 > $(CHECKS_DIR)/views_stub_case/check.log
	grep -q "^FAIL: every signal pin with its DEF shape and direction: cfg_addr\[3\]" \
		$(CHECKS_DIR)/views_stub_case/check.log
	grep "^FAIL" $(CHECKS_DIR)/views_stub_case/check.log

check-views-top: views-top $(TOP_BUILD)/final.def
	$(call check_views,$(TOP),$(TOP_VIEWS),$(TOP_BUILD),$(VIEW_OBSTRUCTED)) --power-layer TopMetal2 --obs-whole
	$(call use_views,$(TOP),$(TOP_VIEWS))

# The top's abstract with one north pin moved to the south edge, in a folder of its own, must fail, and the
# real one pass
check-views-cases: views-top $(TOP_BUILD)/final.def
	rm -rf $(CHECKS_DIR)/views_cases
	mkdir -p $(CHECKS_DIR)/views_cases
	python3 tests/cases/misplace_pin.py $(TOP_VIEWS)/$(TOP).lef 'apb_paddr[10]' $(CHECKS_DIR)/views_cases/$(TOP).lef
	cp $(TOP_VIEWS)/$(TOP).*.lib $(CHECKS_DIR)/views_cases/
	! $(call check_views,$(TOP),$(CHECKS_DIR)/views_cases,$(TOP_BUILD),$(VIEW_OBSTRUCTED)) --power-layer TopMetal2 --obs-whole \
		> $(CHECKS_DIR)/views_cases/check.log
	grep "^FAIL" $(CHECKS_DIR)/views_cases/check.log
	grep -q "^FAIL: every signal pin on its DEF edge: apb_paddr\[10\] on south, not north" \
		$(CHECKS_DIR)/views_cases/check.log
	$(call check_views,$(TOP),$(TOP_VIEWS),$(TOP_BUILD),$(VIEW_OBSTRUCTED)) --power-layer TopMetal2 --obs-whole \
		> $(CHECKS_DIR)/views_cases/real.log
	tail -1 $(CHECKS_DIR)/views_cases/real.log

# Written constraints against the committed ones on the hand-off's netlists and parasitics, with the
# partitions as their Liberty views as in the top's own database: each corner's written file at that corner
check-handoff-sdc: $(KIT)/memories.mk
	$(GRADE_SIGNOFF_ENV) python3 scripts/compare_handoff_sdc.py --handoff $(HANDOFF) --kit $(KIT)/memories.tcl \
		--work $(CHECKS_DIR)/handoff_sdc

# The 512x64 check on a planted folder whose netlist, LEF and GDS name the macro, on the hand-off less one
# view (the top's shift constraints of the typical corner), and on the hand-off itself. The planted folder lies
# outside the build folder, where every level's check looks, and goes again afterwards.
check-512-cases:
	rm -rf $(CHECKS_DIR)/plant_512x64 $(CHECKS_DIR)/handoff_less_one
	@mkdir -p $(CHECKS_DIR)
	plant=$$(mktemp -d) && python3 tests/cases/plant_512x64.py $$plant/plant_512x64 && \
	! python3 scripts/check_no_512x64.py $$plant/plant_512x64 > $(CHECKS_DIR)/plant_512x64.log; \
	status=$$?; rm -rf $$plant; exit $$status
	cat $(CHECKS_DIR)/plant_512x64.log
	test $$(grep -c "^FAIL: .* names RM_IHPSG13_1P_512x64" $(CHECKS_DIR)/plant_512x64.log) -eq 3
	mkdir -p $(CHECKS_DIR)/handoff_less_one
	for name in $(filter-out $(TOP).shift.typ.sdc,$(HANDOFF_FILES)); do \
		ln -s $(abspath $(HANDOFF))/$$name $(CHECKS_DIR)/handoff_less_one/$$name || exit 1; \
	done
	! python3 scripts/check_no_512x64.py --expect $(HANDOFF_FILES) -- $(CHECKS_DIR)/handoff_less_one \
		> $(CHECKS_DIR)/handoff_less_one.log
	cat $(CHECKS_DIR)/handoff_less_one.log
	grep -q "^FAIL: .*/$(TOP).shift.typ.sdc is missing or empty" $(CHECKS_DIR)/handoff_less_one.log
	python3 scripts/check_no_512x64.py --expect $(HANDOFF_FILES) -- $(HANDOFF)

# Timing of the top from the hand-off folder alone, one mode and corner a session, with that corner's written
# constraints. The partitions are timed as their netlists with their own parasitics, or as their Liberty views
# with HANDOFF_TIMING_PARTS=liberty.
# HANDOFF_TIMING_LIBS names another folder of the cells' and SRAMs' Liberty, such as the flow platform's.
HANDOFF_TIMING_SESSIONS := func.slow func.fast shift.slow shift.fast
HANDOFF_TIMING_PARTS ?= netlist
HANDOFF_TIMING_LIBS ?=

handoff-timing: $(KIT)/memories.mk
	@mkdir -p $(CHECKS_DIR)/handoff_timing
	@status=0; \
	for session in $(HANDOFF_TIMING_SESSIONS); do \
		log=$(CHECKS_DIR)/handoff_timing/$$session.log; \
		HANDOFF_DIR=$(HANDOFF) KIT_TCL=$(KIT)/memories.tcl TIMING_LEVEL=$(TOP) TIMING_MODE=$${session%.*} \
			TIMING_CORNER=$${session#*.} TIMING_PARTS=$(HANDOFF_TIMING_PARTS) \
			$(if $(HANDOFF_TIMING_LIBS),TIMING_LIB_DIR=$(HANDOFF_TIMING_LIBS)) sta -no_init -exit scripts/handoff_timing.tcl \
			> $$log 2>&1 || status=1; \
		grep -h "^handoff_timing: \($(TOP) \|parasitics\|FAIL\)" $$log || { echo "$$session: no result, see $$log"; status=1; }; \
	done; \
	exit $$status

# Spare cells of release 1.4: each one held, every group with its whole mix, functional inputs tied and outputs
# open, the spare flops behind their own gate on the chains and the level's reset, the keep-outs, the reach of
# every row point to each type round the macros, and the inventory
SPARE_GATE_MIX := sg13g2_inv_1:2,sg13g2_nand2_1:2,sg13g2_nor2_1:2,sg13g2_a21oi_1:1
SPARE_GATE_MIX := $(SPARE_GATE_MIX),sg13g2_xor2_1:1,sg13g2_mux2_1:1,sg13g2_buf_8:1
SPARE_FLOP_MIX := sg13g2_slgcp_1:1,sg13g2_sdfrbpq_1:4
SPARE_CHECK_PLAN := --clock clk --scan-enable scan_en --gate-mix $(SPARE_GATE_MIX) --flop-mix $(SPARE_FLOP_MIX) \
	--gate-distance 150 --flop-distance 400 --macro-strip 15 --part-strip 15 --grid 2.0
SPARE_CHECK_PART_OPTIONS ?= --reset-sync u_reset_sync/ $(SPARE_CHECK_PLAN)
SPARE_CHECK_TOP_OPTIONS ?= --reset-sync u_core_reset_sync/ --domain pclk:u_apb_reset_sync/ $(SPARE_CHECK_PLAN) --flop-distance 800
SPARE_PART_LEFS = $(TECH_LEF) $(STDCELL_LEF) $(SRAM_LEF)
check_spares_part = python3 scripts/check_spares.py --lef $(SPARE_PART_LEFS) $(SPARE_CHECK_PART_OPTIONS) --def $(1)
check_spares_top = python3 scripts/check_spares.py --lef $(SPARE_PART_LEFS) $(PART_VIEWS)/$(PART).lef \
	$(SPARE_CHECK_TOP_OPTIONS) --def $(1)

# Both levels run, so that one report shows them together
check-spares: $(PART_BUILD)/final.def $(TOP_BUILD)/final.def
	@status=0; \
	$(call check_spares_part,$(PART_BUILD)/final.def) || status=1; \
	$(call check_spares_top,$(TOP_BUILD)/final.def) || status=1; \
	exit $$status

# Before the clock stage the spare flops and their gates are still free
check-spares-placed: $(PART_BUILD)/place.def
	$(call check_spares_part,$(PART_BUILD)/place.def) --placed

# Copies of the partition's DEF with one fault each must fail with their own message, and the DEF itself pass.
# The copies are as large as the DEF, so each goes once its check has failed as planned. The routed DEF is the
# default, because the spare flops and their gates are held only from the clock stage on.
SPARE_CASE_DEF ?= $(PART_BUILD)/final.def
SPARE_CASES := group_removed:"has no cells, but the gate groups run" input_untied:"not a tie cell" \
	flop_unfixed:"is PLACED, not FIXED" output_load:"other pin" in_sram_strip:"pin strip of SRAM" \
	reset_on_tie:"RESET_B traces to" enable_on_tie:"GATE traces to"

check-spares-cases: $(SPARE_CASE_DEF)
	rm -rf $(CHECKS_DIR)/spare_cases
	mkdir -p $(CHECKS_DIR)/spare_cases
	$(call check_spares_part,$(SPARE_CASE_DEF)) > $(CHECKS_DIR)/spare_cases/good.log 2>&1 \
		|| { cat $(CHECKS_DIR)/spare_cases/good.log; exit 1; }
	tail -1 $(CHECKS_DIR)/spare_cases/good.log
	python3 tests/cases/spare_faults.py --def $(SPARE_CASE_DEF) --lef $(SPARE_PART_LEFS) --out $(CHECKS_DIR)/spare_cases
	@for entry in $(SPARE_CASES); do \
		name=$${entry%%:*}; text=$${entry#*:}; copy=$(CHECKS_DIR)/spare_cases/$$name; \
		if $(call check_spares_part,$$copy.def) > $$copy.log 2>&1; then \
			echo "$$name.def passed the check"; exit 1; \
		fi; \
		grep "^FAIL rule" $$copy.log | grep -qF "$$text" || { echo "$$name.def: no FAIL line with '$$text'"; \
			cat $$copy.log; exit 1; }; \
		echo "$$name.def fails as planted: $$(grep -m1 -F "$$text" $$copy.log)"; \
		rm $$copy.def; \
	done
