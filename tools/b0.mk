# B0 PATCH MAPPING
# $(call map_patch,PATCH,MAPPED NETLIST,SPARE CELLS,CONSTRAINTS): synthesis maps the patch of the
# changed cones onto the spare cells' masters alone, against the leaves' A0 arrivals.
map_patch = PATCH=$(1) MAPPED=$(2) SPARE_CELLS="$(3)" PATCH_SDC=$(4) THREADS=$(THREADS) \
  gatesyn tools/eco_map.tcl > $(2).log 2>&1
