# B0 RESPIN
# Each level's B0 database is its routed A0 database with spare cells rewired to the changed
# cones and the touched nets routed again. The steps read whichever A0 final stage make has
# built, and write the files of that stage again under $(B0_DIR)/LEVEL.
include tools/b0.mk

B0_DIR ?= $(BUILD)/b0
B0_LEVELS := grid_tile grid_filter
B0_BUILD := $(patsubst $(BUILD)/%,%,$(B0_DIR))

# B0 waits for A0's final stage. A0_FINAL=final.odb takes the A0 databases as they stand,
# without bringing A0 up to date first.
A0_FINAL ?= final.stamp

# Logic spares that a patch may take. Select inverters stay with their AO22, and the spare
# flops are not needed, since neither change adds a register.
B0_SPARE_CELLS := INVx1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R

# The top's B0 reads the B0 partition's views and layout.
B0_BLOCK_VIEWS_grid_filter = $(B0_DIR)/grid_tile
B0_BLOCK_STAMP_grid_filter = $(B0_DIR)/grid_tile/views.stamp
B0_BLOCK_LIBERTY_grid_filter = $(B0_DIR)/grid_tile/grid_tile_slow.lib
B0_BLOCK_GDS_grid_filter = $(B0_DIR)/grid_tile/final.gds
B0_BLOCK_LEF_grid_filter = $(B0_DIR)/grid_tile/grid_tile.lef

b0_env = DESIGN=$(1) BUILD_DIR=$(B0_DIR)/$(1) THREADS=$(THREADS) $(if $(B0_BLOCK_VIEWS_$(1)),BLOCK_VIEWS=$(B0_BLOCK_VIEWS_$(1)))

# SYNTHESIS OF THE PATCHED RTL
$(foreach level,$(B0_LEVELS),$(B0_DIR)/$(level)/synth.stamp): $(B0_DIR)/%/synth.stamp: $(B0_RTL_STAMP) $$(B0_BLOCK_STAMP_$$*) FORCE
	$(call stage,$@,$(RTL_B0_$*) constraints/$*.*.sdc $(SDC_common) tools/synth.tcl flow/common/libraries.tcl $(B0_BLOCK_LIBERTY_$*),$(call level_env,$*) OUT_DIR=$(B0_DIR)/$* RTL_FILES="$(RTL_B0_$*)" $(if $(B0_BLOCK_LIBERTY_$*),BLOCK_LIBERTY=$(B0_BLOCK_LIBERTY_$*)) $(call synthesize,$(B0_BUILD)/$*))

# PATCH
# The changed registers are found by comparing the A0 routed netlist with the B0 one register by
# register. Their B0 cones are cut where a net equals one that A0 has. A first pass lists every A0
# net that could stand for each leaf; the A0 routed database, timed at the slow corner, gives their
# arrivals and the changed registers' required times; the second pass reads for each leaf the net
# that comes first and writes the mapping's constraints from those times. The cones are then mapped
# onto spare masters and written as a plan for the layout session.
B0_CONES = python3 flow/common/eco_cones.py
b0_liberty = $(foreach file,$(CHECK_LIBERTY) $(B0_BLOCK_LIBERTY_$(1)),--liberty $(file))
B0_A0_VIEWS_grid_filter = $(BUILD)/grid_tile
B0_A0_LIBERTY_grid_filter = $(BUILD)/grid_tile/grid_tile_slow.lib
b0_cones = $(B0_CONES) patch --top $(1) --old $(BUILD)/$(1)/final.v --new $(B0_DIR)/$(1)/synth.v $(call b0_liberty,$(1)) \
    --inserted "scan_out*"
b0_arrivals = DESIGN=$(1) BUILD_DIR=$(B0_DIR)/$(1) THREADS=$(THREADS) $(if $(B0_A0_VIEWS_$(1)),BLOCK_VIEWS=$(B0_A0_VIEWS_$(1))) \
  CORNER=slow STAGE_DB=$(BUILD)/$(1)/final.odb STAGE_SPEF=$(BUILD)/$(1)/final.spef \
  CANDIDATES=$(B0_DIR)/$(1)/eco/candidates.txt ARRIVALS=$(B0_DIR)/$(1)/eco/arrivals.txt \
  $(call lay_out,$(B0_BUILD)/$(1),flow/common/eco_arrivals.tcl,arrivals)
b0_patch = mkdir -p $(B0_DIR)/$(1)/eco && rm -f $(B0_DIR)/$(1)/eco/patch* $(B0_DIR)/$(1)/eco/cones.* $(B0_DIR)/$(1)/eco/first.* \
    $(B0_DIR)/$(1)/eco/candidates.txt $(B0_DIR)/$(1)/eco/arrivals.txt $(B0_DIR)/$(1)/eco/plan.tcl && \
  $(call b0_cones,$(1)) --candidates $(B0_DIR)/$(1)/eco/candidates.txt --verilog $(B0_DIR)/$(1)/eco/first.v \
    --ports $(B0_DIR)/$(1)/eco/first.ports --report $(B0_DIR)/$(1)/eco/first.rpt > $(B0_DIR)/$(1)/eco/cones.log 2>&1 && \
  $(call b0_arrivals,$(1)) && \
  $(call b0_cones,$(1)) --arrivals $(B0_DIR)/$(1)/eco/arrivals.txt --sdc $(B0_DIR)/$(1)/eco/patch.sdc \
    --verilog $(B0_DIR)/$(1)/eco/patch.v --ports $(B0_DIR)/$(1)/eco/patch.ports --report $(B0_DIR)/$(1)/eco/cones.rpt >> $(B0_DIR)/$(1)/eco/cones.log 2>&1 && \
  $(call map_patch,$(B0_DIR)/$(1)/eco/patch.v,$(B0_DIR)/$(1)/eco/patch_mapped.v,$(B0_SPARE_CELLS),$(B0_DIR)/$(1)/eco/patch.sdc) && \
  $(B0_CONES) plan --mapped $(B0_DIR)/$(1)/eco/patch_mapped.v --ports $(B0_DIR)/$(1)/eco/patch.ports \
    $(call b0_liberty,$(1)) $(foreach cell,$(B0_SPARE_CELLS),--spare $(cell)) --output $(B0_DIR)/$(1)/eco/plan.tcl >> $(B0_DIR)/$(1)/eco/cones.log 2>&1

$(foreach level,$(B0_LEVELS),$(B0_DIR)/$(level)/patch.stamp): $(B0_DIR)/%/patch.stamp: $(BUILD)/%/$(A0_FINAL) $(B0_DIR)/%/synth.stamp FORCE
	$(call stage,$@,$(BUILD)/$*/final.v $(BUILD)/$*/final.odb $(BUILD)/$*/final.spef $(B0_DIR)/$*/synth.v flow/common/eco_cones.py \
	  flow/common/eco_arrivals.tcl $(FLOW_common) flow/$*/setup.tcl flow/$*/b0.tcl constraints/$*.func.sdc tools/eco_map.tcl \
	  flow/common/libraries.tcl $(B0_BLOCK_LIBERTY_$*) $(B0_A0_LIBERTY_$*),$(call b0_patch,$*))

# LAYOUT ECO
# At the top the router moved the wires of some hundred other nets to clear the markers round
# the touched ones. There the touched nets are routed in a scratch session that holds every
# other wire, and their wires are then copied into the patched database.
B0_HELD_ROUTE := grid_filter
B0_ECO_SCRIPTS := flow/common/eco_b0.tcl flow/common/eco_b0_route.tcl flow/common/eco_b0_splice.tcl flow/common/eco_wires.tcl
b0_layout = $(call b0_env,$(1)) A0_DB=$(BUILD)/$(1)/final.odb $(if $(filter $(1),$(B0_HELD_ROUTE)), \
  ECO_ROUTE=held $(call lay_out,$(B0_BUILD)/$(1),flow/common/eco_b0.tcl,eco) && \
  $(call b0_env,$(1)) $(call lay_out,$(B0_BUILD)/$(1),flow/common/eco_b0_route.tcl,route) && \
  $(call b0_env,$(1)) $(call lay_out,$(B0_BUILD)/$(1),flow/common/eco_b0_splice.tcl,final), \
  $(call lay_out,$(B0_BUILD)/$(1),flow/common/eco_b0.tcl,final))

$(foreach level,$(B0_LEVELS),$(B0_DIR)/$(level)/b0.stamp): $(B0_DIR)/%/b0.stamp: $(B0_DIR)/%/patch.stamp FORCE
	$(call stage,$@,$(BUILD)/$*/final.odb $(B0_DIR)/$*/eco/plan.tcl constraints/$*.func.sdc $(FLOW_common) $(B0_ECO_SCRIPTS) flow/$*/setup.tcl flow/$*/b0.tcl $(B0_BLOCK_LIBERTY_$*) $(B0_BLOCK_LEF_$*),$(call b0_layout,$*))

# PARTITION VIEWS
# Written from the B0 partition as the A0 ones are, for the top's B0.
$(B0_DIR)/grid_tile/views.stamp: $(B0_DIR)/grid_tile/b0.stamp FORCE
	$(call stage,$@,$(B0_DIR)/grid_tile/final.odb $(B0_DIR)/grid_tile/final.spef constraints/grid_tile.func.sdc $(FLOW_common) flow/grid_tile/setup.tcl flow/grid_tile/views.tcl,$(foreach corner,slow fast typical,$(call b0_env,grid_tile) VIEW_STAGE=final CORNER=$(corner) $(call lay_out,$(B0_BUILD)/grid_tile,flow/grid_tile/views.tcl,views.$(corner)) &&) true)

# GDS
# The merge is a stage of its own, redone only when the content of its inputs changes.
B0_BLOCK_GDS_STAMP_grid_filter = $(B0_DIR)/grid_tile/gds.stamp
$(foreach level,$(B0_LEVELS),$(B0_DIR)/$(level)/gds.stamp): $(B0_DIR)/%/gds.stamp: $(B0_DIR)/%/b0.stamp $$(B0_BLOCK_GDS_STAMP_$$*) FORCE
	$(call stage,$@,$(B0_DIR)/$*/final.def flow/common/merge_gds.py $(GDS_LEF) $(GDS_CELLS) $(B0_BLOCK_LEF_$*) $(B0_BLOCK_GDS_$*),$(call merge_gds,$*,$(B0_DIR)/$*/final.def,$(B0_DIR)/$*/final.gds,$(B0_BLOCK_LEF_$*),$(B0_BLOCK_GDS_$*),$(B0_DIR)/$*/gds.log))
$(foreach level,$(B0_LEVELS),$(B0_DIR)/$(level)/final.gds): $(B0_DIR)/%/final.gds: $(B0_DIR)/%/gds.stamp ;

# TIMING OF THE CHANGED REGISTERS
# Each database is timed one corner a session: setup at the slow corner, hold at the fast one.
B0_TIMING_CASES := a0.slow a0.fast b0.slow b0.fast
b0_database = $(if $(filter a0,$(1)),$(BUILD)/$(2),$(B0_DIR)/$(2))
b0_timing = $(foreach case,$(B0_TIMING_CASES),$(call b0_env,$(1)) CORNER=$(lastword $(subst ., ,$(case))) \
  STAGE_DB=$(call b0_database,$(firstword $(subst ., ,$(case))),$(1))/final.odb \
  STAGE_SPEF=$(call b0_database,$(firstword $(subst ., ,$(case))),$(1))/final.spef \
  PLAN=$(B0_DIR)/$(1)/eco/plan.tcl REPORT=$(B0_DIR)/$(1)/eco/timing.$(case).rpt \
  $(call lay_out,$(B0_BUILD)/$(1),flow/common/eco_timing.tcl,timing.$(case)) &&) true

$(foreach level,$(B0_LEVELS),$(B0_DIR)/$(level)/timing.stamp): $(B0_DIR)/%/timing.stamp: $(B0_DIR)/%/b0.stamp FORCE
	$(call stage,$@,$(BUILD)/$*/final.odb $(B0_DIR)/$*/final.odb $(B0_DIR)/$*/eco/plan.tcl constraints/$*.func.sdc flow/common/eco_timing.tcl flow/$*/b0.tcl,$(call b0_timing,$*))
	@grep -H '^endpoint' $(foreach case,$(B0_TIMING_CASES),$(B0_DIR)/$*/eco/timing.$(case).rpt)

# BASE LAYERS
# Every GDS layer below V1 must be the same in B0 as in A0. The layers from V1 up are named by
# their numbers in the kit's layer map (M2 to M9 and V1 to V8).
B0_UPPER_LAYERS := 20,21,25,30,35,40,45,50,55,60,65,70,75,80,85,90
b0_xor = $(PYTHON_EXE) scripts/base_xor.py compare --reference $(BUILD)/$(1)/final.gds --candidate $(2) --top $(1) \
  --upper $(B0_UPPER_LAYERS) --threads $(THREADS) --report $(3)

$(foreach level,$(B0_LEVELS),base-xor-$(level)): base-xor-%: $(B0_DIR)/%/final.gds $(if $(filter final.stamp,$(A0_FINAL)),$(BUILD)/%/final.gds)
	$(call b0_xor,$*,$(B0_DIR)/$*/final.gds,$(B0_DIR)/$*/base_xor.rpt)

# The comparison must fail on a copy of the B0 GDS in which one NAND2 is moved by one site.
$(foreach level,$(B0_LEVELS),base-xor-fault-$(level)): base-xor-fault-%: $(B0_DIR)/%/final.gds $(if $(filter final.stamp,$(A0_FINAL)),$(BUILD)/%/final.gds)
	@mkdir -p $(B0_DIR)/$*/xor_fault
	$(PYTHON_EXE) scripts/base_xor.py move --input $(B0_DIR)/$*/final.gds --top $* --cell NAND2x1_ASAP7_75t_R --dx 0.054 \
	  --output $(B0_DIR)/$*/xor_fault/moved.gds
	@if $(call b0_xor,$*,$(B0_DIR)/$*/xor_fault/moved.gds,$(B0_DIR)/$*/xor_fault/base_xor.rpt); then \
	  echo "base-xor-fault $*: FAIL, the moved cell was not seen"; exit 1; \
	else \
	  echo "base-xor-fault $*: pass, the moved cell was seen"; \
	fi

# EQUIVALENCE
# The A0 levels' check runs again in a make of its own, whose build folder is the B0 folder, on
# the B0 netlist and the patched RTL. The partition's B0 view then stands for it at the top, and
# the hints come from the synthesis of the patched RTL.
$(foreach level,$(B0_LEVELS),$(B0_DIR)/$(level)/checks/final.v): $(B0_DIR)/%/checks/final.v: $(B0_DIR)/%/b0.stamp scripts/write_netlist.tcl
	@mkdir -p $(dir $@)
	DESIGN=$* BUILD_DIR=$(B0_DIR)/$* THREADS=$(CHECK_THREADS) STAGE=final NETLIST=$@ \
	  $(call write_netlist,$(B0_DIR)/$*/checks/netlist.log,scripts/write_netlist.tcl)

$(foreach level,$(B0_LEVELS),equivalence-b0-$(level)): equivalence-b0-%: $(B0_DIR)/%/checks/final.v $(B0_DIR)/%/synth.stamp FORCE
	@$(MAKE) --no-print-directory equivalence-$* BUILD=$(B0_DIR) CHECK_STAGE=b0 CHECK_NETLIST_$*=$(B0_DIR)/$*/checks/final.v \
	  RTL_grid_tile="$(RTL_B0_grid_tile)" RTL_grid_filter="$(RTL_B0_grid_filter)" THREADS=$(THREADS)

# UTILIZATION
# The B0 final database of each level is held to the A0 targets.
$(foreach level,$(B0_LEVELS),check-b0-$(level)): check-b0-%: $(B0_DIR)/%/b0.stamp
	@$(call floorplan_check,$*,b0-final,$(B0_DIR)/$*/final.odb,$(B0_DIR)/$*/floorplan_check.rpt)
check-b0: $(foreach level,$(B0_LEVELS),check-b0-$(level))

# LEVEL TARGETS
$(foreach level,$(B0_LEVELS),$(eval $(level)-b0: $(B0_DIR)/$(level)/b0.stamp $(B0_DIR)/$(level)/final.gds))
$(foreach level,$(B0_LEVELS),$(eval $(level)-b0-timing: $(B0_DIR)/$(level)/timing.stamp))
grid_tile-b0: $(B0_DIR)/grid_tile/views.stamp
equivalence-b0: $(foreach level,$(B0_LEVELS),equivalence-b0-$(level))
base-xor: $(foreach level,$(B0_LEVELS),base-xor-$(level))
base-xor-fault: $(foreach level,$(B0_LEVELS),base-xor-fault-$(level))
.PHONY: $(foreach level,$(B0_LEVELS),$(level)-b0 $(level)-b0-timing equivalence-b0-$(level) base-xor-$(level) base-xor-fault-$(level))
.PHONY: equivalence-b0 base-xor base-xor-fault check-b0 $(foreach level,$(B0_LEVELS),check-b0-$(level))

# LEAF LOADS
# The arrival at each leaf's driver in B0 against A0, both at SS, set beside the load allowance
# that the leaf choice counts: the spare's load slows the driver's other loads by that much.
$(foreach level,$(B0_LEVELS),b0-leaf-delay-$(level)): b0-leaf-delay-%: $(B0_DIR)/%/b0.stamp
	awk -F'\t' '$$1 == "leaf" { print "net\t" $$3 }' $(B0_DIR)/$*/eco/patch.ports > $(B0_DIR)/$*/eco/leaves.txt
	$(call b0_env,$*) CORNER=slow STAGE_DB=$(B0_DIR)/$*/final.odb STAGE_SPEF=$(B0_DIR)/$*/final.spef \
	  CANDIDATES=$(B0_DIR)/$*/eco/leaves.txt ARRIVALS=$(B0_DIR)/$*/eco/leaves.b0.txt \
	  $(call lay_out,$(B0_BUILD)/$*,flow/common/eco_arrivals.tcl,leaf_delay)
	python3 scripts/leaf_delay.py --top $* --ports $(B0_DIR)/$*/eco/patch.ports --old $(BUILD)/$*/final.v \
	  $(call b0_liberty,$*) --a0 $(B0_DIR)/$*/eco/arrivals.txt --b0 $(B0_DIR)/$*/eco/leaves.b0.txt | tee $(B0_DIR)/$*/eco/leaf_delay.rpt
b0-leaf-delay: $(foreach level,$(B0_LEVELS),b0-leaf-delay-$(level))
.PHONY: b0-leaf-delay $(foreach level,$(B0_LEVELS),b0-leaf-delay-$(level))
