# FLAT TIMING
# The whole chip from both levels' final netlists and parasitics, setup at the slow corner and
# hold at the fast one, each in a session of its own. Reports go to the top's flat/ folder.
FLAT_CORNERS := slow fast
TIMING_THREADS ?= 4

.PHONY: flat-timing clock-report-grid_tile clock-report-grid_filter
flat-timing: FORCE
	@folder=$(BUILD)/grid_filter/flat; mkdir -p $$folder; failed=0; \
	for corner in $(FLAT_CORNERS); do \
	  log=$$folder/$$corner.log; start=$$(date +%s); \
	  CORNER=$$corner REPORT_DIR=$$folder THREADS=$(TIMING_THREADS) $(LAYOUT_SESSION) scripts/flat_timing.tcl > $$log 2>&1; status=$$?; \
	  grep '^flat timing' $$log; \
	  if [ $$status -eq 0 ] && grep -q "^flat timing $$corner [a-z]*: pass$$" $$log; then \
	    echo "flat timing $$corner: pass in $$(( $$(date +%s) - start )) s"; \
	  else \
	    grep -q '^flat timing' $$log || tail -n 10 $$log; \
	    echo "flat timing $$corner: FAIL in $$(( $$(date +%s) - start )) s, see $$log"; failed=1; \
	  fi; \
	done; exit $$failed

# CLOCK REPORT
# Insertion delay, skew and port register arrivals of one level's final database at both corners.
clock-report-grid_tile clock-report-grid_filter: clock-report-%: FORCE
	@folder=$(BUILD)/$*/clock_report; mkdir -p $$folder; failed=0; \
	for corner in $(FLAT_CORNERS); do \
	  log=$$folder/$$corner.log; \
	  DESIGN=$* CORNER=$$corner BUILD_DIR=$(BUILD)/$* THREADS=$(TIMING_THREADS) $(LAYOUT_SESSION) scripts/clock_report.tcl > $$log 2>&1; status=$$?; \
	  grep '^clock report' $$log; \
	  if [ $$status -ne 0 ] || ! grep -q "^clock report $* $$corner: done$$" $$log; then \
	    grep -q '^clock report' $$log || tail -n 10 $$log; \
	    echo "clock report $* $$corner: FAIL, see $$log"; failed=1; \
	  fi; \
	done; exit $$failed
