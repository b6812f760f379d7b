include tools/tools.mk

LEVELS := pbuf_partition moab_pbuf
SIGNOFF ?= signoff
SIGNOFF_FLAGS ?=
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci function early ci-layout signoff

# CONTINUOUS INTEGRATION
# The bench with its coverage and mutants at both levels, synthesis and equivalence, the four-state check,
# the partition's flow through placement with its checks, scan shift and the equivalence of its netlist, the
# early sign-off of every level, and the failing cases of the project's own checks.
ci: tools-installed function synth equivalence xcheck ci-layout early cases

function: $(LEVELS:%=function-%)
function-%:
	$(SIGNOFF) run signoff/$*.toml --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/$*.function

ci-layout:
	$(MAKE) layout-pbuf_partition LAYOUT_TARGET=place
	$(MAKE) check-stage-pbuf_partition check-placement-pbuf_partition equivalence-layout-pbuf_partition
	$(MAKE) scan-sim-pbuf_partition
	$(MAKE) def-pbuf_partition

early: early-pbuf_partition early-moab_pbuf
early-pbuf_partition: ci-layout
	$(SIGNOFF) run signoff/pbuf_partition.toml --early $(call layout_results,pbuf_partition)/3_place.def
early-moab_pbuf: synth-moab_pbuf
	$(SIGNOFF) run signoff/moab_pbuf.toml --early $(BUILD)/synth/moab_pbuf/synth.v

# SIGN-OFF SCRIPTS
# Targets that the sign-off command does not measure, from each level's last whole sign-off run. Each script
# fails on a miss and on anything it cannot read. make -k signoff-scripts runs them all, and scripts-summary
# then tabulates the figures they wrote.
SIGNOFF_TOP ?= $(BUILD)/signoff/moab_pbuf
SIGNOFF_PARTITION ?= $(BUILD)/signoff/pbuf_partition
FLAT_RUNS = $(foreach mode,func scan_shift mbist,$(foreach corner,SS FF,$(mode)_$(corner)))
# The ir check runs at the typical corner, whose library gives the supply.
IR_LIBERTY = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz

.PHONY: signoff-scripts flat-timing clock-arrival slvt-share partition-floorplan ir-drop nested-pin-markers \
    view-timing-check scripts-summary
signoff-scripts: flat-timing clock-arrival slvt-share partition-floorplan ir-drop nested-pin-markers view-timing-check
flat-timing: $(foreach run,$(FLAT_RUNS),$(BUILD)/scripts/flat_timing/$(run)/flat_timing.tsv)
clock-arrival: $(foreach run,$(FLAT_RUNS),$(BUILD)/scripts/clock_arrival/$(run)/clock_arrival.tsv)
slvt-share: $(BUILD)/scripts/slvt_share.tsv
partition-floorplan: $(BUILD)/scripts/partition_floorplan.tsv
ir-drop: $(BUILD)/scripts/ir_drop.tsv

# The tables of the clock notes' sections Arrival target and Partition clock pins, from the clock arrival
# script's func mode; they are pasted into doc/clock_notes.rst by hand.
.PHONY: clock-notes-tables
clock-notes-tables: clock-arrival
	$(PYTHON) scripts/clock_notes_tables.py $(BUILD)/scripts/clock_arrival func > $(BUILD)/scripts/clock_notes_tables.rst
	@echo "written: $(BUILD)/scripts/clock_notes_tables.rst"

$(BUILD)/scripts/slvt_share.tsv: FORCE
	@mkdir -p $(@D) && rm -f $@
	$(PYTHON) scripts/slvt_share.py --macro fakeram_256x64 --macro fakeram7_128x64 --figures $@ \
	    pbuf_partition=$(SIGNOFF_PARTITION)/layout/final.v moab_pbuf=$(SIGNOFF_TOP)/layout/final.v

$(BUILD)/scripts/partition_floorplan.tsv: $(BUILD)/scripts/partition_floorplan.log
	@rm -f $@
	$(PYTHON) scripts/partition_floorplan.py $< --figures $@

$(BUILD)/scripts/ir_drop.tsv: FORCE
	@mkdir -p $(@D) && rm -f $@
	$(PYTHON) scripts/ir_drop.py --top $(SIGNOFF_TOP)/ir --partition $(SIGNOFF_PARTITION)/ir \
	    --liberty $(IR_LIBERTY) --figures $@

# The top's DRC markers of the rules that it failed, each placed on the pins of the SRAMs inside a partition
# copy. The sign-off command draws a black box's pins only where the top itself places the macro.
nested-pin-markers: $(BUILD)/scripts/nested_pin_markers.tsv
$(BUILD)/scripts/nested_pin_markers.tsv: FORCE
	@mkdir -p $(@D) && rm -f $@
	$(PYTHON) scripts/nested_pin_markers.py --signoff $(SIGNOFF_TOP) \
	    --top-def $(call layout_results,moab_pbuf)/6_final.def \
	    --block pbuf_partition=$(call layout_results,pbuf_partition)/6_final.def \
	    --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef \
	    --figures $@

# The slack at every input pin of the partition copies, through the views that the top's sign-off read and
# flat, in every mode at SS and FF. Each session is one run of the timer, and the script then pairs them.
VIEW_CHECK = $(BUILD)/scripts/view_timing_check
view-timing-check: $(VIEW_CHECK)/view_timing_check.tsv
$(VIEW_CHECK)/view_timing_check.tsv: FORCE
	@mkdir -p $(@D) && rm -f $@ $(@D)/summary.txt
	@for run in $(FLAT_RUNS); do for session in view flat; do \
	    work=$(@D)/$$run/$$session; rm -rf $$work && mkdir -p $$work; \
	    SESSION=$$session TOP_RUN=$(SIGNOFF_TOP) PARTITION_RUN=$(SIGNOFF_PARTITION) MODE=$${run%_*} CORNER=$${run##*_} \
	        WORK=$$work $(FLAT_TIMER) -no_init -threads $(TOOL_THREADS) -exit scripts/view_timing_check.tcl \
	        > $$work/session.log 2>&1 || grep -h '^cannot run' $$work/session.log || tail -n 5 $$work/session.log; \
	done; done
	$(PYTHON) scripts/view_timing_check.py $(@D) $(FLAT_RUNS:%=--run %) --table $@ --summary $(@D)/summary.txt

scripts-summary:
	$(PYTHON) scripts/summary.py $(BUILD)/scripts --pending signoff/pending \
	    $(if $(SCRIPTS_FAILED),--failed $(SCRIPTS_FAILED)) --output $(BUILD)/scripts/summary.txt

# BUMP MAP
# The top's bump checkerboard: the feed points for the flow and the sign-off configuration, the table of bump
# centres and its picture, all from the script's defaults. Rerun when the floorplan or the bump pitch changes.
.PHONY: bump-map
bump-map:
	$(PYTHON) scripts/bump_map.py flow/moab_pbuf/bumps.txt --sources signoff/moab_pbuf.bumps.toml \
	    --table doc/bump_map.csv --picture doc/images/bump_map.png

# IR MAPS
# Each rail's drop at 1.25 times peak from the voltage files of both sign-off runs, drawn into doc/images: the
# whole top with the partition's own drop added inside each copy, and the partition fed at its own points. RUN
# names the run in the pictures (make ir-maps RUN=t03).
.PHONY: ir-maps
ir-maps:
	$(if $(RUN),,$(error give RUN, the run that the sign-off folders hold))
	$(PYTHON) scripts/ir_map.py --top $(SIGNOFF_TOP)/ir --partition $(SIGNOFF_PARTITION)/ir \
	    --partition-sources signoff/pbuf_partition.sources.toml --liberty $(IR_LIBERTY) --run $(RUN) --output doc/images

# HOLD REPAIR REPLAY
# A level's global-route step again, from its tree-stage database, with scripts/hold_repair_replay.tcl wrapped
# round the step's timing repair: the hold slack of every endpoint before and after the repair, and what the
# repair gave to endpoints that met its margin before it ran (runs/t07_hold_repair_replay.rst). REPLAY_LEVEL
# picks the level (the top by default), and REPLAY_SPLIT=1 runs the repair as a setup call and a hold call,
# with the slack between them. The level's HOLD_REPAIR_PADDING decides whether the repair pads endpoints that
# meet the margin (tools/README.rst), as in the layout: HOLD_REPAIR_PADDING=1 on the command line replays with
# padding, and REPLAY_PADDING=0 turns it off where the settings keep it. It reads the layout that the build
# holds and lays nothing out again, so it needs only the tree-stage files.
REPLAY_LEVEL ?= moab_pbuf
REPLAY_SPLIT ?= 0
REPLAY_PADDING ?= 1
REPLAY = $(BUILD)/scripts/hold_repair_replay/$(REPLAY_LEVEL)
REPLAY_MARGIN = $(shell sed -n 's/^export HOLD_SLACK_MARGIN *= *\([0-9.]*\).*/\1/p' flow/$(REPLAY_LEVEL)/config.mk)
.PHONY: hold-repair-replay
hold-repair-replay: $(call layout_results,$(REPLAY_LEVEL))/4_cts.odb
	$(if $(REPLAY_MARGIN),,$(error flow/$(REPLAY_LEVEL)/config.mk sets no HOLD_SLACK_MARGIN))
	rm -rf $(REPLAY) && mkdir -p $(REPLAY)/$(REPLAY_LEVEL)/results/asap7/$(REPLAY_LEVEL)/base
	cp -r $(BUILD)/$(REPLAY_LEVEL)/objects $(REPLAY)/$(REPLAY_LEVEL)/
	cp $(addprefix $(call layout_results,$(REPLAY_LEVEL))/,4_cts.odb 4_cts.sdc clock_period.txt) \
	    $(REPLAY)/$(REPLAY_LEVEL)/results/asap7/$(REPLAY_LEVEL)/base/
	REPLAY_DIR=$(abspath $(REPLAY)) REPLAY_SPLIT=$(REPLAY_SPLIT) \
	    REPLAY_WRAP=$(if $(filter 0,$(REPLAY_PADDING)),$(REPAIR_NO_PADDING)) \
	    REPLAY_PRE_HOOK=$(wildcard $(abspath flow/$(REPLAY_LEVEL)/pre_global_route.tcl)) \
	    $(call layout_flow,$(REPLAY_LEVEL)) WORK_HOME=$(abspath $(REPLAY))/$(REPLAY_LEVEL) \
	    PRE_GLOBAL_ROUTE_TCL=$(abspath scripts/hold_repair_replay.tcl) \
	    do-5_1_grt > $(REPLAY)/replay.log 2>&1 || { tail -n 20 $(REPLAY)/replay.log; exit 1; }
	@tail -n 1 $(REPLAY)/replay.log
	$(PYTHON) scripts/hold_repair_replay.py --level $(REPLAY_LEVEL) \
	    --before $(REPLAY)/slack_$(if $(filter 1,$(REPLAY_SPLIT)),between,before).tsv \
	    --after $(REPLAY)/slack_after.tsv --margin $(REPLAY_MARGIN) --output $(REPLAY)/replay.tsv

# PARTITION IR SOURCES
# The points where the top's M7 straps cross the partition's M6 straps, written into the sign-off
# configuration's included file. Rerun when the top's strap pattern changes.
ir-sources-pbuf_partition:
	$(PYTHON) scripts/partition_ir_sources.py flow/moab_pbuf/pdn.tcl \
	    $(call layout_results,pbuf_partition)/6_final.def signoff/pbuf_partition.sources.toml

# WHOLE SIGN-OFF
# Every level from the committed files to GDS, the sign-off command on each, then the project's own scripts.
# The partition comes first, since the top takes its GDS, its sign-off run and the views written from that
# run's parasitics. SIGNOFF_FLAGS passes options such as --record or -j to both sign-off runs.
#
# The scripts run from an empty folder, one figures file at a time, so that a script that did not run leaves no
# figures and one that exited nonzero is known by its file. A script exits nonzero on a miss too, so the
# summary's verdict stands in for their status: it fails on a miss without its pending row, on missing figures
# and on a nonzero exit whose figures hold no miss. Scan and the four-state check fail on their own status.
SCRIPT_FIGURES = $(foreach run,$(FLAT_RUNS),flat_timing/$(run)/flat_timing.tsv clock_arrival/$(run)/clock_arrival.tsv) \
    slvt_share.tsv partition_floorplan.tsv ir_drop.tsv nested_pin_markers.tsv view_timing_check/view_timing_check.tsv
signoff:
	$(MAKE) synth-pbuf_partition equivalence-pbuf_partition
	$(MAKE) layout-pbuf_partition LAYOUT_TARGET=finish
	$(SIGNOFF) run signoff/pbuf_partition.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/pbuf_partition
	$(MAKE) views-pbuf_partition
	$(MAKE) synth-moab_pbuf equivalence-moab_pbuf
	$(MAKE) layout-moab_pbuf LAYOUT_TARGET=finish
	$(SIGNOFF) run signoff/moab_pbuf.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/moab_pbuf
	rm -rf $(BUILD)/scripts
	failed=; for figures in $(SCRIPT_FIGURES); do $(MAKE) $(BUILD)/scripts/$$figures || failed="$$failed $$figures"; done; \
	    checks=0; $(MAKE) -k scan-sim xcheck SCAN_STAGE=6_final || checks=1; \
	    $(MAKE) scripts-summary SCRIPTS_FAILED="$$failed" && [ $$checks -eq 0 ]

# LAYOUT PICTURES
# The routed layout of each level, drawn from its final DEF into doc/images.
PLATFORM_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
    $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef
PICTURE_LEFS_pbuf_partition = $(PLATFORM_LEFS)
PICTURE_LEFS_moab_pbuf = $(PLATFORM_LEFS) $(BUILD)/pbuf_partition/views/pbuf_partition.lef
# um a pixel
PICTURE_RESOLUTION_pbuf_partition = 0.15
PICTURE_RESOLUTION_moab_pbuf = 0.5

.PHONY: pictures
pictures: doc/images/pbuf_partition_routed.png doc/images/moab_pbuf_routed.png
doc/images/%_routed.png: FORCE
	DEF=$(call layout_results,$*)/6_final.def LEFS="$(PICTURE_LEFS_$*)" RESOLUTION=$(PICTURE_RESOLUTION_$*) PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit scripts/layout_picture.tcl > $(BUILD)/picture_$*.log 2>&1 \
	    || { tail -n 5 $(BUILD)/picture_$*.log; exit 1; }

# HAND-OFF
# One folder of views for each level in build/handoff, with a file list and checksums, from the routed layouts
# and the last whole sign-off (make signoff). The top's timing model is then held to flat timing.
HANDOFF_VIEWS_pbuf_partition = $(foreach corner,ss tt ff,$(HANDOFF_PARTITION_VIEWS)/pbuf_partition_$(corner).lib)
HANDOFF_VIEWS_moab_pbuf = $(foreach corner,ss tt ff,$(HANDOFF)/work/moab_pbuf/moab_pbuf_$(corner).lib)

.PHONY: handoff handoff-files-pbuf_partition handoff-files-moab_pbuf
handoff:
	rm -rf $(HANDOFF)/pbuf_partition $(HANDOFF)/moab_pbuf
	$(MAKE) handoff-model handoff-sdc
	$(MAKE) handoff-files-pbuf_partition handoff-files-moab_pbuf
	$(MAKE) timing-model-check
	@for level in $(LEVELS); do echo "$(HANDOFF)/$$level:"; cat $(HANDOFF)/$$level/files.sha256; done

# netlist, parasitics, timing views and constraints of a level
define handoff_common
	@mkdir -p $(HANDOFF)/$(1)
	cp $(call layout_results,$(1))/6_final.v $(HANDOFF)/$(1)/$(1).v
	for corner in $(HANDOFF_CORNERS); do \
	    cp $(BUILD)/signoff/$(1)/parasitics/$$corner.spef $(HANDOFF)/$(1)/$(1)_$$(echo $$corner | tr A-Z a-z).spef || exit 1; \
	done
	cp $(HANDOFF_VIEWS_$(1)) $(HANDOFF)/$(1)/
	cp $(HANDOFF)/work/$(1)/$(1)_*.sdc $(HANDOFF)/$(1)/
endef

# The list is written last and leaves itself out.
define handoff_list
	cd $(HANDOFF)/$(1) && find . -type f ! -name 'files.sha256*' | sed 's#^\./##' | LC_ALL=C sort | xargs sha256sum > files.sha256.new \
	    && mv files.sha256.new files.sha256
endef

handoff-files-pbuf_partition:
	$(call handoff_common,pbuf_partition)
	cp $(call layout_results,pbuf_partition)/6_final.gds $(HANDOFF)/pbuf_partition/pbuf_partition.gds
	cp $(HANDOFF_PARTITION_VIEWS)/pbuf_partition.lef $(HANDOFF)/pbuf_partition/pbuf_partition.lef
	$(call handoff_list,pbuf_partition)

# The top's GDS holds the partition's layout in each copy. Its abstract keeps the supply pins on M8 and M9,
# which the bumps feed, and the bump map goes with it.
handoff-files-moab_pbuf:
	$(call handoff_common,moab_pbuf)
	$(PYTHON) scripts/gds_copies.py $(call layout_results,moab_pbuf)/6_final.gds --top moab_pbuf --block pbuf_partition --count 8
	cp $(call layout_results,moab_pbuf)/6_final.gds $(HANDOFF)/moab_pbuf/moab_pbuf.gds
	$(PYTHON) scripts/abstract_supply.py $(HANDOFF)/work/moab_pbuf/moab_pbuf.abstract.lef $(HANDOFF)/moab_pbuf/moab_pbuf.lef \
	    --layer M8 --layer M9 --net VDD --net VSS
	cp flow/moab_pbuf/bumps.txt $(HANDOFF)/moab_pbuf/moab_pbuf_bumps.txt
	$(call handoff_list,moab_pbuf)
