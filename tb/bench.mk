# Top-level testbench runs

TB_DIR       := build/tb/verilator
TB_BIN       := $(TB_DIR)/Vfle_tb
TB_LOGS      := build/tb/logs
TB_PERIOD_NS ?= 0.7407
TB_JOBS      ?= 2

# Runs, with plusargs joined by commas as the sign-off names them
TB_RUNS := test=smoke \
           test=random,seed=1 \
           test=random,seed=2 \
           test=workload \
           test=reset_core \
           test=reset_cfg \
           test=reset_both \
           test=bist,table_fault=2a:ffffffff:5a5a5a5a:37,locator_fault=155:7ff0000000:0:5 \
           test=malformed \
           test=collision \
           test=worst_insert \
           test=seed_clear

TB_SOURCES := tb/fle_tb.f $(shell grep -v '^+' tb/fle_tb.f) $(wildcard tests/cases/*.svh)

.PHONY: tb-build tb-run tb-clean

tb-build: $(TB_BIN)

# Build the testbench
$(TB_BIN): $(TB_SOURCES)
	@mkdir -p $(TB_DIR)
	@echo "tb: building fle_tb in Verilator"
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --build-jobs $(TB_JOBS) \
	  --top-module fle_tb -Mdir $(TB_DIR) -f tb/fle_tb.f > $(TB_DIR)/build.log 2>&1 \
	  || { tail -30 $(TB_DIR)/build.log; exit 1; }

# Run every entry. Lines starting with '- ' are skipped when the last line is
# taken, because Verilator closes each log with lines of its own.
tb-run: $(TB_BIN)
	@mkdir -p $(TB_LOGS)
	@failed=0; index=0; total=$(words $(TB_RUNS)); start=$$(date +%s.%N); \
	for run in $(TB_RUNS); do \
	  index=$$((index + 1)); \
	  args="+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(TB_PERIOD_NS)"; \
	  log=$(TB_LOGS)/$$(echo $$run | tr '=,' '_-').log; \
	  begin=$$(date +%s.%N); \
	  $(TB_BIN) $$args > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$begin" | bc); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|^ERROR\|%Error\|%Fatal" $$log; then \
	    printf "tb: [%d/%d] %-22s PASS %6.2f s\n" $$index $$total $$run $$seconds; \
	  else \
	    printf "tb: [%d/%d] %-22s FAIL %6.2f s, see %s\n" $$index $$total $$run $$seconds $$log; \
	    grep -m 5 "^ERROR\|%Error\|%Fatal" $$log; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	printf "tb: %d runs, %d failed, %.1f s in all\n" $$total $$failed $$(echo "$$(date +%s.%N) - $$start" | bc); \
	grep -hs "^FIGURE" $(TB_LOGS)/test_workload.log; \
	[ $$failed -eq 0 ]

tb-clean:
	rm -rf $(TB_DIR) $(TB_LOGS)
