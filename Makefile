BUILD := build
THREADS ?= 4
SHELL := /bin/bash
.SECONDEXPANSION:

-include tools/tools.mk
-include model/cases.mk
-include model/tile_cases.mk

.PHONY: all grid_tile grid_filter FORCE
all: grid_filter

# SOURCES
RTL_common := $(sort $(wildcard rtl/common/*.sv))
RTL_grid_tile := $(RTL_common) $(sort $(wildcard rtl/grid_tile/*.sv))
RTL_grid_filter := $(RTL_grid_tile) $(sort $(wildcard rtl/grid_filter/*.sv))
PARAMETERS_grid_tile := MERGE_LANES 2 INTERLEAVE 8
PARAMETERS_grid_filter :=
BLACKBOXES_grid_tile :=
BLACKBOXES_grid_filter := grid_tile
BLOCKS_grid_tile :=
BLOCKS_grid_filter := grid_tile

FLOW_common := $(filter-out flow/common/picture.tcl flow/common/eco_%.tcl,$(sort $(wildcard flow/common/*.tcl))) $(LAYOUT_HOOKS)
SDC_common := /opt/signoff/sdc.tcl

# CONTENT STAMPS
# A stage runs again only when the checksum of its input files or of its command differs from
# the one recorded at its last good run, so a rebuilt but unchanged netlist stops the rebuild.
# The thread count is left out of the command's checksum, since it changes no result.
# $(call stage,STAMP,INPUT FILES,COMMAND)
define stage
	@mkdir -p $(dir $(1))
	@sum=$$( { sha256sum $(2); echo '$(3)' | sed 's/THREADS=[0-9]*//g; s/-threads [0-9]*//g'; } | sha256sum | cut -c1-32 ); \
	if [ -f $(1) ] && [ "$$(cat $(1))" = "$$sum" ]; then \
	  echo "$(basename $(1)): inputs unchanged"; \
	else \
	  rm -f $(1); start=$$(date +%s); echo "$(basename $(1)): running"; \
	  if $(3); then \
	    echo "$$sum" > $(1); \
	    echo "$(basename $(1)): done in $$(( $$(date +%s) - start )) s" | tee $(basename $(1)).time; \
	  else \
	    echo "$(basename $(1)): failed, see its log"; exit 1; \
	  fi; \
	fi
endef

# Environment of every step of one level.
level_env = DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) OUT_DIR=$(BUILD)/$(1) THREADS=$(THREADS) \
  RTL_FILES="$(RTL_$(1))" PARAMETERS="$(PARAMETERS_$(1))" BLACKBOXES="$(BLACKBOXES_$(1))" \
  SDC=constraints/$(1).func.sdc

# SYNTHESIS
# The top reads the slow timing view of the placed partition.
$(BUILD)/grid_tile/synth.stamp: FORCE
	$(call stage,$@,$(RTL_grid_tile) constraints/grid_tile.*.sdc $(SDC_common) tools/synth.tcl flow/common/libraries.tcl,$(call level_env,grid_tile) $(call synthesize,grid_tile))

$(BUILD)/grid_filter/synth.stamp: $(BUILD)/grid_tile/views.stamp FORCE
	$(call stage,$@,$(RTL_grid_filter) constraints/grid_filter.*.sdc $(SDC_common) tools/synth.tcl flow/common/libraries.tcl $(BUILD)/grid_tile/grid_tile_slow.lib,$(call level_env,grid_filter) BLOCK_LIBERTY=$(BUILD)/grid_tile/grid_tile_slow.lib $(call synthesize,grid_filter))

# LAYOUT STAGES
# Each stage restarts from the database of the one before it.
$(BUILD)/%/floorplan.stamp: $(BUILD)/%/synth.stamp FORCE
	$(call stage,$@,$(BUILD)/$*/synth.v constraints/$*.*.sdc $(FLOW_common) flow/$*/setup.tcl flow/$*/floorplan.tcl flow/$*/pdn.tcl $(wildcard flow/$*/pin_order.tcl) $(foreach block,$(BLOCKS_$*),$(BUILD)/$(block)/$(block).lef $(BUILD)/$(block)/$(block)_slow.lib $(BUILD)/$(block)/$(block)_fast.lib),$(call level_env,$*) $(call lay_out,$*,flow/$*/floorplan.tcl,floorplan))

$(BUILD)/%/place.stamp: $(BUILD)/%/floorplan.stamp FORCE
	$(call stage,$@,$(BUILD)/$*/floorplan.odb constraints/$*.func.sdc $(FLOW_common) flow/$*/setup.tcl flow/$*/place.tcl $(wildcard flow/$*/trees.tcl),$(call level_env,$*) $(call lay_out,$*,flow/$*/place.tcl,place))

$(BUILD)/%/clock.stamp: $(BUILD)/%/place.stamp FORCE
	$(call stage,$@,$(BUILD)/$*/place.odb constraints/$*.func.sdc $(FLOW_common) flow/$*/setup.tcl flow/$*/clock.tcl $(wildcard flow/$*/trees.tcl),$(call level_env,$*) $(call lay_out,$*,flow/$*/clock.tcl,clock))

$(BUILD)/%/route.stamp: $(BUILD)/%/clock.stamp FORCE
	$(call stage,$@,$(BUILD)/$*/clock.odb constraints/$*.func.sdc $(FLOW_common) flow/$*/setup.tcl flow/$*/route.tcl $(wildcard flow/$*/trees.tcl),$(call level_env,$*) $(call lay_out,$*,flow/$*/route.tcl,route))

$(BUILD)/%/eco.stamp: $(BUILD)/%/route.stamp FORCE
	$(call stage,$@,$(BUILD)/$*/route.odb constraints/$*.func.sdc $(FLOW_common) flow/$*/setup.tcl flow/$*/eco.tcl $(wildcard flow/$*/trees.tcl),$(call level_env,$*) $(call lay_out,$*,flow/$*/eco.tcl,eco))

$(BUILD)/%/final.stamp: $(BUILD)/%/eco.stamp FORCE
	$(call stage,$@,$(BUILD)/$*/eco.odb constraints/$*.func.sdc $(FLOW_common) flow/$*/setup.tcl flow/$*/finish.tcl,$(call level_env,$*) $(call lay_out,$*,flow/$*/finish.tcl,final))

# PARTITION VIEWS
# Each corner's timing view is written in a session of its own, with ideal port drivers.
VIEW_STAGE := final
$(BUILD)/grid_tile/views.stamp: $(BUILD)/grid_tile/$(VIEW_STAGE).stamp FORCE
	$(call stage,$@,$(BUILD)/grid_tile/$(VIEW_STAGE).odb $(wildcard $(BUILD)/grid_tile/$(VIEW_STAGE).spef) constraints/grid_tile.func.sdc $(FLOW_common) flow/grid_tile/setup.tcl flow/grid_tile/views.tcl,$(foreach corner,slow fast typical,$(call level_env,grid_tile) VIEW_STAGE=$(VIEW_STAGE) CORNER=$(corner) $(call lay_out,grid_tile,flow/grid_tile/views.tcl,views.$(corner)) &&) true)

# GDS
# Standard cells come from the platform's GDS, the partition from its own, and the SRAMs, which
# have no layout, stay empty cells.
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
PYTHON_EXE ?= python3
GDS_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x64 fakeram7_128x64 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_CELLS := $(foreach vt,R L,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# $(call merge_gds,DESIGN,DEF,OUTPUT,BLOCK LEF FILES,BLOCK GDS FILES,LOG)
merge_gds = $(PYTHON_EXE) flow/common/merge_gds.py --design $(1) --def $(2) --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
  --allow-empty "fake.*" --output $(3) $(foreach file,$(GDS_LEF) $(4),--lef $(file)) $(foreach file,$(5) $(GDS_CELLS),--gds $(file)) > $(6) 2>&1
# The merge is a stage of its own, redone only when the content of its inputs changes.
$(BUILD)/%/gds.stamp: $(BUILD)/%/final.stamp $$(foreach block,$$(BLOCKS_$$*),$(BUILD)/$$(block)/gds.stamp) FORCE
	$(call stage,$@,$(BUILD)/$*/final.def flow/common/merge_gds.py $(GDS_LEF) $(GDS_CELLS) $(foreach block,$(BLOCKS_$*),$(BUILD)/$(block)/$(block).lef $(BUILD)/$(block)/final.gds),$(call merge_gds,$*,$(BUILD)/$*/final.def,$(BUILD)/$*/final.gds,$(foreach block,$(BLOCKS_$*),$(BUILD)/$(block)/$(block).lef),$(foreach block,$(BLOCKS_$*),$(BUILD)/$(block)/final.gds),$(BUILD)/$*/gds.log))
$(BUILD)/%/final.gds: $(BUILD)/%/gds.stamp ;

# PICTURES
# The layout tool draws none, so the open one renders the placed DEF.
$(BUILD)/%/place.png: $(BUILD)/%/place.stamp flow/common/picture.tcl
	DESIGN=$* BUILD_DIR=$(BUILD)/$* STAGE=place QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/common/picture.tcl > $(BUILD)/$*/picture.log 2>&1

# LEVEL TARGETS
STEPS := synth floorplan place clock route eco final
$(foreach level,grid_tile grid_filter,$(foreach step,$(STEPS),$(eval $(level)-$(step): $(BUILD)/$(level)/$(step).stamp)))
grid_tile-views: $(BUILD)/grid_tile/views.stamp
%-gds: $(BUILD)/%/final.gds ;
grid_tile: grid_tile-final grid_tile-views grid_tile-gds
grid_filter: grid_filter-final grid_filter-gds
%-picture: $(BUILD)/%/place.png ;
.PHONY: $(foreach level,grid_tile grid_filter,$(foreach step,$(STEPS),$(level)-$(step))) grid_tile-views

clean-%:
	rm -rf $(BUILD)/$*

.SECONDARY:
FORCE:

# CHECKS
# The routed database of each level is held to its constraints, macros, supplies, wires, router
# markers and slack, one line a check. The top is built on the partition's views, so the partition
# goes on to its final stage first. The top goes on to its final stage too, since flat timing and
# the clock report read both levels' final databases and parasitics.
ci-flow: THREADS = 8
ci-flow: $(BUILD)/grid_tile/eco.stamp $(BUILD)/grid_filter/eco.stamp $(BUILD)/grid_filter/final.stamp
	@status=0; for level in grid_tile grid_filter; do \
	  DESIGN=$$level STAGE=eco BUILD_DIR=$(BUILD)/$$level THREADS=$(THREADS) $(LAYOUT_SESSION) scripts/route_check.tcl 2>&1 \
	    | grep -E '^(PASS|FAIL|PENDING) |^route check' | tee $(BUILD)/$$level/route_check.rpt; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	done; exit $$status
.PHONY: ci-flow

# FLOORPLAN
# The placed database is held to every floorplan target, and the final one to utilization too.
floorplan_check = DESIGN=$(1) STAGE_NAME=$(2) STAGE_DB=$(3) $(LAYOUT_SESSION) scripts/floorplan_check.tcl 2>&1 \
  | grep -v '^read \|generated-by' | tee $(4); test $${PIPESTATUS[0]} -eq 0
check-%: $(BUILD)/%/place.stamp $(BUILD)/%/final.stamp
	@status=0; \
	$(call floorplan_check,$*,placed,$(BUILD)/$*/place.odb,$(BUILD)/$*/floorplan_check.rpt) || status=1; \
	$(call floorplan_check,$*,final,$(BUILD)/$*/final.odb,$(BUILD)/$*/floorplan_check.final.rpt) || status=1; \
	exit $$status

# OWN CHECKS
include tools/checks.mk
include scripts/checks.mk
include scripts/timing.mk
include scripts/ir_pins.mk
include scripts/spares.mk
include scripts/ci.mk

# B0 RESPIN AND HAND-OFF VIEWS
-include eco/eco.mk
-include scripts/b0.mk
-include scripts/views.mk
include scripts/signoff.mk
