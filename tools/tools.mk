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
route_stage = $(ROUTER_TOOL) -exit -no_init -no_splash -threads 4 $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }

# Simulation: $(call simulate,file list,top,seed,log), compiled and run at once in four states
simulate = $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3) > $(4) 2>&1 || { tail -30 $(4); exit 1; }

# Equivalence: $(call prove_equal,folder,job file,log), run in the job's own folder, since the checker
# refuses inputs in its working folder and paths through links. Only exit 0 is a proof.
prove_equal = cd $(1) && $(EQUIV_TOOL) --config $(2) > $(3) 2>&1 || { tail -30 $(3); exit 1; }
