# OWN CHECKS
# Scan shift and equivalence read the netlist of CHECK_STAGE, the four-state reset run reads the RTL.
CHECK_STAGE ?= place
CHECK_THREADS ?= 3

.PHONY: own-checks
own-checks: scan-shift-grid_tile scan-shift-grid_filter reset-x equivalence-grid_tile equivalence-grid_filter

# KIT VIEWS
KIT_MODELS := /opt/orfs/flow/platforms/asap7/verilog/stdcell
CELL_MODELS := $(addprefix $(KIT_MODELS)/asap7sc7p5t_,INVBUF_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v \
  AO_RVT_TT_201020.v OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v)
MACRO_MODELS := $(sort $(wildcard macros/*.sv))

# The slow views of the cells and SRAMs give the functions, as in synthesis.
KIT_LIBERTY := /opt/orfs/flow/platforms/asap7/lib/NLDM
CHECK_LIBERTY := $(foreach vt,RVT LVT,$(addprefix $(KIT_LIBERTY)/asap7sc7p5t_,INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
  SEQ_$(vt)_SS_nldm_220123.lib)) $(addprefix $(KIT_LIBERTY)/,fakeram_256x64.lib fakeram7_128x64.lib fakeregfile_128x64.lib)

# The kit has simulation models of its RVT cells only. The LVT cells have the same functions,
# so a copy of the models under LVT names is made in the build folder.
$(BUILD)/cells/asap7_lvt.v: $(CELL_MODELS)
	@mkdir -p $(dir $@)
	cat $^ | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' | awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' > $@

# NETLISTS
# Taps, fillers and decaps are left out of the written netlist.
CHECK_NETLIST_grid_tile = $(BUILD)/grid_tile/checks/$(CHECK_STAGE).v
CHECK_NETLIST_grid_filter = $(BUILD)/grid_filter/checks/$(CHECK_STAGE).v

$(BUILD)/%/checks/$(CHECK_STAGE).v: $(BUILD)/%/$(CHECK_STAGE).stamp scripts/write_netlist.tcl
	@mkdir -p $(dir $@)
	DESIGN=$* BUILD_DIR=$(BUILD)/$* THREADS=$(CHECK_THREADS) STAGE=$(CHECK_STAGE) NETLIST=$@ \
	  $(call write_netlist,$(BUILD)/$*/checks/netlist.log,scripts/write_netlist.tcl)

# SCAN SHIFT
# The top runs flat with the four partitions' netlists, so every top chain is shifted through the
# partition chains that it contains. Expected lengths come from the chain reports in the logs of
# the stages up to CHECK_STAGE.
SCAN_DEFINE_grid_tile = GRID_TILE
SCAN_DEFINE_grid_filter = GRID_FILTER
SCAN_NETLISTS_grid_tile = $(CHECK_NETLIST_grid_tile)
SCAN_NETLISTS_grid_filter = $(CHECK_NETLIST_grid_filter) $(CHECK_NETLIST_grid_tile)

scan-shift-grid_tile: $(SCAN_NETLISTS_grid_tile)
scan-shift-grid_filter: $(SCAN_NETLISTS_grid_filter)
scan-shift-%: $(BUILD)/cells/asap7_lvt.v FORCE
	@folder=$(BUILD)/$*/scan_shift; log=$$folder/$(CHECK_STAGE).log; mkdir -p $$folder; start=$$(date +%s); \
	python3 scripts/scan_shift/chain_lengths.py --level $* --build $(BUILD) --stage $(CHECK_STAGE) > $$folder/lengths.f \
	  || { echo "scan shift $* $(CHECK_STAGE): FAIL, no chain lengths"; exit 1; }; \
	$(call simulate_netlist,$$log,$(call simulator_define,$(SCAN_DEFINE_$*)) \
	  scripts/scan_shift/scan_shift_tb.sv $(SCAN_NETLISTS_$*) $(MACRO_MODELS) \
	  $(call simulator_library,$(CELL_MODELS) $(BUILD)/cells/asap7_lvt.v) -f $$folder/lengths.f \
	  $(call simulator_top,scan_shift_tb)); status=$$?; \
	grep -E '^(scan chain|SCAN)' $$log; \
	if [ $$status -eq 0 ] && [ "$$(grep -c '^SCAN PASS' $$log)" -eq 1 ] && ! grep -q 'SCAN FAIL' $$log; then \
	  echo "scan shift $* $(CHECK_STAGE): pass in $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -n 20 $$log; echo "scan shift $* $(CHECK_STAGE): FAIL in $$(( $$(date +%s) - start )) s"; exit 1; \
	fi

# FOUR-STATE RESET
# Three orders of the resets at power-up, each followed by both resets alone in mid-traffic.
RESET_ORDERS := both core apb

reset-x: FORCE
	@folder=$(BUILD)/grid_filter/reset_x; mkdir -p $$folder; failed=0; \
	for order in $(RESET_ORDERS); do \
	  log=$$folder/$$order.log; start=$$(date +%s); \
	  $(call simulate,$$log,scripts/reset_x/reset_x_tb.sv $(RTL_grid_filter) $(MACRO_MODELS) \
	    $(call simulator_library,$(KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v) \
	    $(call simulator_top,reset_x_tb) $(call simulator_seed,1) +first=$$order); status=$$?; \
	  grep -E '^(reset_x|RESET X)' $$log; \
	  if [ $$status -eq 0 ] && [ "$$(grep -c "^RESET X PASS first=$$order" $$log)" -eq 1 ] && ! grep -q 'RESET X FAIL' $$log; then \
	    echo "reset x $$order: pass in $$(( $$(date +%s) - start )) s"; \
	  else \
	    tail -n 20 $$log; echo "reset x $$order: FAIL in $$(( $$(date +%s) - start )) s"; failed=1; \
	  fi; \
	done; exit $$failed

# EQUIVALENCE
# The last netlist of each level against its RTL. At the top the partition is a black box, read
# from its slow view as in synthesis and compared at its pins. Synthesis runs again to leave its
# inner stages as hints, which the checker does not take on trust. The scan outputs are taken off
# a copy of the netlist, as off the reference.
EQUIVALENCE_BOXES_grid_tile :=
EQUIVALENCE_BOXES_grid_filter := grid_tile
EQUIVALENCE_SOURCES_grid_tile = $(RTL_grid_tile)
EQUIVALENCE_SOURCES_grid_filter = $(RTL_grid_filter)
EQUIVALENCE_SYNTHESIS_grid_tile :=
EQUIVALENCE_SYNTHESIS_grid_filter = BLOCK_LIBERTY=$(BUILD)/grid_tile/grid_tile_slow.lib

equivalence-grid_tile: $(CHECK_NETLIST_grid_tile)
equivalence-grid_filter: $(CHECK_NETLIST_grid_filter)
equivalence-%: FORCE
	@folder=$$(readlink -f $(BUILD))/$*/equivalence; rm -rf $$folder; mkdir -p $$folder/inputs/synthesis; start=$$(date +%s); \
	$(call equivalence_reference,$*,$$folder/inputs/ref.v,$(CHECK_LIBERTY),$(EQUIVALENCE_BOXES_$*),$(EQUIVALENCE_SOURCES_$*)) \
	  || { tail -n 20 $$folder/inputs/ref.v.log; echo "equivalence $*: FAIL, no reference"; exit 1; }; \
	$(call level_env,$*) $(EQUIVALENCE_SYNTHESIS_$*) OUT_DIR=$$folder/inputs/synthesis THREADS=$(CHECK_THREADS) \
	  STAGES_DIR=$$folder/inputs/stages $(call synthesis_stages,$$folder/inputs/synthesis/synth.log) \
	  || { tail -n 20 $$folder/inputs/synthesis/synth.log; echo "equivalence $*: FAIL, no hints"; exit 1; }; \
	cmp -s $$folder/inputs/synthesis/synth.v $(BUILD)/$*/synth.v \
	  || echo "equivalence $*: note, the hints come from a netlist that differs from $(BUILD)/$*/synth.v"; \
	for box in $(EQUIVALENCE_BOXES_$*); do \
	  cp $(BUILD)/$$box/$${box}_slow.lib $$folder/inputs/$$box.lib || { echo "equivalence $*: FAIL, no view of $$box"; exit 1; }; \
	done; \
	python3 scripts/remove_ports.py $(CHECK_NETLIST_$*) $$folder/inputs/net.v --module $* --port scan_out \
	  || { echo "equivalence $*: FAIL, no netlist copy"; exit 1; }; \
	( $(call equivalence_check,$*,$$folder) ); status=$$?; \
	$(call equivalence_verdict,$$folder); \
	if [ $$status -eq 0 ]; then \
	  echo "equivalence $* $(CHECK_STAGE): pass in $$(( $$(date +%s) - start )) s"; \
	else \
	  echo "equivalence $* $(CHECK_STAGE): FAIL, exit $$status in $$(( $$(date +%s) - start )) s"; exit 1; \
	fi
