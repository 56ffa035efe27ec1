# Jelep-FPU flow

export FLOW_HOME ?= /opt/orfs/flow
FLOW_DIR ?= build/flow
THREADS ?= 8
DESIGN_JSON ?= design.json

# The platform's list plus DFFHQx4, which has no scan twin. It is given on make's command line,
# because the platform's config.mk would overwrite it.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

FLOW_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
FLOW_ORFS = $(FLOW_DIR)/orfs
FLOW_ORFS_RESULTS = $(FLOW_ORFS)/results/asap7/jelep_fpu/base
FLOW_ORFS_REPORTS = $(FLOW_ORFS)/reports/asap7/jelep_fpu/base
FLOW_RUN = FLOW_DIR=$(abspath $(FLOW_DIR)) THREADS=$(THREADS) openroad -no_init -no_splash -exit -threads $(THREADS)

# Inputs of each stage
FLOW_INPUTS_synth = $(FLOW_DIR)/synth_files.txt $(FLOW_RTL) flow/config.mk constraints/func/jelep_fpu.sdc flow/synth_report.tcl
FLOW_INPUTS_floorplan = $(FLOW_DIR)/synth.odb flow/setup.tcl flow/floorplan.tcl
FLOW_INPUTS_pdn = $(FLOW_DIR)/floorplan.odb flow/setup.tcl flow/pdn.tcl
FLOW_INPUTS_scan = $(FLOW_DIR)/pdn.odb flow/setup.tcl flow/scan.tcl
FLOW_INPUTS_gpl = $(FLOW_DIR)/scan.odb flow/setup.tcl flow/gpl.tcl flow/scan_chains.tcl constraints/func/jelep_fpu.sdc
FLOW_INPUTS_place = $(FLOW_DIR)/gpl.odb flow/setup.tcl flow/place.tcl flow/hold_report.tcl constraints/func/jelep_fpu.sdc
FLOW_INPUTS_cts = $(FLOW_DIR)/place.odb flow/setup.tcl flow/corners.tcl flow/signoff_view.tcl flow/cts.tcl flow/scan_reorder.tcl flow/cts_shift.tcl flow/shift_hold.tcl constraints/func/jelep_fpu.sdc constraints/shift/jelep_fpu.sdc
FLOW_INPUTS_route = $(FLOW_DIR)/cts.odb flow/setup.tcl flow/corners.tcl flow/route.tcl constraints/func/jelep_fpu.sdc
FLOW_INPUTS_fix = $(FLOW_DIR)/route.odb $(FLOW_DIR)/route.spef flow/setup.tcl flow/corners.tcl flow/signoff_view.tcl flow/fix_setup.tcl flow/fix_shift.tcl flow/shift_hold.tcl flow/fix_slew.tcl flow/fix_route.tcl constraints/func/jelep_fpu.sdc constraints/shift/jelep_fpu.sdc

FLOW_INPUTS_final = $(FLOW_DIR)/fix.odb flow/setup.tcl flow/final.tcl constraints/func/jelep_fpu.sdc

.PHONY: synth floorplan pdn scan gpl place cts route timing-fix final flow-force
synth: $(FLOW_DIR)/synth.odb
floorplan: $(FLOW_DIR)/floorplan.odb
pdn: $(FLOW_DIR)/pdn.odb
scan: $(FLOW_DIR)/scan.odb
gpl: $(FLOW_DIR)/gpl.odb
place: $(FLOW_DIR)/place.odb
cts: $(FLOW_DIR)/cts.odb
route: $(FLOW_DIR)/route.odb
timing-fix: $(FLOW_DIR)/fix.odb
final: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.gds $(FLOW_DIR)/views/jelep_fpu_SS.lib $(FLOW_DIR)/views/jelep_fpu_FF.lib

# Hash the inputs
# The stamp is rewritten only when the hash changes, so a stage reruns on a change of content, never
# on a touched file alone.
# Each make writes its own temporary file, since the ECO revisions are built by two makes at once and
# both hash the base's stages.
$(FLOW_DIR)/%.hash: flow-force
	@mkdir -p $(@D)
	@new=$@.new.$$$$; sha256sum $(FLOW_INPUTS_$*) > $$new || { rm -f $$new; false; }; \
	if cmp -s $$new $@; then rm $$new; else mv -f $$new $@; echo "flow: inputs of $* changed"; fi

flow-force: ;

# Take the RTL list from design.json
# Synthesis reads only this list from the file, so a change to the bench's part leaves the netlist alone.
$(FLOW_DIR)/synth_files.txt: flow-force
	@mkdir -p $(@D)
	@new=$@.new.$$$$; \
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) > $$new || \
	    { rm -f $$new; false; }; \
	if cmp -s $$new $@; then rm $$new; else mv -f $$new $@; fi

# Build each stage's database before hashing it
$(FLOW_DIR)/synth.hash: $(FLOW_DIR)/synth_files.txt
$(FLOW_DIR)/floorplan.hash: $(FLOW_DIR)/synth.odb
$(FLOW_DIR)/pdn.hash: $(FLOW_DIR)/floorplan.odb
$(FLOW_DIR)/scan.hash: $(FLOW_DIR)/pdn.odb
$(FLOW_DIR)/gpl.hash: $(FLOW_DIR)/scan.odb
$(FLOW_DIR)/place.hash: $(FLOW_DIR)/gpl.odb
$(FLOW_DIR)/cts.hash: $(FLOW_DIR)/place.odb
$(FLOW_DIR)/route.hash: $(FLOW_DIR)/cts.odb
$(FLOW_DIR)/fix.hash: $(FLOW_DIR)/route.odb $(FLOW_DIR)/route.spef
$(FLOW_DIR)/final.hash: $(FLOW_DIR)/fix.odb

# Synthesize with ORFS
$(FLOW_DIR)/synth.odb: $(FLOW_DIR)/synth.hash
	env -u MAKEFLAGS -u MAKELEVEL $(MAKE) -C $(FLOW_HOME) \
	    DESIGN_CONFIG=$(abspath flow/config.mk) DESIGN_JSON=$(abspath $(DESIGN_JSON)) \
	    WORK_HOME=$(abspath $(FLOW_ORFS)) NUM_CORES=$(THREADS) \
	    DONT_USE_CELLS='$(FLOW_DONT_USE)' clean_synth synth
	cp $(FLOW_ORFS_RESULTS)/1_2_yosys.v $(FLOW_DIR)/synth.v
	cp $(FLOW_ORFS_REPORTS)/synth_stat.txt $(FLOW_DIR)/synth_stat.txt
	cp $(FLOW_ORFS_RESULTS)/1_synth.odb $@
	$(FLOW_RUN) -log $(FLOW_DIR)/synth_report.log flow/synth_report.tcl || (rm -f $@; false)

# Run the project's stages
$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.hash
	$(FLOW_RUN) -log $(FLOW_DIR)/floorplan.log flow/floorplan.tcl

$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/pdn.hash
	$(FLOW_RUN) -log $(FLOW_DIR)/pdn.log flow/pdn.tcl

$(FLOW_DIR)/scan.odb: $(FLOW_DIR)/scan.hash
	$(FLOW_RUN) -log $(FLOW_DIR)/scan.log flow/scan.tcl

$(FLOW_DIR)/gpl.odb: $(FLOW_DIR)/gpl.hash
	$(FLOW_RUN) -log $(FLOW_DIR)/gpl.log flow/gpl.tcl

$(FLOW_DIR)/place.odb: $(FLOW_DIR)/place.hash
	$(FLOW_RUN) -log $(FLOW_DIR)/place.log flow/place.tcl
	$(FLOW_RUN) -log $(FLOW_DIR)/hold_report.log flow/hold_report.tcl || (rm -f $@; false)

# Report a stage's clock tree and slack at SS and FF, one session a corner
FLOW_CLOCK_REPORT = (for corner in SS FF; do \
	    CLOCK_REPORT_DB=$(abspath $(FLOW_DIR))/$(1).odb CLOCK_REPORT_CORNER=$$corner \
	    CLOCK_REPORT_OUT=$(abspath $(FLOW_DIR))/$(1)_clock_$$corner.rpt \
	    $(FLOW_RUN) -log $(FLOW_DIR)/$(1)_clock_$$corner.log scripts/clock_report.tcl || exit 1; \
	done)

# The stage reports do not stop the flow, because the next stage repairs what they show. make signoff
# runs the same report on the final database as a check.
FLOW_REPORT_ONLY = || echo "flow: WARNING, the $(1) clock report failed, see $(FLOW_DIR)/$(1)_clock_*.log"

$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/cts.hash
	$(FLOW_RUN) -log $(FLOW_DIR)/cts.log flow/cts.tcl
	$(FLOW_RUN) -log $(FLOW_DIR)/cts_shift.log flow/cts_shift.tcl
	$(call FLOW_CLOCK_REPORT,cts) $(call FLOW_REPORT_ONLY,cts)

$(FLOW_DIR)/route.odb: $(FLOW_DIR)/route.hash
	$(FLOW_RUN) -log $(FLOW_DIR)/route.log flow/route.tcl
	$(call FLOW_CLOCK_REPORT,route) $(call FLOW_REPORT_ONLY,route)

# Extract the routed database for the post-route timing fix
$(FLOW_DIR)/route.spef: $(FLOW_DIR)/route.odb flow/setup.tcl flow/extract.tcl
	EXTRACT_STAGE=route $(FLOW_RUN) -log $(FLOW_DIR)/route_extract.log flow/extract.tcl || (rm -f $@; false)

# Fix the last setup and shift-hold misses on the routed database
# An incremental detailed route can stop on a pin that lost its access point (DRT-1231) on a net that
# the fix did not touch. The routing phase then notes the pin in fix_access_nets.txt and exits with
# status 3, and is run again from the same database with every signal net routed afresh.
$(FLOW_DIR)/fix.odb: $(FLOW_DIR)/fix.hash
	rm -f $(FLOW_DIR)/fix_access_nets.txt
	$(FLOW_RUN) -log $(FLOW_DIR)/fix_setup.log flow/fix_setup.tcl
	$(FLOW_RUN) -log $(FLOW_DIR)/fix_shift.log flow/fix_shift.tcl
	$(FLOW_RUN) -log $(FLOW_DIR)/fix_slew.log flow/fix_slew.tcl
	@for attempt in 1 2; do \
	    echo "flow: routing the timing fix, attempt $$attempt"; \
	    $(FLOW_RUN) -log $(FLOW_DIR)/fix_route_$$attempt.log flow/fix_route.tcl; status=$$?; \
	    [ $$status -eq 3 ] || exit $$status; \
	done; echo "flow: the timing fix did not route in two attempts"; exit 1
	$(call FLOW_CLOCK_REPORT,fix) $(call FLOW_REPORT_ONLY,fix)

# Write the final database, netlist and views, then stream the GDS with the platform's KLayout set-up
# The LEF paths in the layer set-up count from the DEF's folder, and the register file has no layout.
FLOW_PLATFORM = $(FLOW_HOME)/platforms/asap7
FLOW_LEFS = $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef $(FLOW_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(FLOW_PLATFORM)/lef/fakeregfile_64x64.lef
FLOW_GDS = $(FLOW_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(FLOW_PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/final.hash
	$(FLOW_RUN) -log $(FLOW_DIR)/final.log flow/final.tcl

# Write the Liberty view at each corner, one session a corner
$(FLOW_DIR)/views/jelep_fpu_%.lib: $(FLOW_DIR)/final.odb flow/timing_model.tcl
	VIEW_CORNER=$* $(FLOW_RUN) -log $(FLOW_DIR)/timing_model_$*.log flow/timing_model.tcl

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_PLATFORM)/KLayout/asap7.lyt \
	    --output $(FLOW_DIR)/klayout.lyt --lef-files $(FLOW_LEFS) --reference-dir $(FLOW_DIR)
	GDS_ALLOW_EMPTY='fakeregfile_64x64' klayout -zz -rd design_name=jelep_fpu \
	    -rd in_def=$(FLOW_DIR)/final.def -rd in_files="$(FLOW_GDS)" -rd seal_file= \
	    -rd out_file=$@ -rd tech_file=$(FLOW_DIR)/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py >$(FLOW_DIR)/gds.log 2>&1 || (tail -20 $(FLOW_DIR)/gds.log; rm -f $@; false)

# Draw a stage's layout and shrink it for runs/
$(FLOW_DIR)/%.png: $(FLOW_DIR)/%.odb flow/picture.tcl
	PICTURE_DB=$(abspath $<) PICTURE_PNG=$(abspath $@) PICTURE_WIRES=$(if $(filter final,$*),1,0) \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl
	magick $@ -resize 640x -colors 32 -set comment "Generated by make picture from $(notdir $<)" $(FLOW_DIR)/$*_small.png

.PHONY: picture
picture: $(FLOW_DIR)/place.png $(if $(wildcard $(FLOW_DIR)/final.odb),$(FLOW_DIR)/final.png)
