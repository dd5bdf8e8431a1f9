# Synthesis, router, simulator and equivalence tools of the make flow

SYNTH_TOOL := gatesyn
ROUTER_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# Synthesis of one level: $(call synthesize,top,rtl files,sdc,output folder,log)
# The slow standard cells come first and the macros' Liberty last.
synthesize = SYNTH_TOP=$(1) SYNTH_RTL="$(2)" SYNTH_SDC=$(3) SYNTH_OUT=$(4) \
	SYNTH_LIBS="$(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIB)" SYNTH_TECH_LEF=$(TECH_LEF) \
	SYNTH_LEFS="$(STDCELL_LEF) $(SRAM_LEF)" \
	$(SYNTH_TOOL) tools/synth.tcl > $(5) 2>&1 || { tail -30 $(5); exit 1; }

# One stage of the layout flow: $(call route_stage,script,log)
route_stage = ROUTER_SETTINGS=tools/router_settings.tcl $(ROUTER_TOOL) -exit -no_init -no_splash -threads 4 $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }

# What every layout stage reads from this folder, for the stages' content stamps
ROUTER_FILES := tools/router_settings.tcl

# Simulation: $(call simulate,file list,top,seed,log), compiled and run at once in four states
simulate = $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3) > $(4) 2>&1 || { tail -30 $(4); exit 1; }

# Four-state run of a harness that a check script writes. The script fills in {top} and {files} and reads
# the log itself. SRAM models take their functional view, and netlists run without timing.
SIM_CHECK := $(SIM_TOOL) sim -DFUNCTIONAL -nospecify --threads 4 --seed 1 --top {top} -f {files}

# Equivalence: $(call prove_equal,folder,job file,log), run in the job's own folder, since the checker
# refuses inputs in its working folder and paths through links. Only exit 0 is a proof.
prove_equal = cd $(1) && $(EQUIV_TOOL) --config $(2) > $(3) 2>&1 || { tail -30 $(3); exit 1; }

# Reference of the RTL for the checker: $(call equiv_reference,top,rtl files,outputs left out,output,log)
# The findings beside the reference list the x and undriven values that the job must know of.
equiv_reference = $(SYNTH_TOOL) ref --top $(1) $(addprefix --lib ,$(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIB)) \
	$(addprefix --remove-port ,$(3)) --findings $(4).findings -o $(4) $(2) > $(5) 2>&1 || { tail -30 $(5); exit 1; }

# Job of the partition check, filled from tools/equiv_part.yaml: $(call equiv_job,top,job file)
comma := ,
equiv_liberty = $(subst ' ','$(comma) ',$(patsubst %,'%',$(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIB)))
equiv_job = sed -e "s|@TOP@|$(1)|" -e "s|@LIBERTY@|$(equiv_liberty)|" tools/equiv_part.yaml > $(2)
