# Hand-off views for chip integration

HANDOFF_LEVELS = fle_slice fle_top

# With HANDOFF_PREBUILT=1 the hand-off takes the final files in build/<level>/
# as they stand and asks none of the flow's rules. Use it in a build folder
# that holds copies of a finished run's final files, where the flow's stamps
# would otherwise start the layout again from synthesis.
HANDOFF_PREBUILT ?= 0

# Libraries of the driving cell that the port budgets assume
handoff_driver_libs = $(foreach vt,LVT RVT SLVT,$(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz)

HANDOFF_CORNER_TAGS = ss tt ff
HANDOFF_MODES = func shift

# Cells at the slow corner for the timer's read-back, in the flow's order
HANDOFF_SLOW_CELLS = $(foreach vt,LVT RVT SLVT,$(addprefix $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_, \
	AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
	SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz))

# The top reads the slice as the integrator does, through its slow view
fle_slice_HANDOFF_MACRO_LIBS = $(fle_slice_MACRO_LIBS)
fle_top_HANDOFF_MACRO_LIBS = $(ASAP7_DIR)/lib/NLDM/fakeram7_2048x39.lib build/handoff/fle_slice/fle_slice_ss.lib

fle_slice_HANDOFF_FLOW = build/fle_slice/final.def build/fle_slice/final.gds build/fle_slice/views/fle_slice_ss.lib
fle_top_HANDOFF_FLOW = build/fle_top/final.def build/fle_top/final.gds

# The slice hands off the views that the flow wrote and the top was laid out against
fle_slice_HANDOFF_VIEWS = build/fle_slice/views/fle_slice.lef \
	$(foreach tag,$(HANDOFF_CORNER_TAGS),build/fle_slice/views/fle_slice_$(tag).lib build/fle_slice/views/fle_slice_$(tag)_insertion.tcl)
fle_top_HANDOFF_VIEWS = build/fle_top/$(fle_top_LAST_STAGE).odb build/fle_top/final.spef $(fle_top_SDC) $(fle_top_MACRO_LEFS) \
	$(fle_top_MACRO_LIBS) $(foreach tag,tt ff,build/fle_slice/views/fle_slice_$(tag).lib) flow/handoff_views.tcl $(FLOW_COMMON)

.PHONY: handoff handoff-test

define handoff_rules
$(1)_HANDOFF = build/handoff/$(1)
$(1)_HANDOFF_INPUTS = FORCE $$(if $$(filter 1,$$(HANDOFF_PREBUILT)),,$$($(1)_HANDOFF_FLOW))

build/handoff/$(1)/stamps/views: $$($(1)_HANDOFF_INPUTS)
	$$(call write_stamp,$$($(1)_HANDOFF_VIEWS))

build/handoff/$(1)/stamps/sdc: $$($(1)_HANDOFF_INPUTS)
	$$(call write_stamp,build/$(1)/$$($(1)_LAST_STAGE).odb build/$(1)/final.spef $$($(1)_SDC) $$($(1)_MACRO_LEFS) $$($(1)_MACRO_LIBS) \
		flow/handoff_sdc.tcl $$(FLOW_COMMON))

build/handoff/$(1)/stamps/files: $$($(1)_HANDOFF_INPUTS)
	$$(call write_stamp,build/$(1)/final.gds build/$(1)/final.v build/$(1)/final.spef)

# Constraints of each mode, resolved on the final layout
build/handoff/$(1)/$(1).func.sdc: build/handoff/$(1)/stamps/sdc
	@echo "hand-off constraints: $(1)"
	HANDOFF_DIR=build/handoff/$(1) HANDOFF_STAGE=$$($(1)_LAST_STAGE) HANDOFF_MODE=shift $$(call layout_command,$(1),flow/handoff_sdc.tcl,build/handoff/$(1)/sdc_shift.log)
	HANDOFF_DIR=build/handoff/$(1) HANDOFF_STAGE=$$($(1)_LAST_STAGE) HANDOFF_MODE=func $$(call layout_command,$(1),flow/handoff_sdc.tcl,build/handoff/$(1)/sdc_func.log)

# Layout, netlist and parasitics as the flow wrote them. The kit has one set
# of extraction rules, so there is one SPEF.
build/handoff/$(1)/$(1).gds: build/handoff/$(1)/stamps/files
	@echo "hand-off layout, netlist and parasitics: $(1)"
	cp build/$(1)/final.v build/handoff/$(1)/$(1).v
	cp build/$(1)/final.spef build/handoff/$(1)/$(1).spef
	cp build/$(1)/final.gds $$@

# Check the abstract's pins against the layout and the merged GDS
build/handoff/$(1)/checks/abstract.log: build/handoff/$(1)/$(1)_ss.lib build/handoff/$(1)/$(1).gds scripts/handoff/check_abstract.py
	@mkdir -p $$(dir $$@)
	@python3 scripts/handoff/check_abstract.py --top $(1) --lef build/handoff/$(1)/$(1).lef --def build/$(1)/final.def \
		--netlist build/handoff/$(1)/$(1).v --gds build/handoff/$(1)/$(1).gds > $$@.new 2>&1; \
		status=$$$$?; cat $$@.new; [ $$$$status -eq 0 ] && mv $$@.new $$@

# Check the slow view against the functional port budgets, and the fast view
# against their hold side, since sign-off judges hold there
build/handoff/$(1)/checks/budgets.log: build/handoff/$(1)/$(1)_ss.lib build/handoff/$(1)/$(1).func.sdc \
		scripts/handoff/check_budgets.py scripts/handoff/liberty.py
	@mkdir -p $$(dir $$@)
	@python3 scripts/handoff/check_budgets.py --top $(1) --liberty build/handoff/$(1)/$(1)_ss.lib \
		--sdc build/handoff/$(1)/$(1).func.sdc --insertion build/handoff/$(1)/$(1)_ss_insertion.tcl \
		$$(foreach lib,$$(call handoff_driver_libs,SS),--cell-lib $$(lib)) --table build/handoff/$(1)/checks/budgets.tsv \
		> $$@.new 2>&1; status=$$$$?; cat $$@.new; [ $$$$status -eq 0 ] && mv $$@.new $$@

build/handoff/$(1)/checks/budgets_ff.log: build/handoff/$(1)/$(1)_ss.lib build/handoff/$(1)/$(1).func.sdc \
		scripts/handoff/check_budgets.py scripts/handoff/liberty.py
	@mkdir -p $$(dir $$@)
	@python3 scripts/handoff/check_budgets.py --top $(1) --liberty build/handoff/$(1)/$(1)_ff.lib --checks hold \
		--sdc build/handoff/$(1)/$(1).func.sdc --insertion build/handoff/$(1)/$(1)_ff_insertion.tcl \
		$$(foreach lib,$$(call handoff_driver_libs,FF),--cell-lib $$(lib)) --table build/handoff/$(1)/checks/budgets_ff.tsv \
		> $$@.new 2>&1; status=$$$$?; cat $$@.new; [ $$$$status -eq 0 ] && mv $$@.new $$@

# Read the netlist, parasitics and each mode's constraints back in the timer
build/handoff/$(1)/checks/read_back_%.log: build/handoff/$(1)/$(1).gds build/handoff/$(1)/$(1).%.sdc \
		build/handoff/$(1)/$(1)_ss.lib scripts/handoff/read_back.sh scripts/handoff/read_back.tcl
	@READ_TOP=$(1) READ_NETLIST=build/handoff/$(1)/$(1).v READ_SPEF=build/handoff/$(1)/$(1).spef \
		READ_SDC=build/handoff/$(1)/$(1).$$*.sdc READ_LIBS="$$(HANDOFF_SLOW_CELLS) $$($(1)_HANDOFF_MACRO_LIBS)" \
		READ_THREADS=$$(TOOL_THREADS) READ_LOG=build/handoff/$(1)/read_back_$$*.log scripts/handoff/read_back.sh \
		> $$@.new 2>&1; status=$$$$?; cat $$@.new; [ $$$$status -eq 0 ] && mv $$@.new $$@

build/handoff/$(1)/$(1).shift.sdc: build/handoff/$(1)/$(1).func.sdc

.PHONY: $(1)-handoff
$(1)-handoff: build/handoff/$(1)/checks/abstract.log build/handoff/$(1)/checks/budgets.log build/handoff/$(1)/checks/budgets_ff.log \
	$$(foreach mode,$$(HANDOFF_MODES),build/handoff/$(1)/checks/read_back_$$(mode).log)
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_rules,$(level))))

build/handoff/fle_slice/fle_slice_ss.lib: build/handoff/fle_slice/stamps/views
	@echo "hand-off views: fle_slice, from the flow's own"
	cp $(fle_slice_HANDOFF_VIEWS) build/handoff/fle_slice/

# Read the top back only after the slice's view is in place
build/handoff/fle_top/checks/read_back_func.log build/handoff/fle_top/checks/read_back_shift.log: \
	build/handoff/fle_slice/fle_slice_ss.lib

# One corner a session, the slow one last since it also writes the abstract
build/handoff/fle_top/fle_top_ss.lib: build/handoff/fle_top/stamps/views
	@echo "hand-off views: fle_top"
	HANDOFF_DIR=build/handoff/fle_top HANDOFF_STAGE=$(fle_top_LAST_STAGE) FLOW_CORNER=fast $(call layout_command,fle_top,flow/handoff_views.tcl,build/handoff/fle_top/views_fast.log)
	HANDOFF_DIR=build/handoff/fle_top HANDOFF_STAGE=$(fle_top_LAST_STAGE) FLOW_CORNER=typical $(call layout_command,fle_top,flow/handoff_views.tcl,build/handoff/fle_top/views_typical.log)
	HANDOFF_DIR=build/handoff/fle_top HANDOFF_STAGE=$(fle_top_LAST_STAGE) FLOW_CORNER=slow $(call layout_command,fle_top,flow/handoff_views.tcl,build/handoff/fle_top/views_slow.log)

handoff: $(foreach level,$(HANDOFF_LEVELS),$(level)-handoff)
	@echo "handoff: views and checks of $(HANDOFF_LEVELS) in build/handoff/"
	@echo "handoff: the netlists against the RTL are proved by make equivalence, which this target does not run"

handoff-test:
	@scripts/handoff/test_cases.sh
