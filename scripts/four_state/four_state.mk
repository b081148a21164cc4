# Four-state reset simulation

include tools/simulation.mk

SLICE_NETLIST ?= build/fle_slice/final.v
TOP_NETLIST ?= build/fle_top/final.v

fle_slice_FOUR_STATE_NETLISTS = $(SLICE_NETLIST)
fle_top_FOUR_STATE_NETLISTS = $(TOP_NETLIST) $(SLICE_NETLIST)

four_state_run = SIMULATOR="$(call simulator,four_state_tb)" scripts/four_state/run_four_state.sh

.PHONY: four-state four-state-rtl four-state-cases

four-state: four-state-fle_slice four-state-fle_top

four-state-rtl: four-state-rtl-fle_slice four-state-rtl-fle_top

define four_state_rules
.PHONY: four-state-$(1) four-state-rtl-$(1)
four-state-$(1):
	@$(four_state_run) $(1) netlist build/four_state/$(1) $$($(1)_FOUR_STATE_NETLISTS)

four-state-rtl-$(1):
	@$(four_state_run) $(1) rtl build/four_state/rtl_$(1)
endef

$(foreach level,fle_slice fle_top,$(eval $(call four_state_rules,$(level))))

# Each case skips or shortens a reset and must end on the named unknown output
four-state-cases:
	@mkdir -p build/four_state/cases
	@failed=0; \
	tab=$$(printf '\t'); \
	while IFS="$$tab" read -r name level plusargs expected; do \
	  case $$name in ''|'#'*) continue ;; esac; \
	  case $$level in \
	    fle_slice) netlists="$(fle_slice_FOUR_STATE_NETLISTS)" ;; \
	    *) netlists="$(fle_top_FOUR_STATE_NETLISTS)" ;; \
	  esac; \
	  log=build/four_state/cases/$$name.log; \
	  if PLUSARGS="$$plusargs" $(four_state_run) $$level netlist build/four_state/cases/$$name $$netlists \
	      > $$log 2>&1; then \
	    echo "four-state-cases: $$name FAIL, the run passed with $$plusargs"; failed=1; \
	  elif ! grep -qF "$$expected" $$log; then \
	    echo "four-state-cases: $$name FAIL, no '$$expected' in $$log"; failed=1; \
	  else \
	    echo "four-state-cases: $$name ($$level, $$plusargs) failed as expected:"; \
	    grep -F -m 2 "$$expected" $$log | sed 's/^/    /'; \
	    grep '^four_state: FAIL' $$log | sed 's/^/    /'; \
	  fi; \
	done < tests/cases/four_state/cases.tsv; \
	[ $$failed -eq 0 ] && echo "four-state-cases: PASS" || { echo "four-state-cases: FAIL"; exit 1; }
