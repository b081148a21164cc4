# Layout flow targets

include tools/tools.mk

FLOW_LEVELS ?= fle_slice
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7

fle_slice_RTL = rtl/fle_pkg.sv rtl/fle_clock_gate.sv rtl/fle_sram_256x128.sv rtl/fle_hash.sv \
	rtl/fle_slice_lane.sv rtl/fle_slice_march.sv rtl/fle_slice_agent.sv rtl/fle_slice.sv
fle_slice_MACRO_LIBS = $(ASAP7_DIR)/lib/NLDM/fakeram_256x128.lib
fle_slice_MACRO_LEFS = $(ASAP7_DIR)/lef/fakeram_256x128.lef

# The top reads the slice as a hardened block, so only the hash unit, the
# clock gate wrapper and their package are shared
FLE_TOP_RTL = rtl/fle_pkg.sv rtl/fle_top_pkg.sv rtl/fle_clock_gate.sv rtl/fle_sync.sv rtl/fle_reset_sync.sv \
	rtl/fle_reset_bridge.sv rtl/fle_fifo_async.sv rtl/fle_cfg_decoder.sv rtl/fle_cfg_output.sv \
	rtl/fle_hash.sv rtl/fle_engine.sv rtl/fle_sram_2048x39.sv rtl/fle_locator.sv rtl/fle_top.sv
fle_top_RTL = $(FLE_TOP_RTL)
fle_top_MACRO_LIBS = $(ASAP7_DIR)/lib/NLDM/fakeram7_2048x39.lib build/fle_slice/views/fle_slice_ss.lib
fle_top_MACRO_LEFS = $(ASAP7_DIR)/lef/fakeram7_2048x39.lef build/fle_slice/views/fle_slice.lef

ASAP7_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
ASAP7_GDS = $(foreach vt,L R SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PYTHON_EXE ?= python3
fle_top_BLOCK_GDS = build/fle_slice/final.gds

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
$(1)_ROUTE_SETTINGS = flow/$(1)/route_settings.tcl

build/$(1)/stamps/synth: FORCE $$(filter build/%,$$($(1)_MACRO_LIBS))
	$$(call write_stamp,$$($(1)_RTL) $$($(1)_SDC) $$($(1)_MACRO_LIBS) tools/synth.tcl tools/tools.mk)

build/synth/$(1)/$(1).v: build/$(1)/stamps/synth
	@mkdir -p build/synth/$(1)
	@echo "synthesis: $(1)"
	$$(call synthesis_command,$(1),$$($(1)_RTL),$$($(1)_MACRO_LIBS),$$($(1)_MACRO_LEFS))

build/$(1)/stamps/floorplan: FORCE build/synth/$(1)/$(1).v
	$$(call write_stamp,build/synth/$(1)/$(1).v $$($(1)_MACRO_LEFS) $$($(1)_SDC) $$($(1)_SETTINGS) $$(filter-out $$($(1)_ROUTE_SETTINGS),$$(wildcard flow/$(1)/*.tcl)) \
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

build/$(1)/5_placed.v: build/$(1)/5_placed.odb flow/write_netlist.tcl
	@echo "placed netlist: $(1)"
	NETLIST_STAGE=5_placed NETLIST_DIR=build/$(1) $$(call layout_command,$(1),flow/write_netlist.tcl,build/$(1)/5_placed_netlist.log)

build/$(1)/stamps/cts: FORCE build/$(1)/5_placed.odb
	$$(call write_stamp,build/$(1)/5_placed.odb $$($(1)_SDC) $$($(1)_SETTINGS) $$($(1)_ROUTE_SETTINGS) flow/cts.tcl $$(FLOW_COMMON))

build/$(1)/6_cts.odb: build/$(1)/stamps/cts
	@echo "clock tree: $(1)"
	$$(call layout_command,$(1),flow/cts.tcl,build/$(1)/6_cts.log)

build/$(1)/stamps/global_route: FORCE build/$(1)/6_cts.odb
	$$(call write_stamp,build/$(1)/6_cts.odb $$($(1)_SDC) $$($(1)_SETTINGS) $$($(1)_ROUTE_SETTINGS) flow/global_route.tcl $$(FLOW_COMMON))

build/$(1)/7_global_route.odb: build/$(1)/stamps/global_route
	@echo "global route: $(1)"
	$$(call layout_command,$(1),flow/global_route.tcl,build/$(1)/7_global_route.log)

build/$(1)/stamps/detail_route: FORCE build/$(1)/7_global_route.odb
	$$(call write_stamp,build/$(1)/7_global_route.odb $$($(1)_SDC) $$($(1)_SETTINGS) $$($(1)_ROUTE_SETTINGS) flow/detail_route.tcl $$(FLOW_COMMON))

build/$(1)/8_route.odb: build/$(1)/stamps/detail_route
	@echo "detailed route: $(1)"
	$$(call layout_command,$(1),flow/detail_route.tcl,build/$(1)/8_route.log)

build/$(1)/stamps/final: FORCE build/$(1)/8_route.odb
	$$(call write_stamp,build/$(1)/8_route.odb $$($(1)_SDC) $$($(1)_SETTINGS) $$($(1)_ROUTE_SETTINGS) flow/final.tcl flow/port_balance.tcl $$(FLOW_COMMON))

build/$(1)/final.def: build/$(1)/stamps/final
	@echo "routed repair and final outputs: $(1)"
	$$(call layout_command,$(1),flow/final.tcl,build/$(1)/9_final.log)

build/$(1)/stamps/gds: FORCE build/$(1)/final.def
	$$(call write_stamp,build/$(1)/final.def flow/gds_merge.py $$($(1)_MACRO_LEFS) $$($(1)_BLOCK_GDS))

build/$(1)/final.gds: build/$(1)/stamps/gds
	@echo "GDS merge: $(1)"
	MERGE_DEF=build/$(1)/final.def MERGE_GDS=$$@ MERGE_LYT=$(ASAP7_DIR)/KLayout/asap7.lyt \
		MERGE_LEFS="$(ASAP7_LEFS) $$($(1)_MACRO_LEFS)" MERGE_CELL_GDS="$(ASAP7_GDS) $$($(1)_BLOCK_GDS)" \
		MERGE_ALLOW_EMPTY="fakeram" $(PYTHON_EXE) flow/gds_merge.py > build/$(1)/gds_merge.log 2>&1 \
		|| { tail -5 build/$(1)/gds_merge.log; exit 1; }

build/$(1)/stamps/views: FORCE build/$(1)/final.def
	$$(call write_stamp,build/$(1)/final.def build/$(1)/final.spef $$($(1)_SDC) flow/views.tcl $$(FLOW_COMMON))

build/$(1)/views/$(1)_ss.lib: build/$(1)/stamps/views
	@echo "views: $(1)"
	FLOW_CORNER=slow $$(call layout_command,$(1),flow/views.tcl,build/$(1)/views_slow.log)
	FLOW_CORNER=fast $$(call layout_command,$(1),flow/views.tcl,build/$(1)/views_fast.log)
	FLOW_CORNER=typical $$(call layout_command,$(1),flow/views.tcl,build/$(1)/views_typical.log)

build/$(1)/$(1)_layout.png: build/$(1)/final.def flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=build/$(1)/final.def IMAGE_PNG=$$@ \
		IMAGE_LEFS="$$($(1)_MACRO_LEFS)" openroad -no_init -exit flow/image.tcl > build/$(1)/image.log 2>&1

.PHONY: $(1)-synth $(1)-floorplan $(1)-pdn $(1)-place $(1)-placed $(1)-placed-netlist $(1)-cts $(1)-global-route $(1)-route $(1)-final $(1)-gds $(1)-views $(1)-image
$(1)-synth: build/synth/$(1)/$(1).v
$(1)-floorplan: build/$(1)/2_floorplan.odb
$(1)-pdn: build/$(1)/3_pdn.odb
$(1)-place: build/$(1)/4_place.odb
$(1)-placed: build/$(1)/5_placed.odb
$(1)-placed-netlist: build/$(1)/5_placed.v
$(1)-cts: build/$(1)/6_cts.odb
$(1)-global-route: build/$(1)/7_global_route.odb
$(1)-route: build/$(1)/8_route.odb
$(1)-final: build/$(1)/final.def
$(1)-gds: build/$(1)/final.gds
$(1)-views: build/$(1)/views/$(1)_ss.lib
$(1)-image: build/$(1)/$(1)_layout.png
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call level_rules,$(level))))

# Bump feed points of the top for the sign-off's power grid analysis
build/fle_top/bumps.toml: build/fle_top/final.def flow/fle_top/write_bumps.tcl flow/fle_top/bump_grid.tcl flow/fle_top/settings.tcl
	BUMPS_LAYOUT=build/fle_top/final.def BUMPS_OUT=$@ openroad -no_init -exit flow/fle_top/write_bumps.tcl \
		> build/fle_top/bumps.log 2>&1 || { tail -5 build/fle_top/bumps.log; exit 1; }

.PHONY: fle_top-bumps
fle_top-bumps: build/fle_top/bumps.toml
