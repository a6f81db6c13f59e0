# SYNTHESIS
# $(call synthesize,LEVEL): the environment names the design, its sources and constraints.
synthesize = gatesyn --run-record $(BUILD)/$(1)/synth.record.json tools/synth.tcl > $(BUILD)/$(1)/synth.log 2>&1

# LAYOUT
# One session of the layout tool on one script.
LAYOUT_SESSION = laypnr -threads $(THREADS) -no_splash -exit
# $(call lay_out,LEVEL,SCRIPT,LOG NAME)
lay_out = $(LAYOUT_SESSION) -log $(BUILD)/$(1)/$(3).log $(2) > /dev/null 2>&1
