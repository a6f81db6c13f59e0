# DROP AT THE PARTITION PINS
# The top's static drop from the bumps to the partitions' supply pins and its own cells, with each
# partition's current spread over its pins by its own current map. The layout session writes the
# supply networks of the final database, and the solver loads the partitions and judges the drop.
# It stands in for the sign-off's drop check of the top, which loads each partition at one point.
IR_PINS_THREADS ?= 4
IR_PINS_PARTITION_RUN ?= $(BUILD)/signoff/grid_tile
IR_PINS_TOP_RUN ?= $(BUILD)/signoff/grid_filter

.PHONY: ir-pins
ir-pins: FORCE
	@folder=$(BUILD)/grid_filter/ir_pins; rm -rf $$folder; mkdir -p $$folder; start=$$(date +%s); \
	REPORT_DIR=$$folder TOP_RUN=$(IR_PINS_TOP_RUN) BUILD_DIR=$(BUILD)/grid_filter THREADS=$(IR_PINS_THREADS) \
	  $(LAYOUT_SESSION) scripts/ir_pins.tcl > $$folder/network.log 2>&1; status=$$?; \
	grep '^ir pins' $$folder/network.log; \
	if [ $$status -ne 0 ] || ! grep -q '^ir pins: networks done$$' $$folder/network.log; then \
	  grep -q '^ir pins: FAIL' $$folder/network.log || tail -n 10 $$folder/network.log; \
	  echo "ir pins: FAIL in $$(( $$(date +%s) - start )) s, see $$folder/network.log"; exit 1; \
	fi; \
	python3 scripts/ir_pins.py --reports $$folder --partition-run $(IR_PINS_PARTITION_RUN) \
	  --partition-def $(BUILD)/grid_tile/final.def $(foreach file,$(GDS_LEF),--lef $(file)) \
	  --limits signoff/grid_filter.limits.toml --partition-limits signoff/grid_tile.limits.toml \
	  2>&1 | tee $$folder/ir_pins.rpt; status=$${PIPESTATUS[0]}; \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$folder/ir_pins.rpt)" = "ir pins: PASS" ]; then \
	  echo "ir pins: pass in $$(( $$(date +%s) - start )) s"; \
	else \
	  echo "ir pins: FAIL in $$(( $$(date +%s) - start )) s, see $$folder"; exit 1; \
	fi

# GRID TRIAL
# The static drop of a trial grid (GRID_FILE, a grid script like flow/grid_filter/pdn.tcl) on the
# floorplan database, with no placement. Each partition draws the power of its own sign-off run at
# its pins' midpoints, as the sign-off's drop check loads it, and each candidate FIFO 8.2 mW (its
# share of the top's power map and the specification's 1.6 mW). Nothing else draws.
GRID_FILE ?= flow/grid_filter/pdn.tcl
GRID_TRIAL_FIFO_MW ?= 8.2

.PHONY: grid-trial
grid-trial: FORCE
	@folder=$(BUILD)/grid_filter/grid_trial; rm -rf $$folder; mkdir -p $$folder; \
	REPORT_DIR=$$folder GRID_FILE=$(GRID_FILE) FIFO_MW=$(GRID_TRIAL_FIFO_MW) BUILD_DIR=$(BUILD)/grid_filter THREADS=$(IR_PINS_THREADS) \
	  $(LAYOUT_SESSION) scripts/grid_trial.tcl > $$folder/network.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q '^grid trial: networks done$$' $$folder/network.log; then \
	  grep '^grid trial' $$folder/network.log || tail -n 10 $$folder/network.log; exit 1; \
	fi; \
	python3 scripts/grid_trial.py --reports $$folder --partition-run $(IR_PINS_PARTITION_RUN) | tee $$folder/grid_trial.rpt; \
	exit $${PIPESTATUS[0]}
