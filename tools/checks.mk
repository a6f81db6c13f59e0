# SIMULATION
# $(call simulate,LOG,ARGUMENTS): one four-state run that exits non-zero on $error.
simulate = poppy sim --threads $(CHECK_THREADS) $(2) > $(1) 2>&1
# Netlists run with specify blocks off, so every cell has zero delay.
simulate_netlist = $(call simulate,$(1),-nospecify $(2))
simulator_library = $(foreach file,$(1),-v $(file))
simulator_define = -D $(1)
simulator_top = --top $(1)
simulator_seed = --seed $(1)

# LAYOUT
# $(call write_netlist,LOG,SCRIPT): one session of the layout tool on a script of the checks.
write_netlist = laypnr -threads $(CHECK_THREADS) -no_splash -exit -log $(1) $(2) > /dev/null 2>&1

# EQUIVALENCE
# $(call equivalence_reference,LEVEL,OUTPUT,LIBERTY,BLACK BOXES,SOURCES): the RTL written as a
# flat reference, without the scan outputs that only the netlist has.
equivalence_reference = gatesyn ref --top $(1) $(foreach file,$(3),--lib $(file)) \
  $(foreach box,$(4),--blackbox $(box)) --remove-port scan_out \
  --findings $(2).findings -o $(2) $(5) > $(2).log 2>&1

# $(call synthesis_stages,LOG): the flow's synthesis again, with its inner stages as hints.
synthesis_stages = gatesyn tools/eqcheck/stages.tcl > $(1) 2>&1

# $(call equivalence_check,LEVEL,FOLDER): the checker runs inside the resolved folder with its
# inputs one folder below, because it refuses symbolic links and inputs beside its job.
equivalence_check = cd $(2) && eqcheck --config $(CURDIR)/tools/eqcheck/$(1).yaml > eqcheck.out 2>&1
equivalence_verdict = grep -v 'the search is at work' $(1)/eqcheck.out | sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] //' | tail -n 12; \
  python3 -c "import json; print('checker wall time', round(json.load(open('$(1)/report.json'))['resources']['wall_s']), 's')" 2>/dev/null
