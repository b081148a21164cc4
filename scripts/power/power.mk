# Idle power, threshold share and layout figures

include tools/power_sim.mk

ASAP7_PLATFORM = $(FLOW_HOME)/platforms/asap7

# Use the final layouts once the routed flow has written both levels, else the placed ones
POWER_STAGE ?= $(if $(and $(wildcard build/fle_slice/final.v),$(wildcard build/fle_top/final.v)),final,placed)
ifeq ($(POWER_STAGE),final)
POWER_SLICE_NETLIST ?= build/fle_slice/final.v
POWER_TOP_NETLIST ?= build/fle_top/final.v
POWER_SLICE_SPEF ?= build/fle_slice/final.spef
POWER_TOP_SPEF ?= build/fle_top/final.spef
FIGURES_SLICE_DEF ?= build/fle_slice/final.def
FIGURES_TOP_DEF ?= build/fle_top/final.def
else
POWER_SLICE_NETLIST ?= build/netlists/fle_slice/5_placed.v
POWER_TOP_NETLIST ?= build/netlists/fle_top/5_placed.v
POWER_SLICE_SPEF ?=
POWER_TOP_SPEF ?=
FIGURES_SLICE_DEF ?= build/fle_slice/5_placed.def
FIGURES_TOP_DEF ?= build/fle_top/5_placed.def
endif
FIGURES_SLICE_SPEF ?= $(POWER_SLICE_SPEF)
FIGURES_TOP_SPEF ?= $(POWER_TOP_SPEF)

POWER_BUILD ?= build/power
FIGURES_BUILD ?= build/figures
POWER_PERIOD_NS ?= 0.7407
POWER_PLUSARGS = +test=workload +period_ns=$(POWER_PERIOD_NS)
POWER_LIMIT ?= 0.15
POWER_MIN_ANNOTATED ?= 0.98
VT_LIMIT ?= 0.35

# Simulate the net activity of each window unless it is given
POWER_BUSY_NET_ACTIVITY ?= $(POWER_BUILD)/busy.saif
POWER_IDLE_NET_ACTIVITY ?= $(POWER_BUILD)/idle.saif

POWER_BENCH = tb/fle_tb.f $(shell grep -v '^+' tb/fle_tb.f) $(wildcard tests/cases/*.svh)
POWER_NETLISTS = $(POWER_SLICE_NETLIST) $(POWER_TOP_NETLIST)

.PHONY: power-ratio vt-share layout-figures power-cases FORCE
FORCE:

# Take the windows from an RTL run of the workload
$(POWER_BUILD)/windows.txt: $(POWER_BENCH) scripts/power/windows.py
	@mkdir -p $(POWER_BUILD)
	@echo "power: RTL workload run for the windows"
	@$(call power_rtl_command,$(POWER_PLUSARGS),$(POWER_BUILD)/rtl_workload.log)
	@python3 scripts/power/windows.py --log $(POWER_BUILD)/rtl_workload.log --output $@

# Write the cell models and the file list of the netlist runs
$(POWER_BUILD)/netlist.f: $(POWER_NETLISTS) $(POWER_BENCH) scripts/power/cell_models.py
	@mkdir -p $(POWER_BUILD)
	@echo "power: netlists $(POWER_NETLISTS)"
	@python3 scripts/power/cell_models.py --kit $(ASAP7_PLATFORM)/verilog/stdcell --own sim/asap7_icg.sv \
		--output $(POWER_BUILD)/models/asap7_cells.v $(POWER_NETLISTS)
	@printf '%s\n' +incdir+tests/cases $(POWER_BUILD)/models/asap7_cells.v sim/asap7_icg.sv \
		sim/fakeram_256x128.sv sim/fakeram7_2048x39.sv $(POWER_NETLISTS) model/fle_model_pkg.sv tb/fle_tb.sv > $@

# Stop the busy run at the end of its window
$(POWER_BUILD)/busy.saif: $(POWER_BUILD)/netlist.f $(POWER_BUILD)/windows.txt
	@start=$$(awk '$$1 == "busy_start_ps" {print $$2}' $(POWER_BUILD)/windows.txt); \
	end=$$(awk '$$1 == "busy_end_ps" {print $$2}' $(POWER_BUILD)/windows.txt); \
	echo "power: netlist run, activity of the busy window, $$start to $$end ps"; \
	$(call power_sim_command,$(POWER_BUILD)/netlist.f,$(POWER_PLUSARGS),$$start,$@.new,$$end,$(POWER_BUILD)/busy_run.log)
	@! grep -m 5 "^ERROR" $(POWER_BUILD)/busy_run.log || { echo "power: FAIL, the netlist run reported errors"; exit 1; }
	@mv $@.new $@

# Run to the bench's end, which ends the idle window, so that the bench also checks the netlist
$(POWER_BUILD)/idle.saif: $(POWER_BUILD)/netlist.f $(POWER_BUILD)/windows.txt
	@start=$$(awk '$$1 == "idle_start_ps" {print $$2}' $(POWER_BUILD)/windows.txt); \
	echo "power: netlist run to the bench's end, activity of the idle window from $$start ps"; \
	$(call power_sim_command,$(POWER_BUILD)/netlist.f,$(POWER_PLUSARGS),$$start,$@.new,,$(POWER_BUILD)/idle_run.log)
	@grep -q "^BENCH PASS" $(POWER_BUILD)/idle_run.log || { echo "power: FAIL, the netlist run did not pass"; \
		grep -m 5 "^ERROR" $(POWER_BUILD)/idle_run.log; exit 1; }
	@python3 scripts/power/windows.py --log $(POWER_BUILD)/idle_run.log --check $(POWER_BUILD)/windows.txt
	@mv $@.new $@

# Put each window's activity on the cell pins, then take its power
define power_window_rules
$(POWER_BUILD)/$(1)_pins.saif: $$(POWER_$(2)_NET_ACTIVITY) $(POWER_NETLISTS) scripts/power/saif_pins.py
	@echo "power: $(1) activity onto the cell pins"
	@python3 scripts/power/saif_pins.py --saif $$< --scope fle_tb/dut --top fle_top --output $$@ $(POWER_NETLISTS)

$(POWER_BUILD)/reports/$(1).json: $(POWER_BUILD)/$(1)_pins.saif scripts/power/power.tcl
	@echo "power: $(1) window at the slow corner"
	@rm -f $$@
	@POWER_WINDOW=$(1) POWER_REPORT_DIR=$(POWER_BUILD)/reports POWER_ACTIVITY=$$< POWER_SCOPE=fle_tb/dut \
		POWER_TOP_NETLIST=$(POWER_TOP_NETLIST) POWER_SLICE_NETLIST=$(POWER_SLICE_NETLIST) \
		POWER_TOP_SPEF="$(POWER_TOP_SPEF)" POWER_SLICE_SPEF="$(POWER_SLICE_SPEF)" \
		$(call power_analysis_command,scripts/power/power.tcl,$(POWER_BUILD)/$(1)_power.log) \
		|| { echo "power: FAIL, see $(POWER_BUILD)/$(1)_power.log"; tail -n 5 $(POWER_BUILD)/$(1)_power.log; exit 1; }
	@grep "^power:" $(POWER_BUILD)/$(1)_power.log
endef

$(eval $(call power_window_rules,busy,BUSY))
$(eval $(call power_window_rules,idle,IDLE))

power-ratio: $(POWER_BUILD)/reports/busy.json $(POWER_BUILD)/reports/idle.json $(POWER_BUILD)/windows.txt
	@python3 scripts/power/power_ratio.py --reports $(POWER_BUILD)/reports --activity $(POWER_BUILD) \
		--windows $(POWER_BUILD)/windows.txt --limit $(POWER_LIMIT) --min-annotated $(POWER_MIN_ANNOTATED)

vt-share:
	@python3 scripts/power/vt_share.py --slice $(POWER_SLICE_NETLIST) --top $(POWER_TOP_NETLIST) --limit $(VT_LIMIT)

# Measure each level, then print one table
define figures_level_rules
$(FIGURES_BUILD)/$(1).figures: FORCE
	@mkdir -p $(FIGURES_BUILD)
	@rm -f $$@
	@echo "figures: $(1) from $(2)"
	@FIGURES_LEVEL=$(1) FIGURES_DEF=$(2) FIGURES_SPEF="$(3)" FIGURES_OUT=$$@ FIGURES_SETTINGS="$(4)" \
		$(call power_analysis_command,scripts/figures/layout_figures.tcl,$(FIGURES_BUILD)/$(1).log) \
		|| { echo "figures: FAIL, see $(FIGURES_BUILD)/$(1).log"; grep -h "FAIL\|rror" $(FIGURES_BUILD)/$(1).log | head -n 5; exit 1; }
endef

$(eval $(call figures_level_rules,fle_slice,$(FIGURES_SLICE_DEF),$(FIGURES_SLICE_SPEF),$(FIGURES_SLICE_SETTINGS)))
$(eval $(call figures_level_rules,fle_top,$(FIGURES_TOP_DEF),$(FIGURES_TOP_SPEF),$(FIGURES_TOP_SETTINGS)))

layout-figures: $(FIGURES_BUILD)/fle_slice.figures $(FIGURES_BUILD)/fle_top.figures
	@python3 scripts/figures/figures_table.py $^

# Run each check on a bad input from tests/cases, where it must fail
POWER_CASE_BUILD = build/power/cases

# Run check $(1) with settings $(2) and log $(3), and expect it to fail
define expect_failure
	@! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(1) $(2) > $(POWER_CASE_BUILD)/$(3).log 2>&1 \
		|| { echo "power cases: $(1) passed on a bad input, see $(POWER_CASE_BUILD)/$(3).log"; exit 1; }
	@grep "FAIL" $(POWER_CASE_BUILD)/$(3).log
endef

power-cases:
	@rm -rf $(POWER_CASE_BUILD)
	@mkdir -p $(POWER_CASE_BUILD)

	@echo "power cases: made-up activity"
	$(call expect_failure,power-ratio,POWER_BUILD=$(POWER_CASE_BUILD)/ratio \
		POWER_BUSY_NET_ACTIVITY=tests/cases/power/made_up_activity.saif \
		POWER_IDLE_NET_ACTIVITY=tests/cases/power/made_up_activity.saif,ratio)

	@echo "power cases: netlists with too many SLVT cells"
	$(call expect_failure,vt-share,POWER_SLICE_NETLIST=tests/cases/power/slvt_slice.v \
		POWER_TOP_NETLIST=tests/cases/power/slvt_top.v,vt)

	@echo "power cases: a cell inside a macro halo"
	@python3 tests/cases/figures/halo_intrusion.py $(FIGURES_SLICE_DEF) $(POWER_CASE_BUILD)/halo_intrusion.def
	$(call expect_failure,layout-figures,FIGURES_BUILD=$(POWER_CASE_BUILD)/halo \
		FIGURES_SLICE_DEF=$(POWER_CASE_BUILD)/halo_intrusion.def FIGURES_SLICE_SPEF= FIGURES_TOP_SPEF=,halo)

	@echo "power cases: a missing layout"
	$(call expect_failure,layout-figures,FIGURES_BUILD=$(POWER_CASE_BUILD)/missing \
		FIGURES_SLICE_DEF=$(POWER_CASE_BUILD)/missing.def,missing)

	@echo "power cases: PASS"
