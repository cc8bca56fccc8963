# TOP SETTINGS
# The top's own settings file feeds every stage of the top, so it joins their checksums.
ifeq ($(LEVEL),ecn_switch)
$(foreach stage,1_synth 2_scan 3_floorplan 4_pdn 5_place 6_cts 7_grt,$(BUILD_DIR)/$(stage).sum): flow/top/settings.tcl
endif

# The layout picture of the placed top is written headless.
export QT_QPA_PLATFORM := offscreen

# FLOORPLAN CHECK
# The placed database of a level is held to the floorplan and scan targets that sign-off does not
# measure. Every bad case in tests/cases/floorplan must make the check fail on the items that its
# expect file names.
.PHONY: check-floorplan check-floorplan-levels check-floorplan-cases
CHECK_DESIGN ?= $(BUILD_DIR)/5_place.odb

check-floorplan: $(CHECK_DESIGN) flow/check/floorplan.tcl
	@mkdir -p $(BUILD_DIR)/logs
	CHECK_LEVEL=$(LEVEL) CHECK_DESIGN=$(CHECK_DESIGN) $(OPENROAD) flow/check/floorplan.tcl 2>&1 \
	    | tee $(BUILD_DIR)/logs/check_floorplan.log; exit $${PIPESTATUS[0]}

check-floorplan-levels:
	$(MAKE) LEVEL=ecn_slice THREADS=$(THREADS) check-floorplan
	$(MAKE) LEVEL=ecn_switch THREADS=$(THREADS) check-floorplan

check-floorplan-cases:
	THREADS=$(THREADS) flow/check/cases.sh

# The top's ECO rounds buffer heavily loaded slice outputs and trim its clock taps against extraction,
# by its own procedures.
ifeq ($(LEVEL),ecn_switch)
$(BUILD_DIR)/8_eco.sum $(BUILD_DIR)/8_eco2.sum $(BUILD_DIR)/8_eco3.sum: flow/top/eco_clock.tcl flow/top/eco_pins.tcl flow/top/clock_trim.tcl flow/top/clock_tree.tcl flow/slice/clock_tree.tcl
endif
