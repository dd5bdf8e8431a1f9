# Project checks that the sign-off command leaves to the project

CHECKS_DIR := $(BUILD)/checks
SIGNOFF_DIR := $(BUILD)/signoff
CHECK_PART_NETLIST ?= $(PART_BUILD)/place.v
CHECK_TOP_NETLIST ?= $(BUILD)/ppc_top/synth/ppc_top.v
CHECK_SIM = SIM_CHECK='$(SIM_CHECK)' python3
CHECK_RTL := $(sort $(wildcard rtl/*.sv))

.PHONY: check-scan-part check-reset-part check-reset-top check-skew-part check-current check-current-cases check-ir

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
