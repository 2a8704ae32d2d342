# Tool commands of the flow

THREADS := 4

# Run synthesis: $(call synthesize,top,folder,rtl,black boxes,parameters,sdc,macro libraries)
synthesize = mkdir -p $(2) && \
	SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_RTL="$(3)" SYNTH_BLACKBOX="$(4)" SYNTH_PARAMETERS="$(5)" \
	SYNTH_SDC=$(6) SYNTH_MACRO_LIBS="$(7)" SYNTH_THREADS=$(THREADS) \
	gatesyn tools/synth.tcl > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }

# Run a layout script: $(call layout,script,results,reports,log)
layout = mkdir -p $(2) $(3) $(dir $(4)) && \
	FLOW_RESULTS=$(2) FLOW_REPORTS=$(3) laypnr -threads $(THREADS) -no_splash -exit $(1) > $(4) 2>&1 || \
	{ tail -20 $(4); exit 1; }

# Time a saved stage in one mode: $(call time_stage,database,sdc,report,block libraries,1 behind a clock tree,parasitics)
time_stage = TIMING_DB=$(1) TIMING_SDC=$(2) TIMING_REPORT=$(3) TIMING_LIBS="$(4)" TIMING_CLOCK_TREE=$(or $(5),0) TIMING_SPEF=$(6) \
	laypnr -threads $(THREADS) -no_splash -exit flow/common/timing.tcl > $(3:.rpt=.log) 2>&1 || \
	{ tail -20 $(3:.rpt=.log); exit 1; }

# Hold the reports of a placed level to the checks of CI: $(call flow_checks,reports)
flow_checks = sh tools/hooks/flow_checks.sh $(1)

# Prove a netlist equal to the RTL: $(call prove,top,folder,rtl,netlist,stages,macro libraries)
prove = sh tools/hooks/prove.sh $(1) $(2) "$(3)" $(4) $(5) "$(6)" $(THREADS)

# Prove a mutant of the RTL equal to the original from reset, the named inputs held at 0:
# $(call mutant_proof,name,patch,unit,folder,harness,budget,held inputs[,relation])
mutant_proof = sh tools/hooks/mutant_proof.sh $(1) $(2) $(3) $(4) $(5) $(THREADS) $(6) "$(7)" $(8)

# Relation between the lane without the reset of hash bit 136 and the original, for the proof of that mutant
HASH_BITS_RELATION := tools/hints/hash_bits.lec
