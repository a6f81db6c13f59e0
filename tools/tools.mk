# SYNTHESIS
# $(call synthesize,LEVEL): the environment names the design, its sources and constraints.
synthesize = gatesyn --run-record $(BUILD)/$(1)/synth.record.json tools/synth.tcl > $(BUILD)/$(1)/synth.log 2>&1

# LAYOUT
# One session of the layout tool on one script.
# The stage scripts call the procedures of LAYOUT_HOOKS for the tool's own settings.
LAYOUT_HOOKS := tools/layout_hooks.tcl
LAYOUT_SESSION = LAYOUT_HOOKS=$(LAYOUT_HOOKS) laypnr -threads $(THREADS) -no_splash -exit
# $(call lay_out,LEVEL,SCRIPT,LOG NAME)
lay_out = $(LAYOUT_SESSION) -log $(BUILD)/$(1)/$(3).log $(2) > /dev/null 2>&1
