# Own verification checks

FLOW_DIR ?= build/flow
SCAN_DB ?= $(FLOW_DIR)/place.odb
SCAN_WORK ?= build/vscripts/scan
XCHECK_WORK ?= build/vscripts/xcheck
GRID_CHECK_BASE ?= $(FLOW_DIR)/final.odb
GRID_CHECK_DB ?=
GRID_FAULT_WORK ?= build/vscripts/grid_check
GRID_CHECK_RUN = openroad -no_init -no_splash -exit -threads 4

.PHONY: scan-shift xcheck grid-check grid-check-fault priority-report

# shift every chain of the placed database
scan-shift: $(SCAN_DB)
	SCAN_DB=$(SCAN_DB) SCAN_WORK=$(SCAN_WORK) bash scripts/scan_shift.sh

# unknown control outputs of the RTL after reset
xcheck:
	XCHECK_WORK=$(XCHECK_WORK) bash scripts/xcheck.sh

# power grid, supply pins and macros of a revision against the base
# The databases are plain variables, so that the check never rebuilds a stage.
grid-check:
	GRID_CHECK_DB=$(GRID_CHECK_DB) GRID_CHECK_BASE=$(GRID_CHECK_BASE) $(GRID_CHECK_RUN) scripts/grid_check.tcl

# the priority registers at SS on an eco1 or eco12 final database's own extraction
# The database is a plain variable, so that the report never rebuilds a stage.
PRIORITY_REPORT_DB ?=
priority-report:
	PRIORITY_REPORT_DB=$(PRIORITY_REPORT_DB) openroad -no_init -no_splash -exit -threads 4 scripts/priority_report.tcl

# grid check on a cut strap, a moved macro and the unchanged revision
# Each bad copy must fail in its own group alone, and the revision itself must pass.
grid-check-fault:
	rm -f $(addprefix $(GRID_FAULT_WORK)/,strap_cut.odb macro_moved.odb strap_cut.log macro_moved.log revision.log)
	GRID_FAULT_DB=$(GRID_CHECK_DB) GRID_FAULT_WORK=$(GRID_FAULT_WORK) $(GRID_CHECK_RUN) scripts/grid_check_fault.tcl
	for check in strap_cut:VDD_wires macro_moved:macros revision:; do \
	    name=$${check%:*}; group=$$(echo $${check#*:} | tr _ ' '); log=$(GRID_FAULT_WORK)/$$name.log; \
	    database=$(GRID_FAULT_WORK)/$$name.odb; \
	    [ $$name = revision ] && database=$(GRID_CHECK_DB); \
	    [ -s "$$database" ] || { echo "grid-check-fault: FAIL, $$database is missing"; exit 1; }; \
	    echo "grid-check-fault: checking $$database"; \
	    GRID_CHECK_DB=$$database GRID_CHECK_BASE=$(GRID_CHECK_BASE) $(GRID_CHECK_RUN) scripts/grid_check.tcl > $$log 2>&1; \
	    status=$$?; \
	    grep '^grid_check: [^,:]* differ\|^grid_check: FAIL\|^grid_check: PASS' $$log; \
	    differing=$$(grep -c '^grid_check: [^,:]* differ' $$log); \
	    if [ -z "$$group" ]; then \
	        [ $$status -eq 0 ] && grep -q '^grid_check: PASS$$' $$log; \
	    else \
	        [ $$status -ne 0 ] && [ $$differing -eq 1 ] && grep -q "^grid_check: $$group differ" $$log; \
	    fi || { echo "grid-check-fault: FAIL on $$name, see $$log"; exit 1; }; \
	done
	@echo "grid-check-fault: PASS"
