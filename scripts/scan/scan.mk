# Scan shift simulation

include tools/simulation.mk

SLICE_NETLIST ?= build/fle_slice/final.v
TOP_NETLIST ?= build/fle_top/final.v

SCAN_CASES := skip hold

.PHONY: scan-shift scan-shift-fle_slice scan-shift-fle_top scan-shift-cases

scan-shift: scan-shift-fle_slice scan-shift-fle_top

scan-shift-fle_slice:
	@SIMULATOR="$(call simulator,scan_shift_tb)" scripts/scan/run_shift.sh fle_slice build/scan/fle_slice \
		$(SLICE_NETLIST)

# The top's netlist holds the slice as a cell, so the slice's netlist is read too
scan-shift-fle_top:
	@SIMULATOR="$(call simulator,scan_shift_tb)" scripts/scan/run_shift.sh fle_top build/scan/fle_top \
		$(TOP_NETLIST) $(SLICE_NETLIST)

# Break one link in a copy of the slice's netlist and expect the named failure
scan-shift-cases:
	@mkdir -p build/scan/cases
	@failed=0; \
	for name in $(SCAN_CASES); do \
	  expected=$$(awk -F'\t' -v name=$$name '$$1 == name {print $$2}' tests/cases/scan/expected.tsv); \
	  log=build/scan/cases/$$name.log; \
	  python3 tests/cases/scan/break_chain.py $$name $(SLICE_NETLIST) build/scan/cases/$$name.v > $$log 2>&1 \
	    || { echo "scan-shift-cases: $$name FAIL, no broken netlist, see $$log"; failed=1; continue; }; \
	  echo "scan-shift-cases: $$name, $$(tail -n 1 $$log)"; \
	  if SIMULATOR="$(call simulator,scan_shift_tb)" scripts/scan/run_shift.sh fle_slice build/scan/cases/$$name \
	      build/scan/cases/$$name.v >> $$log 2>&1; then \
	    echo "scan-shift-cases: $$name FAIL, the broken netlist passed"; failed=1; \
	  elif [ -z "$$expected" ] || ! grep -qF "$$expected" $$log; then \
	    echo "scan-shift-cases: $$name FAIL, no '$$expected' in $$log"; failed=1; \
	  else \
	    echo "scan-shift-cases: $$name failed as expected:"; \
	    grep -F "$$expected" $$log | head -n 3 | sed 's/^/    /'; \
	  fi; \
	done; \
	[ $$failed -eq 0 ] && echo "scan-shift-cases: PASS" || { echo "scan-shift-cases: FAIL"; exit 1; }
