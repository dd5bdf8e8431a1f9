# Project checks that the sign-off command leaves to the project

CHECKS_DIR := $(BUILD)/checks
SIGNOFF_DIR := $(BUILD)/signoff
CHECK_PART_NETLIST ?= $(PART_BUILD)/place.v
CHECK_TOP_NETLIST ?= $(BUILD)/ppc_top/synth/ppc_top.v
CHECK_SIM = SIM_CHECK='$(SIM_CHECK)' python3
CHECK_RTL := $(sort $(wildcard rtl/*.sv))

.PHONY: check-scan-part check-reset-part check-reset-top check-skew-part check-current check-current-cases check-ir \
	check-flat check-floorplan-top check-scan-top check-skew-top

# Scan shift and capture
check-scan-part: $(PART_BUILD)/place.def
	$(CHECK_SIM) scripts/scan_shift_sim.py --netlist $(CHECK_PART_NETLIST) --top $(PART) --chains 4 \
		--work $(CHECKS_DIR)/scan_part

# Control outputs after reset, RTL before netlist
check-reset-part: $(PART_BUILD)/place.def
	$(CHECK_SIM) scripts/reset_xsim.py --top $(PART) --rtl $(CHECK_RTL) --work $(CHECKS_DIR)/reset_part_rtl
	$(CHECK_SIM) scripts/reset_xsim.py --top $(PART) --netlist $(CHECK_PART_NETLIST) \
		--work $(CHECKS_DIR)/reset_part_netlist

check-reset-top: $(CHECK_TOP_NETLIST) $(PART_BUILD)/place.def
	$(CHECK_SIM) scripts/reset_xsim.py --top ppc_top --rtl $(CHECK_RTL) --work $(CHECKS_DIR)/reset_top_rtl
	$(CHECK_SIM) scripts/reset_xsim.py --top ppc_top --netlist $(CHECK_TOP_NETLIST) $(CHECK_PART_NETLIST) \
		--work $(CHECKS_DIR)/reset_top_netlist

# Clock insertion delay and skew on the routed partition, one corner a session
check-skew-part: $(PART_BUILD)/route.odb
	@mkdir -p $(CHECKS_DIR)
	INPUT_DB=$< SKEW_CORNER=slow $(call route_stage,scripts/clock_skew.tcl,$(CHECKS_DIR)/skew_part_slow.log)
	@grep "^clock_skew:" $(CHECKS_DIR)/skew_part_slow.log
	INPUT_DB=$< SKEW_CORNER=fast $(call route_stage,scripts/clock_skew.tcl,$(CHECKS_DIR)/skew_part_fast.log)
	@grep "^clock_skew:" $(CHECKS_DIR)/skew_part_fast.log

# Supply grid current density, from the sign-off runs' current reports
check-current:
	python3 scripts/current_density.py --current $(SIGNOFF_DIR)/$(PART)/ir/*.current.csv \
		--def $(PART_BUILD)/final.def --lef $(TECH_LEF) --block-lef $(SRAM_LEF)
	python3 scripts/current_density.py --current $(SIGNOFF_DIR)/ppc_top/ir/*.current.csv \
		--def $(BUILD)/ppc_top/final.def --lef $(TECH_LEF) --block-lef $(SRAM_LEF) $(PART_BUILD)/views/$(PART).lef

# The current check on a grid of our own, once within its limits and once over
check-current-cases:
	python3 scripts/current_density.py --net VDD --current tests/cases/current_pass.csv \
		--def tests/cases/current_grid.def --lef $(TECH_LEF)
	! python3 scripts/current_density.py --net VDD --current tests/cases/current_fail.csv \
		--def tests/cases/current_grid.def --lef $(TECH_LEF)

# Static drop of both levels together
check-ir:
	python3 scripts/ir_total.py $(SIGNOFF_DIR)/$(PART)/report.json $(SIGNOFF_DIR)/ppc_top/report.json

# Flat timing of the top with the partitions' own netlists and parasitics, one mode and corner a session.
# Every session runs, and the summary gathers them before the verdict.
FLAT_TOP_DIR ?= $(SIGNOFF_DIR)/$(TOP)
FLAT_PART_DIR ?= $(SIGNOFF_DIR)/$(PART)
FLAT_SDC_DIR ?= constraints
FLAT_SESSIONS := func.slow func.fast shift.slow shift.fast
FLAT_RESULTS := $(addprefix $(CHECKS_DIR)/flat/,$(addsuffix .txt,$(FLAT_SESSIONS)))

check-flat: $(KIT)/memories.mk
	@mkdir -p $(CHECKS_DIR)/flat
	@status=0; \
	for session in $(FLAT_SESSIONS); do \
		result=$(CHECKS_DIR)/flat/$$session; \
		rm -f $$result.txt; \
		( FLAT_MODE=$${session%.*} FLAT_CORNER=$${session#*.} FLAT_SUMMARY=$$result.txt \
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
