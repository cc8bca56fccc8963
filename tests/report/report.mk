# RELEASE REPORTS
# Figures of a built level for the release notes. Each rule reads what the flow and sign-off have
# already written and builds nothing, so a missing input stops it.
.PHONY: report-ir report-cells report-view-error report-view-error-slow report-view-error-fast

# Static drop by rail, from a sign-off run's folder (its --out, by default sign-off's own).
REPORT_SIGNOFF_DIR ?= build/signoff/$(LEVEL)
report-ir:
	$(PYTHON_EXE) tests/report/ir_share.py $(REPORT_SIGNOFF_DIR) --write

# Cells by class in the final database, and the clock tree's share of power. The activity is the
# workload's that sign-off's power check wrote in the same run folder, where there is one. A VCD or
# SAIF may stand in, with REPORT_ACTIVITY_SCOPE for the instance that the level stands at.
REPORT_STAGE ?= 8_final
REPORT_ACTIVITY ?= $(wildcard $(REPORT_SIGNOFF_DIR)/activity/activity.tcl)
REPORT_ACTIVITY_SCOPE ?=
report-cells:
	@mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	STAGE=$(REPORT_STAGE) ACTIVITY=$(REPORT_ACTIVITY) ACTIVITY_SCOPE=$(REPORT_ACTIVITY_SCOPE) \
	    $(OPENROAD) tests/report/cells.tcl > $(BUILD_DIR)/logs/report_cells.log 2>&1 \
	    || { tail -5 $(BUILD_DIR)/logs/report_cells.log; exit 1; }
	@cat $(BUILD_DIR)/reports/$(REPORT_STAGE)_cells.txt

# Slice boundary paths through the slice's Liberty view and flat, one timer session for each model
# and corner. The flat session of a corner pairs its paths with the view session's, so it runs
# second.
VIEW_ERROR_DIR := $(BUILD_DIR)/reports/view_error
define view_error_session
	LEVEL=$(LEVEL) VIEW_ERROR_MODEL=$(1) VIEW_ERROR_CORNER=$(2) VIEW_ERROR_OUT=$(VIEW_ERROR_DIR) \
	    sta -no_init -exit tests/report/view_error.tcl > $(VIEW_ERROR_DIR)/$(1)_$(2).log 2>&1 \
	    || { tail -20 $(VIEW_ERROR_DIR)/$(1)_$(2).log; exit 1; }
endef

report-view-error: report-view-error-slow report-view-error-fast
report-view-error-slow report-view-error-fast: report-view-error-%:
	@mkdir -p $(VIEW_ERROR_DIR)
	$(call view_error_session,view,$*)
	$(call view_error_session,flat,$*)
	@sed -n '/^View against flat/,$$p' $(VIEW_ERROR_DIR)/flat_$*.txt
