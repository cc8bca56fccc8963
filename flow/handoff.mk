# HAND-OFF
# The views of both levels for chip integration, written afresh into build/handoff from each level's
# final database. No stage is made from here, because a stage made with another thread count would
# rebuild the level: a missing input stops the target with its name.
HANDOFF_DIR := build/handoff
HANDOFF_LOGS := build/handoff_logs
HANDOFF_LEVELS ?= ecn_slice ecn_switch
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_OPENROAD := openroad -exit -no_init -threads 1

# The slice is hardened once and placed four times in the top. Its abstract views are handed off as
# the top was built on them, where the top's own are written here.
HANDOFF_PARTITIONS := ecn_slice
HANDOFF_PLACEMENTS := 4
handoff_partition = $(filter $(1),$(HANDOFF_PARTITIONS))
handoff_blocks = $(if $(call handoff_partition,$(1)),,$(HANDOFF_PARTITIONS))

handoff_views = $(foreach level,$(1),$(addprefix $(HANDOFF_DIR)/$(level)/$(level), \
    .gds .lef .v _pg.v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc)))
HANDOFF_RECORDS := $(HANDOFF_DIR)/reports/latency.txt $(HANDOFF_DIR)/reports/signoff_verdicts.txt
ifeq ($(sort $(HANDOFF_LEVELS)),ecn_slice ecn_switch)
HANDOFF_RECORDS += $(HANDOFF_DIR)/reports/flat/summary.txt
endif

handoff_need = for file in $(1); do test -f $$file || { echo "handoff: missing $$file for $@"; exit 1; }; done; \
    mkdir -p $(@D) $(HANDOFF_LOGS)
handoff_session = $(HANDOFF_OPENROAD) $(1) > $(HANDOFF_LOGS)/$(2).log 2>&1 \
    || { tail -20 $(HANDOFF_LOGS)/$(2).log; echo "handoff: $@ not written"; exit 1; }

.PHONY: handoff handoff-views handoff-readback latency

handoff:
	rm -rf $(HANDOFF_DIR) $(HANDOFF_LOGS)
	$(MAKE) -j $(THREADS) handoff-views HANDOFF_LEVELS="$(HANDOFF_LEVELS)"
	$(MAKE) -j $(THREADS) handoff-readback HANDOFF_LEVELS="$(HANDOFF_LEVELS)"
	flow/handoff/manifest.sh $(HANDOFF_DIR) $(HANDOFF_LEVELS)

handoff-views: $(call handoff_views,$(HANDOFF_LEVELS)) $(HANDOFF_RECORDS)

# LAYOUT
# The top's GDS already holds the slice's layout, merged in when it was written.
$(HANDOFF_DIR)/%.gds:
	@$(call handoff_need,build/$(*D)/8_final.gds)
	cp build/$(*D)/8_final.gds $@

# ABSTRACT VIEWS
# A level's views are written in sessions of their own, the Liberty one corner at a time, with the
# partitions inside it read through their own views.
handoff_written = build/$(1)/8_final.odb $(foreach block,$(call handoff_blocks,$(1)),build/$(block)/$(block).lef)

$(HANDOFF_DIR)/%.lef:
	@$(call handoff_need,$(if $(call handoff_partition,$(*D)),build/$(*D)/$(*D).lef,$(call handoff_written,$(*D))))
	$(if $(call handoff_partition,$(*D)),cp build/$(*D)/$(*D).lef $@,HANDOFF_LEVEL=$(*D) HANDOFF_VIEW=lef HANDOFF_OUTPUT=$@ \
	    $(call handoff_session,flow/handoff/views.tcl,$(*F)_lef))

$(HANDOFF_DIR)/%.lib:
	@$(call handoff_need,$(if $(call handoff_partition,$(*D)),build/$(*D)/$(*F).lib,$(call handoff_written,$(*D)) \
	    $(foreach block,$(call handoff_blocks,$(*D)),build/$(block)/$(block)_$(patsubst $(*D)_%,%,$(*F)).lib)))
	$(if $(call handoff_partition,$(*D)),cp build/$(*D)/$(*F).lib $@,HANDOFF_LEVEL=$(*D) \
	    HANDOFF_VIEW=$(patsubst $(*D)_%,%,$(*F)) HANDOFF_OUTPUT=$@ HANDOFF_PARASITICS=$(HANDOFF_LOGS)/$(*F).spef \
	    $(call handoff_session,flow/handoff/views.tcl,$(*F)))

# NETLISTS
# The plain netlist is the one that sign-off and flat timing read. The one with supply pins is
# written from the same database.
$(HANDOFF_DIR)/%_pg.v:
	@$(call handoff_need,$(call handoff_written,$(*D)))
	HANDOFF_LEVEL=$(*D) HANDOFF_OUTPUT=$@ $(call handoff_session,flow/handoff/netlist.tcl,$(*F)_pg)

$(HANDOFF_DIR)/%.v:
	@$(call handoff_need,build/$(*D)/8_final.v)
	cp build/$(*D)/8_final.v $@

# PARASITICS
$(HANDOFF_DIR)/%.spef:
	@$(call handoff_need,build/$(*D)/8_final_$(patsubst $(*D)_%,%,$(*F)).spef)
	cp build/$(*D)/8_final_$(patsubst $(*D)_%,%,$(*F)).spef $@

# CONSTRAINTS
# Each mode's constraints as the timer reads them on the final database, with the port budgets
# resolved to their reference registers.
$(HANDOFF_DIR)/%.sdc:
	@$(call handoff_need,$(call handoff_written,$(*D)) flow/sdc/$(*F).sdc \
	    $(foreach corner,$(HANDOFF_CORNERS),build/$(*D)/8_final_$(corner).spef \
	    $(foreach block,$(call handoff_blocks,$(*D)),build/$(block)/$(block)_$(corner).lib)))
	HANDOFF_LEVEL=$(*D) HANDOFF_MODE=$(patsubst $(*D)_%,%,$(*F)) HANDOFF_OUTPUT=$@ \
	    $(call handoff_session,flow/handoff/sdc.tcl,$(*F)_sdc)

# RECORDS
# The flat timing reports must come from the netlists and parasitics that are handed off.
$(HANDOFF_DIR)/reports/flat/summary.txt:
	@$(call handoff_need,build/flat/summary.txt build/flat/boundaries.txt \
	    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),build/flat/$(mode)_$(corner).rpt)))
	for level in $(HANDOFF_LEVELS); do \
	    cmp -s build/flat/inputs/$$level.v build/$$level/8_final.v || { echo "handoff: flat timing did not read build/$$level/8_final.v"; exit 1; }; \
	    for corner in $(HANDOFF_CORNERS); do \
	        cmp -s build/flat/inputs/spef/$$corner/$$level.spef build/$$level/8_final_$$corner.spef \
	            || { echo "handoff: flat timing did not read build/$$level/8_final_$$corner.spef"; exit 1; }; \
	    done; \
	done
	cp build/flat/boundaries.txt $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),build/flat/$(mode)_$(corner).rpt)) $(@D)
	cp build/flat/summary.txt $@

$(HANDOFF_DIR)/reports/latency.txt:
	@$(call handoff_need,build/release/latency.txt)
	tests/latency/run.sh --check build/release/latency.txt
	cp build/release/latency.txt $@

# The last line of each level's sign-off log, plain and at release, is the run's verdict.
HANDOFF_SIGNOFF_LOGS = $(foreach level,$(HANDOFF_LEVELS),build/release/$(level).log build/release/$(level)_release.log)
$(HANDOFF_DIR)/reports/signoff_verdicts.txt:
	@$(call handoff_need,$(HANDOFF_SIGNOFF_LOGS))
	for log in $(HANDOFF_SIGNOFF_LOGS); do \
	    verdict=$$(tail -n 1 $$log | grep '^SIGNOFF ') \
	        || { echo "handoff: $$log does not end with a verdict"; exit 1; }; \
	    echo "$$log: $$verdict"; \
	done > $@

# READ-BACK
# Each view is read once more in a fresh session: the layout in KLayout, the abstract views, netlists,
# parasitics and constraints in OpenROAD.
HANDOFF_READBACK := $(foreach level,$(HANDOFF_LEVELS),$(foreach part,gds netlist supply views,$(HANDOFF_LOGS)/$(level)_$(part).txt))

handoff-readback: $(HANDOFF_DIR)/readback.txt
.SECONDARY: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_LOGS)/$(level)_ports.txt)

$(HANDOFF_DIR)/readback.txt: $(HANDOFF_READBACK)
	cat $^ > $@

$(HANDOFF_LOGS):
	mkdir -p $@

$(HANDOFF_LOGS)/%_gds.txt: | $(HANDOFF_LOGS)
	$(PYTHON_EXE) flow/handoff/gds_readback.py $* $(HANDOFF_DIR)/$*/$*.gds \
	    $(foreach block,$(call handoff_blocks,$*),$(block) $(HANDOFF_DIR)/$(block)/$(block).gds $(HANDOFF_PLACEMENTS)) > $@.new \
	    || { cat $@.new; echo "handoff: $(HANDOFF_DIR)/$*/$*.gds does not read back"; exit 1; }
	mv $@.new $@

$(HANDOFF_LOGS)/%_netlist.txt $(HANDOFF_LOGS)/%_ports.txt: | $(HANDOFF_LOGS)
	HANDOFF_LEVEL=$* HANDOFF_PART=netlist HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_REPORT=$(HANDOFF_LOGS)/$*_netlist.txt \
	    HANDOFF_PORTS=$(HANDOFF_LOGS)/$*_ports.txt $(call handoff_session,flow/handoff/readback.tcl,$*_readback_netlist)

$(HANDOFF_LOGS)/%_supply.txt: | $(HANDOFF_LOGS)
	HANDOFF_LEVEL=$* HANDOFF_PART=supply HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_REPORT=$@ \
	    $(call handoff_session,flow/handoff/readback.tcl,$*_readback_supply)

$(HANDOFF_LOGS)/%_views.txt: $(HANDOFF_LOGS)/%_ports.txt | $(HANDOFF_LOGS)
	HANDOFF_LEVEL=$* HANDOFF_PART=views HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_REPORT=$@ HANDOFF_PORTS=$< \
	    HANDOFF_WRAPPER=$(HANDOFF_LOGS)/$*_wrapper.v $(call handoff_session,flow/handoff/readback.tcl,$*_readback_views)

# LATENCY RECORD
latency:
	THREADS=$(THREADS) tests/latency/run.sh
