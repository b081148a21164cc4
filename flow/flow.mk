# Layout flow targets

include tools/tools.mk

FLOW_LEVELS ?= fle_slice
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7

fle_slice_RTL = rtl/fle_pkg.sv rtl/fle_clock_gate.sv rtl/fle_sram_256x128.sv rtl/fle_hash.sv \
	rtl/fle_slice_lane.sv rtl/fle_slice_march.sv rtl/fle_slice_agent.sv rtl/fle_slice.sv
fle_slice_MACRO_LIBS = $(ASAP7_DIR)/lib/NLDM/fakeram_256x128.lib
fle_slice_MACRO_LEFS = $(ASAP7_DIR)/lef/fakeram_256x128.lef

# The top reads the slice as a hardened block, so only the hash unit and its
# package are shared
FLE_TOP_RTL = rtl/fle_pkg.sv rtl/fle_top_pkg.sv rtl/fle_sync.sv rtl/fle_reset_sync.sv \
	rtl/fle_reset_bridge.sv rtl/fle_fifo_async.sv rtl/fle_cfg_decoder.sv rtl/fle_cfg_output.sv \
	rtl/fle_hash.sv rtl/fle_engine.sv rtl/fle_sram_2048x39.sv rtl/fle_locator.sv rtl/fle_top.sv
fle_top_RTL = $(FLE_TOP_RTL)
fle_top_MACRO_LIBS = $(ASAP7_DIR)/lib/NLDM/fakeram7_2048x39.lib build/fle_slice/views/fle_slice_ss.lib
fle_top_MACRO_LEFS = $(ASAP7_DIR)/lef/fakeram7_2048x39.lef build/fle_slice/views/fle_slice.lef

FLOW_COMMON = flow/common.tcl flow/flow.mk tools/tools.mk tools/layout_hooks.tcl

.PHONY: FORCE
FORCE:

# Rewrite the stamp $@ from the sums of the files $(1) only if they changed.
# Each stage depends on its stamp, so it runs again when the content of an
# input changes, not its date.
define write_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

define level_rules
$(1)_SDC = $$(wildcard constraints/$(1).*.sdc) constraints/fle_derate.sdc
$(1)_SETTINGS = flow/$(1)/settings.tcl

build/$(1)/stamps/synth: FORCE
	$$(call write_stamp,$$($(1)_RTL) $$($(1)_SDC) $$($(1)_MACRO_LIBS) tools/synth.tcl tools/tools.mk)

build/synth/$(1)/$(1).v: build/$(1)/stamps/synth
	@mkdir -p build/synth/$(1)
	@echo "synthesis: $(1)"
	$$(call synthesis_command,$(1),$$($(1)_RTL),$$($(1)_MACRO_LIBS),$$($(1)_MACRO_LEFS))

build/$(1)/stamps/floorplan: FORCE build/synth/$(1)/$(1).v
	$$(call write_stamp,build/synth/$(1)/$(1).v $$($(1)_MACRO_LEFS) $$($(1)_SDC) $$($(1)_SETTINGS) $$(wildcard flow/$(1)/*.tcl) \
		flow/floorplan.tcl flow/scan_swap.tcl $$(FLOW_COMMON))

build/$(1)/2_floorplan.odb: build/$(1)/stamps/floorplan
	@echo "floorplan: $(1)"
	$$(call layout_command,$(1),flow/floorplan.tcl,build/$(1)/2_floorplan.log)

build/$(1)/stamps/pdn: FORCE build/$(1)/2_floorplan.odb
	$$(call write_stamp,build/$(1)/2_floorplan.odb $$($(1)_SETTINGS) flow/pdn.tcl $$(wildcard flow/pdn_*.tcl) $$(FLOW_COMMON))

build/$(1)/3_pdn.odb: build/$(1)/stamps/pdn
	@echo "power grid: $(1)"
	$$(call layout_command,$(1),flow/pdn.tcl,build/$(1)/3_pdn.log)

build/$(1)/stamps/place: FORCE build/$(1)/3_pdn.odb
	$$(call write_stamp,build/$(1)/3_pdn.odb $$($(1)_SDC) $$($(1)_SETTINGS) flow/place.tcl flow/scan_stitch.tcl flow/scan_chains.tcl $$(FLOW_COMMON))

build/$(1)/4_place.odb: build/$(1)/stamps/place
	@echo "global placement: $(1)"
	$$(call layout_command,$(1),flow/place.tcl,build/$(1)/4_place.log)

build/$(1)/stamps/detail_place: FORCE build/$(1)/4_place.odb
	$$(call write_stamp,build/$(1)/4_place.odb $$($(1)_SDC) $$($(1)_SETTINGS) flow/detail_place.tcl flow/check_scan.tcl $$(FLOW_COMMON))

build/$(1)/5_placed.odb: build/$(1)/stamps/detail_place
	@echo "repair and detailed placement: $(1)"
	$$(call layout_command,$(1),flow/detail_place.tcl,build/$(1)/5_placed.log)

build/$(1)/stamps/views: FORCE build/$(1)/5_placed.odb
	$$(call write_stamp,build/$(1)/5_placed.odb $$($(1)_SDC) flow/views.tcl $$(FLOW_COMMON))

build/$(1)/views/$(1)_ss.lib: build/$(1)/stamps/views
	@echo "views: $(1)"
	FLOW_CORNER=slow $$(call layout_command,$(1),flow/views.tcl,build/$(1)/views_slow.log)
	FLOW_CORNER=fast $$(call layout_command,$(1),flow/views.tcl,build/$(1)/views_fast.log)
	FLOW_CORNER=typical $$(call layout_command,$(1),flow/views.tcl,build/$(1)/views_typical.log)

build/$(1)/$(1)_placed.png: build/$(1)/5_placed.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=build/$(1)/5_placed.def IMAGE_PNG=$$@ \
		IMAGE_LEFS="$$($(1)_MACRO_LEFS)" openroad -no_init -exit flow/image.tcl > build/$(1)/image.log 2>&1

.PHONY: $(1)-synth $(1)-floorplan $(1)-pdn $(1)-place $(1)-placed $(1)-views $(1)-image
$(1)-synth: build/synth/$(1)/$(1).v
$(1)-floorplan: build/$(1)/2_floorplan.odb
$(1)-pdn: build/$(1)/3_pdn.odb
$(1)-place: build/$(1)/4_place.odb
$(1)-placed: build/$(1)/5_placed.odb
$(1)-views: build/$(1)/views/$(1)_ss.lib
$(1)-image: build/$(1)/$(1)_placed.png
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call level_rules,$(level))))
