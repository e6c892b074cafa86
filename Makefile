THREADS ?= 8
SIGNOFF  = signoff run -j $(THREADS)

.PHONY: bench mutants reset-x scan-shift place top-place early floorplan-check ci clean

# FUNCTION
bench:
	$(SIGNOFF) signoff/lpf_top.toml --only lock,design,bench --out build/signoff/lpf_top.bench
	$(SIGNOFF) signoff/lpf_slice.toml --only lock,design,bench --out build/signoff/lpf_slice.bench

mutants:
	$(SIGNOFF) signoff/lpf_top.toml --only mutants --out build/signoff/lpf_top.mutants
	$(SIGNOFF) signoff/lpf_slice.toml --only mutants --out build/signoff/lpf_slice.mutants

# Four-state reset check, and its failing case
reset-x:
	scripts/check_reset_x.sh
	tests/cases/reset_x_no_valid_reset.sh

# Scan shift through the partition's chains on its latest database, and its failing case
SLICE_ODB ?= build/flow/lpf_slice/results/asap7/lpf_slice/base/3_3_place_gp.odb
scan-shift:
	scripts/check_scan_shift.sh lpf_slice $(SLICE_ODB)
	tests/cases/scan_break.sh $(SLICE_ODB)

# Scan shift through the top's 11 chains, each partition instance being the routed partition's netlist, and its failing
# case, a copy of the top with a column chain and a spine chain cut
.PHONY: top-scan-shift top-scan-shift-bad

TOP_ODB         ?= build/flow/lpf_top/results/asap7/lpf_top/base/6_final.odb
SLICE_FINAL_ODB ?= build/flow/lpf_slice/results/asap7/lpf_slice/base/6_final.odb
top-scan-shift:
	scripts/check_scan_shift.sh lpf_top $(TOP_ODB) $(SLICE_FINAL_ODB)

top-scan-shift-bad:
	tests/cases/scan_break_top.sh $(TOP_ODB) $(SLICE_FINAL_ODB)

# PARTITION TO GLOBAL PLACEMENT
place:
	$(MAKE) -C flow slice-place THREADS=$(THREADS)

floorplan-check:
	$(MAKE) -C flow slice-floorplan-check slice-floorplan-check-bad slice-flow-check-bad THREADS=$(THREADS)

# TOP TO GLOBAL PLACEMENT
top-place:
	$(MAKE) -C flow top-views top-place TOP_THREADS=$(THREADS)

# CONSTRAINTS AND TAPS
early:
	$(MAKE) -C flow slice-early THREADS=$(THREADS)
	$(MAKE) -C flow top-early-synth TOP_THREADS=$(THREADS)

ci: bench place floorplan-check early

clean:
	rm -rf build/signoff build/flow
