# Static drop of the top's grid

ASAP7_PLATFORM ?= $(FLOW_HOME)/platforms/asap7

IR_TOP_DEF ?= build/fle_top/final.def
IR_TOP_POWER ?= build/signoff/fle_top/power/instances.tsv
IR_TOP_CONFIG ?= signoff/fle_top.toml
IR_TOP_BUMPS ?= signoff/fle_top.bumps.toml
IR_TOP_LIMITS ?= signoff/fle_top.limits.toml
IR_SLICE_DEF ?= build/fle_slice/final.def
IR_SLICE_LEF ?= build/fle_slice/views/fle_slice.lef
IR_SLICE_POWER ?= build/signoff/fle_slice/power/instances.tsv
IR_SLICE_REPORT ?= build/signoff/fle_slice/report.json
IR_SLICE_CONFIG ?= signoff/fle_slice.toml
IR_TOP_SUPPLY_V ?= 0.70
IR_TOP_OUT ?= build/ir_top
IR_TOP_OPTIONS ?=

# Kit as installed
IR_TOP_TECH_LEF ?= $(ASAP7_PLATFORM)/lef/asap7_tech_1x_201209.lef
IR_TOP_CELL_LEFS ?= $(foreach vt,L R SL,$(ASAP7_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(ASAP7_PLATFORM)/lef/fakeram7_2048x39.lef $(ASAP7_PLATFORM)/lef/fakeram_256x128.lef
IR_TOP_RC_SCRIPT ?= $(ASAP7_PLATFORM)/setRC.tcl
IR_TOP_EXTRACTION_RULES ?= $(ASAP7_PLATFORM)/rcx_patterns.rules

.PHONY: ir-top ir-top-test

ir-top:
	@python3 scripts/ir_top/ir_top.py --def $(IR_TOP_DEF) --power $(IR_TOP_POWER) --top-config $(IR_TOP_CONFIG) \
		--bumps $(IR_TOP_BUMPS) --limits $(IR_TOP_LIMITS) --supply $(IR_TOP_SUPPLY_V) \
		--slice-def $(IR_SLICE_DEF) --slice-lef $(IR_SLICE_LEF) --slice-power $(IR_SLICE_POWER) \
		--slice-report $(IR_SLICE_REPORT) --slice-config $(IR_SLICE_CONFIG) \
		--tech-lef $(IR_TOP_TECH_LEF) --cell-lefs $(IR_TOP_CELL_LEFS) --rc-script $(IR_TOP_RC_SCRIPT) \
		--extraction-rules $(IR_TOP_EXTRACTION_RULES) --out $(IR_TOP_OUT) $(IR_TOP_OPTIONS)

ir-top-test:
	@scripts/ir_top/test_cases.sh
