# Flat timing and supply drop maps

# Run a timing session through the router. The session's folder is known only
# at run time, so its log path stays a shell variable here.
flat_session = $(call layout_command,fle_top,scripts/flat_timing/flat_timing.tcl,$$FLAT_OUT/session.log)

.PHONY: flat-timing flat-timing-test ir-maps ir-maps-test

# Give each session one thread, as up to four run side by side
flat-timing flat-timing-test: TOOL_THREADS = 1

flat-timing:
	@FLAT_STAGE='$(FLAT_STAGE)' FLAT_SESSION='$(flat_session)' scripts/flat_timing/run.sh

flat-timing-test:
	@FLAT_SESSION='$(flat_session)' scripts/flat_timing/test_cases.sh

# Sign-off computes power, and so the drop, at the typical corner (0.70 V)
IR_SUPPLY_V = 0.70
IR_LEVELS = fle_slice fle_top

ir-maps:
	@status=0; \
	for level in $(IR_LEVELS); do \
		python3 scripts/ir_map/ir_map.py build/signoff/$$level --limits signoff/$$level.limits.toml \
			--supply $(IR_SUPPLY_V) --out build/ir_map/$$level || status=1; \
	done; \
	exit $$status

ir-maps-test:
	@scripts/ir_map/test_cases.sh
