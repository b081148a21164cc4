# Engineering change stage on the routed top

# Last layout stage of each level, whose database the netlist checks and the
# hand-off views read
fle_slice_LAST_STAGE = 9_final
fle_top_LAST_STAGE = 9_eco

include tools/eco.mk

# The change buffers the test port nets and splits the data nets that the
# router sent round the channel under the locators. It rewrites the top's
# final.def, final.v and final.spef, so everything that reads them waits for it.
build/fle_top/stamps/eco: FORCE build/fle_top/final.def
	$(call write_stamp,build/fle_top/9_final.odb $(fle_top_SDC) $(fle_top_SETTINGS) $(fle_top_ROUTE_SETTINGS) \
		flow/eco.tcl $(FLOW_COMMON) tools/eco.mk tools/eco_hooks.tcl)

build/fle_top/9_eco.odb: build/fle_top/stamps/eco
	@echo "engineering change: fle_top"
	$(call eco_command,fle_top,flow/eco.tcl,build/fle_top/9_eco.log)

build/fle_top/stamps/gds build/fle_top/fle_top_layout.png build/fle_top/bumps.toml: build/fle_top/9_eco.odb

.PHONY: fle_top-eco
fle_top-eco: build/fle_top/9_eco.odb
