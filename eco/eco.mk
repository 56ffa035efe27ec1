# Jelep-FPU functional ECO revisions

ECO_REVISIONS = eco1 eco2 eco12
ECO_BUILD ?= build

# eco1 and eco2 each start from the base revision's final database and its parasitics
ECO_BASE_DB ?= $(FLOW_DIR)/final.odb
ECO_BASE_SPEF ?= $(FLOW_DIR)/views/jelep_fpu.spef

# Start, patches and change script of each revision
# eco12 is the next stepping with both changes: eco2's final database, then eco1's RTL patch and change
# script on top. Its start is hashed but is never a target here, because make signoff starts eco12 only
# after eco2's own make has returned, and no make may build eco2 beside that one.
ECO_START_DB_eco1 = $(ECO_BASE_DB)
ECO_START_DB_eco2 = $(ECO_BASE_DB)
ECO_START_DB_eco12 = $(ECO_BUILD)/eco2/final.odb
ECO_START_SPEF_eco1 = $(wildcard $(ECO_BASE_SPEF))
ECO_START_SPEF_eco2 = $(wildcard $(ECO_BASE_SPEF))
ECO_START_SPEF_eco12 = $(ECO_BUILD)/eco2/views/jelep_fpu.spef
ECO_START_TARGET_eco1 = $(ECO_BASE_DB)
ECO_START_TARGET_eco2 = $(ECO_BASE_DB)
ECO_START_TARGET_eco12 =
ECO_RTL_PATCHES_eco1 = eco/eco1/rtl.patch
ECO_RTL_PATCHES_eco2 = eco/eco2/rtl.patch
ECO_RTL_PATCHES_eco12 = eco/eco2/rtl.patch eco/eco1/rtl.patch
ECO_TB_PATCHES_eco1 = eco/eco1/tb.patch
ECO_TB_PATCHES_eco2 = eco/eco2/tb.patch
ECO_TB_PATCHES_eco12 = eco/eco2/tb.patch eco/eco12/tb.patch
# The sign-off bench takes twelve runs at most, and the base has twelve, so eco12's interaction phase
# runs inside wbdepth after the priority phase. A revision can still add runs here.
ECO_RUNS_eco12 =
ECO_SCRIPT_eco1 = eco/eco1/eco.tcl
ECO_SCRIPT_eco2 = eco/eco2/eco.tcl
ECO_SCRIPT_eco12 = eco/eco1/eco.tcl

# Apply patches with no fuzz
# A hunk that only applies with fuzz may land on the wrong lines, so it stops the stage.
ECO_PATCH = patch -p1 -F0 --batch --no-backup-if-mismatch

# Read the base's lists from design.json itself, whatever DESIGN_JSON names
eco_json = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))$(2)))' $(1))
ECO_BASE_RTL = $(call eco_json,design.json,["files"])
ECO_BENCH_FILES = $(call eco_json,design.json,["bench"]["files"])
eco_rtl = $(call eco_json,$(ECO_BUILD)/$(1)/design.json,["files"])
ECO_RUN = THREADS=$(THREADS) openroad -no_init -no_splash -exit -threads $(THREADS)
# A detailed route of this block takes about 22 GB, so two revisions built at once on a 47 GB machine
# take turns: a session that routes in detail holds a lock in the build folder while it runs.
ECO_ROUTE_RUN = flock $(abspath $(ECO_BUILD))/detailed_route.lock env THREADS=$(THREADS) \
	openroad -no_init -no_splash -exit -threads $(THREADS)

# Inputs of each stage of revision $(1)
eco_inputs_rtl = design.json $(ECO_BASE_RTL) $(ECO_BENCH_FILES) eco/design_json.py $(ECO_RTL_PATCHES_$(1)) \
	$(ECO_TB_PATCHES_$(1)) $(if $(ECO_RUNS_$(1)),eco/eco.mk)
eco_inputs_synth = $(ECO_BUILD)/$(1)/design.json $(call eco_rtl,$(1)) flow/config.mk constraints/func/jelep_fpu.sdc
eco_inputs_change = $(ECO_START_DB_$(1)) $(ECO_START_SPEF_$(1)) $(ECO_SCRIPT_$(1)) eco/helpers.tcl flow/setup.tcl \
	constraints/func/jelep_fpu.sdc
eco_inputs_route = $(ECO_START_DB_$(1)) $(ECO_BUILD)/$(1)/$(1).odb eco/routing.tcl flow/setup.tcl
eco_inputs_fix = $(ECO_BUILD)/$(1)/eco.odb flow/setup.tcl flow/extract.tcl flow/corners.tcl flow/signoff_view.tcl \
	flow/fix_setup.tcl flow/fix_shift.tcl flow/shift_hold.tcl flow/fix_slew.tcl flow/fix_route.tcl constraints/func/jelep_fpu.sdc \
	constraints/shift/jelep_fpu.sdc
eco_inputs_final = $(ECO_BUILD)/$(1)/fix.odb flow/setup.tcl flow/final.tcl constraints/func/jelep_fpu.sdc

# Hash the inputs of a revision's stage, as flow.mk does
ECO_HASHES = $(foreach revision,$(ECO_REVISIONS),$(foreach stage,rtl synth change route fix final,\
	$(ECO_BUILD)/$(revision)/$(stage).hash))

$(ECO_HASHES): flow-force
	@mkdir -p $(@D)
	@new=$@.new.$$$$; sha256sum $(call eco_inputs_$(basename $(notdir $@)),$(notdir $(@D))) > $$new || \
	    { rm -f $$new; false; }; \
	if cmp -s $$new $@; then rm $$new; \
	else mv -f $$new $@; echo "eco: inputs of $(notdir $(@D)) $(basename $(notdir $@)) changed"; fi

# Stages of one revision
# eco/REVISION/eco.tcl is a session of its own: it reads ECO_DB, and ECO_SPEF if it times anything,
# makes the change, legalizes the new cells and writes REVISION.odb into FLOW_DIR. eco/routing.tcl
# then compares that database with the base and routes every changed net.
define ECO_RULES
.PHONY: $(1) $(1)-rtl $(1)-synth $(1)-route $(1)-timing-fix $(1)-report $(1)-scan-shift
$(1): $(ECO_BUILD)/$(1)/final.odb $(ECO_BUILD)/$(1)/final.gds $(ECO_BUILD)/$(1)/views/jelep_fpu_SS.lib \
	$(ECO_BUILD)/$(1)/views/jelep_fpu_FF.lib
$(1)-rtl: $(ECO_BUILD)/$(1)/design.json
$(1)-synth: $(ECO_BUILD)/$(1)/synth.v
$(1)-route: $(ECO_BUILD)/$(1)/eco.odb
$(1)-timing-fix: $(ECO_BUILD)/$(1)/fix.odb

$(ECO_BUILD)/$(1)/synth.hash: $(ECO_BUILD)/$(1)/design.json
$(ECO_BUILD)/$(1)/change.hash: $(ECO_START_TARGET_$(1))
$(ECO_BUILD)/$(1)/route.hash: $(ECO_BUILD)/$(1)/$(1).odb
$(ECO_BUILD)/$(1)/fix.hash: $(ECO_BUILD)/$(1)/eco.odb
$(ECO_BUILD)/$(1)/final.hash: $(ECO_BUILD)/$(1)/fix.odb

# Patch a copy of the RTL, and of the bench where the revision has bench patches, in their order
$(ECO_BUILD)/$(1)/design.json: $(ECO_BUILD)/$(1)/rtl.hash
	rm -rf $(ECO_BUILD)/$(1)/rtl $(ECO_BUILD)/$(1)/tb
	mkdir -p $(ECO_BUILD)/$(1)/rtl
	cp $(ECO_BASE_RTL) $(ECO_BUILD)/$(1)/rtl/
	for patch in $(ECO_RTL_PATCHES_$(1)); do \
	    echo "eco: $(1) applies $$$$patch"; \
	    $(ECO_PATCH) -d $(ECO_BUILD)/$(1) < $$$$patch || exit 1; \
	done
	if [ -n "$(ECO_TB_PATCHES_$(1))" ]; then \
	    mkdir -p $(ECO_BUILD)/$(1)/tb && cp $(ECO_BENCH_FILES) $(ECO_BUILD)/$(1)/tb/ || exit 1; \
	    for patch in $(ECO_TB_PATCHES_$(1)); do \
	        echo "eco: $(1) applies $$$$patch"; \
	        $(ECO_PATCH) -d $(ECO_BUILD)/$(1) < $$$$patch || exit 1; \
	    done; \
	fi
	python3 eco/design_json.py design.json $(ECO_BUILD)/$(1) $(ECO_RUNS_$(1))

# Synthesize the patched RTL with the base's settings, for the equivalence proof
$(ECO_BUILD)/$(1)/synth.v: $(ECO_BUILD)/$(1)/synth.hash
	env -u MAKEFLAGS -u MAKELEVEL $$(MAKE) -C $(FLOW_HOME) \
	    DESIGN_CONFIG=$(abspath flow/config.mk) DESIGN_JSON=$(abspath $(ECO_BUILD)/$(1)/design.json) \
	    WORK_HOME=$(abspath $(ECO_BUILD)/$(1)/orfs) NUM_CORES=$(THREADS) \
	    DONT_USE_CELLS='$(FLOW_DONT_USE)' clean_synth synth
	cp $(ECO_BUILD)/$(1)/orfs/results/asap7/jelep_fpu/base/1_2_yosys.v $$@
	cp $(ECO_BUILD)/$(1)/orfs/reports/asap7/jelep_fpu/base/synth_stat.txt $(ECO_BUILD)/$(1)/synth_stat.txt

# Make the change on the revision's start database
$(ECO_BUILD)/$(1)/$(1).odb: $(ECO_BUILD)/$(1)/change.hash
	ECO_REVISION=$(1) ECO_DB=$(abspath $(ECO_START_DB_$(1))) \
	    ECO_SPEF=$(abspath $(or $(ECO_START_SPEF_$(1)),$(ECO_BASE_SPEF))) FLOW_DIR=$(abspath $(ECO_BUILD)/$(1)) \
	    $(ECO_RUN) -log $(ECO_BUILD)/$(1)/$(1).log $(ECO_SCRIPT_$(1))

# Route the changed nets and fill
# The reports do not stop the stage, as in flow.mk. Sign-off judges the final database.
# A session that ends with code 3 has noted a net whose pin lost access, and the next one routes it
# afresh.
$(ECO_BUILD)/$(1)/eco.odb: $(ECO_BUILD)/$(1)/route.hash
	rm -f $(ECO_BUILD)/$(1)/eco_access_nets.txt
	for attempt in 1 2 3 4 5; do \
	    ECO_REVISION=$(1) ECO_DB=$(abspath $(ECO_START_DB_$(1))) FLOW_DIR=$(abspath $(ECO_BUILD)/$(1)) \
	        $(ECO_ROUTE_RUN) -log $(ECO_BUILD)/$(1)/eco_$$$$attempt.log eco/routing.tcl; \
	    status=$$$$?; \
	    [ $$$$status -eq 3 ] || break; \
	done; \
	test $$$$status -eq 0
	(for corner in SS FF; do \
	    CLOCK_REPORT_DB=$(abspath $(ECO_BUILD)/$(1))/eco.odb CLOCK_REPORT_CORNER=$$$$corner \
	    CLOCK_REPORT_OUT=$(abspath $(ECO_BUILD)/$(1))/eco_clock_$$$$corner.rpt FLOW_DIR=$(abspath $(ECO_BUILD)/$(1)) \
	    CLOCK_REPORT_LOOP_FLOOR_PS=0 \
	    $(ECO_RUN) -log $(ECO_BUILD)/$(1)/eco_clock_$$$$corner.log scripts/clock_report.tcl || exit 1; \
	done) || echo "eco: WARNING, the $(1) clock report failed, see $(ECO_BUILD)/$(1)/eco_clock_*.log"
	$$(MAKE) --no-print-directory $(1)-report

# Report the new cells' slack and their clock leaves' skew, one session for each corner and mode
$(1)-report:
	(for view in SS:func FF:func FF:shift; do \
	    ECO_REPORT_CORNER=$$$${view%:*} ECO_REPORT_MODE=$$$${view#*:} FLOW_DIR=$(abspath $(ECO_BUILD)/$(1)) \
	    $(ECO_RUN) -log $(ECO_BUILD)/$(1)/eco_timing_$$$${view%:*}_$$$${view#*:}.log eco/report.tcl || exit 1; \
	done) || echo "eco: WARNING, the $(1) timing report failed, see $(ECO_BUILD)/$(1)/eco_timing_*.log"

# Fix the last setup and hold misses with the base's timing-fix stage
# Rerouting the changed nets moves the wires of their neighbours as well, and the base closes setup at
# SS with little to spare, so the revision's routed database gets the same sizing, hold repair and
# incremental route as the base's. Those scripts read route.odb and route.spef and write fix.odb.
$(ECO_BUILD)/$(1)/fix.odb: $(ECO_BUILD)/$(1)/fix.hash
	rm -f $(ECO_BUILD)/$(1)/fix.odb $(ECO_BUILD)/$(1)/route.odb $(ECO_BUILD)/$(1)/fix_access_nets.txt
	ln -s eco.odb $(ECO_BUILD)/$(1)/route.odb
	EXTRACT_STAGE=route FLOW_DIR=$(abspath $(ECO_BUILD)/$(1)) $(ECO_RUN) -log $(ECO_BUILD)/$(1)/route_extract.log \
	    flow/extract.tcl
	FLOW_DIR=$(abspath $(ECO_BUILD)/$(1)) $(ECO_RUN) -log $(ECO_BUILD)/$(1)/fix_setup.log flow/fix_setup.tcl
	FLOW_DIR=$(abspath $(ECO_BUILD)/$(1)) $(ECO_RUN) -log $(ECO_BUILD)/$(1)/fix_shift.log flow/fix_shift.tcl
	FLOW_DIR=$(abspath $(ECO_BUILD)/$(1)) $(ECO_RUN) -log $(ECO_BUILD)/$(1)/fix_slew.log flow/fix_slew.tcl
	for attempt in 1 2; do \
	    echo "eco: routing the $(1) timing fix, attempt $$$$attempt"; \
	    FLOW_DIR=$(abspath $(ECO_BUILD)/$(1)) $(ECO_ROUTE_RUN) -log $(ECO_BUILD)/$(1)/fix_route_$$$$attempt.log \
	        flow/fix_route.tcl; \
	    status=$$$$?; \
	    [ $$$$status -eq 3 ] || break; \
	done; \
	test $$$$status -eq 0

# Write the final database, netlist and views with the base's final stage
$(ECO_BUILD)/$(1)/final.odb: $(ECO_BUILD)/$(1)/final.hash
	FLOW_DIR=$(abspath $(ECO_BUILD)/$(1)) $(ECO_RUN) -log $(ECO_BUILD)/$(1)/final.log flow/final.tcl

$(ECO_BUILD)/$(1)/views/jelep_fpu_%.lib: $(ECO_BUILD)/$(1)/final.odb flow/timing_model.tcl
	VIEW_CORNER=$$* FLOW_DIR=$(abspath $(ECO_BUILD)/$(1)) \
	    $(ECO_RUN) -log $(ECO_BUILD)/$(1)/timing_model_$$*.log flow/timing_model.tcl

$(ECO_BUILD)/$(1)/final.gds: $(ECO_BUILD)/$(1)/final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_PLATFORM)/KLayout/asap7.lyt \
	    --output $(ECO_BUILD)/$(1)/klayout.lyt --lef-files $(FLOW_LEFS) --reference-dir $(ECO_BUILD)/$(1)
	GDS_ALLOW_EMPTY='fakeregfile_64x64' klayout -zz -rd design_name=jelep_fpu \
	    -rd in_def=$(ECO_BUILD)/$(1)/final.def -rd in_files="$(FLOW_GDS)" -rd seal_file= \
	    -rd out_file=$$@ -rd tech_file=$(ECO_BUILD)/$(1)/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py >$(ECO_BUILD)/$(1)/gds.log 2>&1 || \
	    (tail -20 $(ECO_BUILD)/$(1)/gds.log; rm -f $$@; false)

# Shift every chain of the revision's final database
$(1)-scan-shift: $(ECO_BUILD)/$(1)/final.odb
	SCAN_DB=$(ECO_BUILD)/$(1)/final.odb SCAN_WORK=$(ECO_BUILD)/$(1)/scan bash scripts/scan_shift.sh
endef

$(foreach revision,$(ECO_REVISIONS),$(eval $(call ECO_RULES,$(revision))))

# See the patch step stop on a hunk that needs fuzz
.PHONY: eco-patch-test
eco-patch-test:
	ECO_PATCH="$(ECO_PATCH)" bash scripts/patch_fuzz_test.sh eco/eco1/rtl.patch $(ECO_BUILD)/patch_test $(ECO_BASE_RTL)
