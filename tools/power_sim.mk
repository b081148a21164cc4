# Simulation and analysis commands of the power and layout figures

POWER_TOOL_THREADS ?= 2

# Run the testbench on the RTL with plusargs $(1), log $(2)
power_rtl_command = poppy sim -f tb/fle_tb.f --top fle_tb --threads 1 --build-threads $(POWER_TOOL_THREADS) \
	$(1) > $(2) 2>&1 || { echo "power: RTL run failed, see $(2)"; exit 1; }

# Run the netlists of file list $(1) with plusargs $(2), writing the activity of
# fle_tb.dut from $(3) ps on into $(4). The run stops at $(5) ps, or at the
# bench's own finish if $(5) is empty. Log $(6). A stop at the time limit exits 1
# like a failure, so the status file tells them apart.
power_sim_command = poppy sim -f $(1) --top fle_tb --threads $(POWER_TOOL_THREADS) \
	--build-threads $(POWER_TOOL_THREADS) -nospecify --timescale 1ns/1ps $(2) \
	--activity $(4) --activity-scope fle_tb.dut --activity-from $(3) $(if $(5),-timeout $(5)) \
	--status $(6).status --status-ended > $(6) 2>&1; \
	code=$$?; ended=$$(tail -n 1 $(6).status 2>/dev/null); \
	case "$$ended" in \
	  "finish "*) test $$code -eq 0 -a -z "$(5)" ;; \
	  "timeout "*) test -n "$(5)" ;; \
	  *) false ;; \
	esac || { echo "power: netlist run ended as '$$ended' with exit $$code, see $(6)"; \
		grep -m 3 "^ERROR" $(6); exit 1; }

# Run OpenROAD script $(1) in the router, log $(2)
power_analysis_command = laypnr -no_init -threads $(POWER_TOOL_THREADS) -exit $(1) > $(2) 2>&1
