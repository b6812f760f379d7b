# TOOLS
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
PYTHON ?= python3
TOOL_THREADS ?= 4
BUILD ?= build

.PHONY: synth equivalence sim layout tool-versions tools-installed FORCE
FORCE:

# The tools that the targets below call, each of which must be on the path.
TOOL_COMMANDS = $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK)
tools-installed:
	@missing=""; for command in $(TOOL_COMMANDS); do command -v $$command > /dev/null || missing="$$missing $$command"; done; \
	    if [ -n "$$missing" ]; then echo "missing commands:$$missing"; exit 1; fi

tool-versions:
	@$(GATESYN) --version
	@$(LAYPNR) --version
	@$(POPPY) --version
	@$(EQCHECK) --version

# CONTENT STAMPS
# $(call stamp,FILE,TOOL,WORDS,FILES) writes the tool's version, the words and a hash of each file into FILE,
# and replaces FILE only when that text changes. A stage that depends on its stamp is redone when the content
# of its inputs changes, never for a date alone. A missing input stops make here.
define stamp
	@mkdir -p $(dir $(1))
	@{ $(2) --version; printf '%s\n' $(3); sha256sum $(4); } > $(1).new || { rm -f $(1).new; exit 1; }
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "inputs changed: $(1)"; fi
endef

# Stamps and stage results are kept between runs, also where a pattern rule made them.
.NOTINTERMEDIATE: $(BUILD)/synth/%/inputs.sha256 $(BUILD)/synth/%/synth.v $(BUILD)/synth/%/eq/inputs.sha256 \
    $(BUILD)/synth/%/eq/passed $(BUILD)/%/layout.inputs.sha256 $(BUILD)/%/layout.done

# the design's files, from designs/LEVEL.json or, for the top, design.json
design_json = $(if $(wildcard designs/$(1).json),designs/$(1).json,design.json)
json_words = $(shell $(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join($(2)))' $(1))

# LIBRARIES
# Synthesis runs at SS. The first threshold gives the flops, clock gates and ties.
ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_VT ?= R L
first_vt = $(firstword $(SYNTH_VT))
SYNTH_CELL_LIBS = $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(first_vt)VT_SS_nldm_220123.lib \
    $(foreach vt,$(SYNTH_VT),$(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
        $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
        $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
        $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz)
SRAM_LIBS = $(ASAP7_LIB)/fakeram_256x64.lib $(ASAP7_LIB)/fakeram7_128x64.lib

# SYNTHESIS
# The top takes the partition as a black box, timed by its slow Liberty view once the partition has written it.
PARTITION_LIB ?= $(abspath $(wildcard $(BUILD)/pbuf_partition/views/pbuf_partition_ss.lib))
SYNTH_CLOCKS_pbuf_partition = clk
SYNTH_CLOCKS_moab_pbuf = clk reg_clk
SYNTH_BLACKBOX_moab_pbuf = pbuf_partition
SYNTH_MACRO_LIBS_moab_pbuf = $(PARTITION_LIB)
SYNTH_EFFORT ?= medium

synth_rtl = $(call json_words,$(call design_json,$(1)),d["files"])
synth_libs = $(SYNTH_CELL_LIBS) $(SRAM_LIBS) $(SYNTH_MACRO_LIBS_$(1))
synth_args = TOP=$(1) SDC=constraints/$(1)/flow.sdc 'CLOCKS=$(SYNTH_CLOCKS_$(1))' \
    'BLACKBOX=$(SYNTH_BLACKBOX_$(1))' EFFORT=$(SYNTH_EFFORT) THREADS=$(TOOL_THREADS) \
    'TIE_HIGH=TIEHIx1_ASAP7_75t_$(first_vt) H' 'TIE_LOW=TIELOx1_ASAP7_75t_$(first_vt) L' \
    'RTL=$(call synth_rtl,$(1))' 'LIBS=$(call synth_libs,$(1))'

synth: synth-pbuf_partition synth-moab_pbuf
synth-%: $(BUILD)/synth/%/synth.v ;

$(BUILD)/synth/%/inputs.sha256: FORCE
	$(call stamp,$@,$(GATESYN),$(call synth_args,$*),$(call synth_rtl,$*) constraints/$*/*.sdc \
	    /opt/signoff/sdc.tcl tools/synth.tcl tools/eqcheck.yaml $(call synth_libs,$*))

$(BUILD)/synth/%/synth.v: $(BUILD)/synth/%/inputs.sha256
	rm -f $@
	@echo "synthesis of $* in $(@D)"
	@$(GATESYN) tools/synth.tcl $(call synth_args,$*) OUT=$(@D) > $(@D)/synth.log 2>&1 \
	    || { tail -n 20 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(@D)/synth.log
	@cat $(@D)/cells.txt

# EQUIVALENCE
# The checker refuses links and inputs in its own folder, so it runs in the real folder with the inputs in eq/.
equivalence: equivalence-pbuf_partition equivalence-moab_pbuf
equivalence-%: $(BUILD)/synth/%/eq/passed ;

$(BUILD)/synth/%/eq/inputs.sha256: $(BUILD)/synth/%/synth.v FORCE
	$(call stamp,$@,$(EQCHECK),eqcheck $*,$(BUILD)/synth/$*/eqcheck.yaml $(BUILD)/synth/$*/eq/synth.v \
	    $(BUILD)/synth/$*/eq/ref.v $(BUILD)/synth/$*/eq/stages/hints.lec)

$(BUILD)/synth/%/eq/passed: $(BUILD)/synth/%/eq/inputs.sha256
	rm -f $@
	cd $(realpath $(BUILD)/synth/$*) && $(EQCHECK) --config eqcheck.yaml > eq/eqcheck.out 2>&1 \
	    || { tail -n 5 eq/eqcheck.out; exit 1; }
	@grep -h "Verdict" $(@D)/eqcheck.out
	touch $@

# SIMULATION
# Every run of the bench in design.json, in the simulator, each passing only on a last line of BENCH PASS.
# Kit cells that the RTL instantiates, such as the clock gate and the reset bypass, take the kit's models.
SIM_SEED ?= 1
bench_files = $(call json_words,design.json,d["files"] + d["bench"]["files"])
SIM_MODELS ?= $(BUILD)/verif/cells/asap7_cells.v $(filter-out $(bench_files),$(wildcard tb/models/*.sv))
sim_files = $(SIM_MODELS) $(bench_files)
sim_runs = $(PYTHON) -c 'import json; [print(run) for run in json.load(open("design.json"))["bench"]["plusargs"]]'

sim: $(BUILD)/sim/passed

$(BUILD)/sim/inputs.sha256: $(BUILD)/verif/cells/asap7_cells.v FORCE
	$(call stamp,$@,$(POPPY),sim $(SIM_SEED),design.json $(sim_files))

$(BUILD)/sim/passed: $(BUILD)/sim/inputs.sha256
	rm -f $@
	@$(sim_runs) | { failed=0; number=0; while IFS= read -r run; do \
	    number=$$((number + 1)); log=$(@D)/run$$number.log; \
	    $(POPPY) sim $(sim_files) --top $(call json_words,design.json,[d["bench"]["top"]]) \
	        --timescale 1ns/1ps --threads $(TOOL_THREADS) --seed $(SIM_SEED) $$run > $$log 2>&1; \
	    if [ $$? -eq 0 ] && ! grep -q "BENCH FAIL" $$log && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	        echo "pass $$run"; else echo "FAIL $$run ($$log)"; failed=1; fi; \
	    done; [ $$number -gt 0 ] && exit $$failed; echo "no bench runs"; exit 1; }
	touch $@

# A hook that turns off the hold repair's padding of endpoints that meet the margin (tools/README.rst). The
# layout flow's hooks source it where the level's HOLD_REPAIR_PADDING is 0.
REPAIR_NO_PADDING = $(abspath tools/repair_timing_no_padding.tcl)
# The router's own commands that the flow's hooks call, under the project's names (tools/README.rst).
LAYOUT_COMMANDS = $(abspath tools/layout_commands.tcl)

# LAYOUT
# OpenROAD-flow-scripts with the router in place of openroad, from the synthesized netlist. It is called only
# when the netlist, the flow settings or the constraints change, and then it redoes every stage.
LAYOUT_TARGET ?= finish
# The placer's result depends on its thread count, so the count is fixed.
LAYOUT_THREADS ?= 6
layout_flow = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) \
    WORK_HOME=$(abspath $(BUILD)/$(1)) OPENROAD_EXE=$(shell command -v $(LAYPNR)) NUM_CORES=$(LAYOUT_THREADS) \
    SYNTH_NETLIST_FILES=$(abspath $(BUILD)/synth/$(1)/synth.v) HOLD_REPAIR_NO_PADDING_TCL=$(REPAIR_NO_PADDING) \
    LAYOUT_COMMANDS_TCL=$(LAYOUT_COMMANDS)

layout: layout-pbuf_partition layout-moab_pbuf
layout-%: $(BUILD)/%/layout.done ;

# The top is laid out with the partition's views.
$(BUILD)/moab_pbuf/layout.inputs.sha256: $(BUILD)/pbuf_partition/layout.done
LAYOUT_INPUTS_moab_pbuf = $(wildcard $(BUILD)/pbuf_partition/views/*)

$(BUILD)/%/layout.inputs.sha256: $(BUILD)/synth/%/synth.v FORCE
	$(call stamp,$@,$(LAYPNR),layout $* $(LAYOUT_TARGET),$(BUILD)/synth/$*/synth.v \
	    $(shell find flow/$* flow/common -type f 2>/dev/null) constraints/$*/*.sdc /opt/signoff/sdc.tcl tools/repair_timing_no_padding.tcl \
	    tools/layout_commands.tcl \
	    $(LAYOUT_INPUTS_$*))

$(BUILD)/%/layout.done: $(BUILD)/%/layout.inputs.sha256
	rm -f $@
	$(call layout_flow,$*) $(LAYOUT_TARGET)
	touch $@

# EQUIVALENCE OF A LAYOUT NETLIST
# The netlist of a layout stage against the RTL, in functional mode: the scan enables are held at 0, and the scan
# outputs, which the RTL ties low, are taken off both designs.
EQ_STAGE ?= 3_place
EQ_CONSTANTS_pbuf_partition = scan_en: 0
EQ_CONSTANTS_moab_pbuf = scan_en: 0, scan_reg_en: 0
layout_results = $(BUILD)/$(1)/results/asap7/$(1)/base
ALL_VT_LIBS = $(foreach vt,R L SL,$(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
        $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
        $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
        $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
        $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz)
comma := ,

equivalence-layout-%: $(BUILD)/synth/%/synth.v
	rm -rf $(BUILD)/eq_layout/$* && mkdir -p $(BUILD)/eq_layout/$*/eq
	cp -r $(BUILD)/synth/$*/eq/stages $(BUILD)/eq_layout/$*/eq/
	printf 'read_db %s\nwrite_verilog -remove_cells {TAPCELL* FILLER*} %s\n' \
	    $(abspath $(call layout_results,$*)/$(EQ_STAGE).odb) $(abspath $(BUILD)/eq_layout/$*/layout.v) \
	    > $(BUILD)/eq_layout/$*/write_netlist.tcl
	$(LAYPNR) -exit $(BUILD)/eq_layout/$*/write_netlist.tcl > $(BUILD)/eq_layout/$*/write_netlist.log 2>&1
	$(PYTHON) scripts/netlist_without_port.py $* scan_out $(BUILD)/eq_layout/$*/layout.v $(BUILD)/eq_layout/$*/eq/layout.v
	$(GATESYN) ref --top $* --lib $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(first_vt)VT_SS_nldm_220123.lib \
	    $(foreach lib,$(SRAM_LIBS) $(SYNTH_MACRO_LIBS_$*),--lib $(lib)) $(foreach box,$(SYNTH_BLACKBOX_$*),--blackbox $(box)) \
	    --remove-port scan_out -o $(BUILD)/eq_layout/$*/eq/ref.v $(call synth_rtl,$*) > $(BUILD)/eq_layout/$*/ref.log 2>&1
	sed -e 's#eq/synth.v#eq/layout.v#' \
	    -e 's#^liberty_files: .*#liberty_files: [$(subst $() ,$(comma) ,$(strip $(ALL_VT_LIBS) $(SRAM_LIBS) $(SYNTH_MACRO_LIBS_$*)))]#' \
	    $(BUILD)/synth/$*/eqcheck.yaml > $(BUILD)/eq_layout/$*/eqcheck.yaml
	echo 'constants: {$(EQ_CONSTANTS_$*)}' >> $(BUILD)/eq_layout/$*/eqcheck.yaml
	cd "$$(realpath $(BUILD)/eq_layout/$*)" && $(EQCHECK) --config eqcheck.yaml > eq/eqcheck.out 2>&1 \
	    || { tail -n 5 eq/eqcheck.out; exit 1; }
	@grep -h "Verdict" $(BUILD)/eq_layout/$*/eq/eqcheck.out

# LAYOUT CHECKS
# The project's own checks of a layout stage, run in the flow's environment by the router.
CHECK_STAGE ?= 3_place
check-stage-%:
	$(call layout_flow,$*) CHECK_STAGE=$(CHECK_STAGE) run RUN_SCRIPT=$(abspath scripts/check_flow_stage.tcl)

check-placement-pbuf_partition:
	$(call layout_flow,pbuf_partition) run RUN_SCRIPT=$(abspath scripts/check_partition_placement.tcl)

# A stage as DEF, which the sign-off command reads.
def-%:
	printf 'read_db %s\nwrite_def %s\n' $(abspath $(call layout_results,$*)/$(CHECK_STAGE).odb) \
	    $(abspath $(call layout_results,$*)/$(CHECK_STAGE).def) > $(BUILD)/$*/write_def.tcl
	$(LAYPNR) -exit $(BUILD)/$*/write_def.tcl > $(BUILD)/$*/write_def.log 2>&1 || { tail -n 5 $(BUILD)/$*/write_def.log; exit 1; }

# The failing cases of the project's own checks, each of which must see its check fail.
cases:
	@failed=0; for case in tests/cases/*/run.sh; do \
	    if FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(shell command -v $(LAYPNR)) WORK_HOME=$(abspath $(BUILD)/pbuf_partition) \
	        sh $$case > $(BUILD)/$$(basename $$(dirname $$case)).case.log 2>&1; \
	    then echo "pass $$case"; else echo "FAIL $$case"; tail -n 5 $(BUILD)/$$(basename $$(dirname $$case)).case.log; failed=1; fi; \
	    done; exit $$failed

# CELL MODELS
# The kit's Verilog models of its cells, in every threshold flavor, for netlist simulation.
CELL_MODELS = $(BUILD)/verif/cells/asap7_cells.v
MACRO_MODELS = tb/models/fakeram_256x64.sv tb/models/fakeram7_128x64.sv

$(CELL_MODELS): scripts/cell_models.py
	$(PYTHON) scripts/cell_models.py $@

# a run passes on exit 0 with its pass line last
sim_verdict = if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(2))" = "$(1) PASS" ]; then echo "pass $(3)"; \
    else tail -n 12 $(2); echo "FAIL $(3) ($(2))"; exit 1; fi

# SCAN SHIFT AND CAPTURE
# Each level's stitched layout is written as a netlist, its chains are traced by scripts/scan_chains.py and
# every chain is shifted in scan_shift mode from that table, then loaded, captured and unloaded against the
# next state of its flops. A flop whose next state is unknown is left unchecked and counted by cause in
# capture.tsv. The top's chains run through the partition's netlist. SCAN_NETLIST_LEVEL takes another netlist
# in place of the layout's, and SCAN_TABLES_LEVEL another folder of chain tables.
SCAN_STAGE ?= 3_place
SCAN_BUILD ?= $(BUILD)/verif/scan
SCAN_DB_pbuf_partition ?= $(call layout_results,pbuf_partition)/$(SCAN_STAGE).odb
SCAN_DB_moab_pbuf ?= $(call layout_results,moab_pbuf)/$(SCAN_STAGE).odb
scan_netlist = $(or $(SCAN_NETLIST_$(1)),$(SCAN_BUILD)/$(1)/netlist.v)
scan_tables = $(or $(SCAN_TABLES_$(1)),$(SCAN_BUILD)/$(1))
SCAN_BLOCKS_moab_pbuf = --block pbuf_partition=$(SCAN_BUILD)/pbuf_partition/chains.json
SCAN_FILES_moab_pbuf = $(call scan_netlist,pbuf_partition)

scan-sim: scan-sim-pbuf_partition scan-sim-moab_pbuf
scan-sim-moab_pbuf: scan-sim-pbuf_partition

scan-sim-%: $(CELL_MODELS) FORCE
	@mkdir -p $(SCAN_BUILD)/$*
	$(if $(SCAN_NETLIST_$*),,@test -r "$(SCAN_DB_$*)" || { echo "scan-sim-$*: no stitched layout at $(SCAN_DB_$*)"; exit 1; })
	$(if $(SCAN_NETLIST_$*),,LAYOUT_DB=$(abspath $(SCAN_DB_$*)) NETLIST=$(abspath $(SCAN_BUILD)/$*/netlist.v) \
	    $(LAYPNR) -exit scripts/write_netlist.tcl > $(SCAN_BUILD)/$*/netlist.log 2>&1 \
	    || { tail -n 5 $(SCAN_BUILD)/$*/netlist.log; exit 1; })
	$(PYTHON) scripts/scan_chains.py $(call scan_netlist,$*) --top $* $(SCAN_BLOCKS_$*) \
	    --json $(SCAN_BUILD)/$*/chains.json --svh $(SCAN_BUILD)/$*/chains.svh \
	    --flops-svh $(SCAN_BUILD)/$*/chain_flops.svh
	@rm -f $(SCAN_BUILD)/$*/capture.tsv; status=0; $(POPPY) sim -nospecify --timescale 1ns/1ps --threads $(TOOL_THREADS) \
	    --seed $(SIM_SEED) +capture_tsv=$(SCAN_BUILD)/$*/capture.tsv \
	    +incdir+$(call scan_tables,$*) +incdir+tests/scan_shift $(CELL_MODELS) $(MACRO_MODELS) rtl/pbuf_pkg.sv $(SCAN_FILES_$*) \
	    $(call scan_netlist,$*) tests/scan_shift/$*_scan_tb.sv --top $*_scan_tb \
	    > $(SCAN_BUILD)/$*/sim.log 2>&1 || status=$$?; \
	    $(call sim_verdict,SCAN,$(SCAN_BUILD)/$*/sim.log,scan shift of $*)

# FOUR-STATE CHECK
# A short run from unknown flops, on the RTL and on the synthesized netlists, that fails when a control output
# is unknown once the resets have acted.
XCHECK_BUILD ?= $(BUILD)/verif/xcheck
XCHECK_RTL ?= $(call json_words,design.json,d["files"])
xcheck_rtl = $(CELL_MODELS) $(XCHECK_RTL)
xcheck_synth = $(CELL_MODELS) rtl/pbuf_pkg.sv $(BUILD)/synth/pbuf_partition/synth.v $(BUILD)/synth/moab_pbuf/synth.v

xcheck: xcheck-rtl xcheck-synth

xcheck-%: $(CELL_MODELS) FORCE
	@mkdir -p $(XCHECK_BUILD)
	@status=0; $(POPPY) sim -nospecify --timescale 1ns/1ps --threads $(TOOL_THREADS) --seed $(SIM_SEED) \
	    $(MACRO_MODELS) $(xcheck_$*) tests/xcheck/pbuf_xcheck_tb.sv --top pbuf_xcheck_tb \
	    > $(XCHECK_BUILD)/$*.log 2>&1 || status=$$?; \
	    $(call sim_verdict,XCHECK,$(XCHECK_BUILD)/$*.log,four-state check ($*))

# SIGN-OFF SCRIPTS
# Flat timing and clock arrival across both levels, from each level's last whole sign-off run. Clock arrival
# runs in the router's timer, which reads the partitions' parasitics by instance path in seconds where sta
# takes minutes. Flat timing runs in OpenSTA: for a path from an input port to an output port, the router's
# timer takes the reference register's late arrival at the input and its early one at the output with no
# reconvergence credit, which read mbist_en to wr_ready 76 ps worse than sign-off in setup and in hold.
# FLAT_TIMER=sta runs clock arrival in OpenSTA too. Each mode and corner is a session of its own.
FLAT_TIMER ?= $(LAYPNR)
FLAT_TIMING_TIMER ?= sta
flat_corner = $(lastword $(subst _, ,$(1)))
flat_mode = $(patsubst %_$(call flat_corner,$(1)),%,$(1))

# $(call flat_session,SCRIPT,TIMER) runs scripts/SCRIPT.tcl for the MODE_CORNER that names the target's folder.
define flat_session
	@mkdir -p $(@D) && rm -f $@
	@status=0; TOP_RUN=$(SIGNOFF_TOP) PARTITION_RUN=$(SIGNOFF_PARTITION) MODE=$(call flat_mode,$*) \
	    CORNER=$(call flat_corner,$*) WORK=$(@D) $(2) -no_init -threads $(TOOL_THREADS) \
	    -exit scripts/$(1).tcl > $(@D)/$(1).log 2>&1 || status=$$?; \
	    grep -E '^(pass|FAIL|cannot run)' $(@D)/$(1).log; exit $$status
endef

$(BUILD)/scripts/flat_timing/%/flat_timing.tsv: FORCE
	$(call flat_session,flat_timing,$(FLAT_TIMING_TIMER))

$(BUILD)/scripts/clock_arrival/%/clock_arrival.tsv: FORCE
	$(call flat_session,clock_arrival,$(FLAT_TIMER))

# The placed-design check of the partition, run on its final DEF. It judges other items too, and only its
# utilization and plain channels are taken from its log, so its own status is not used here.
PARTITION_FINAL_DEF ?= $(call layout_results,pbuf_partition)/6_final.def
$(BUILD)/scripts/partition_floorplan.log: FORCE
	@mkdir -p $(@D) && rm -f $@
	LAYOUT_DEF=$(abspath $(PARTITION_FINAL_DEF)) $(call layout_flow,pbuf_partition) NUM_CORES=$(TOOL_THREADS) \
	    LOG_DIR=$(abspath $(@D))/partition_floorplan run RUN_SCRIPT=$(abspath scripts/check_partition_placement.tcl) \
	    > $@ 2>&1 || true

# PARTITION VIEWS
# The LEF abstract and one Liberty view per corner, each written in a session with that corner alone, from
# the parasitics of the partition's whole sign-off.
VIEW_CORNERS = SS TT FF
views-pbuf_partition:
	@mkdir -p $(BUILD)/pbuf_partition/views
	@for corner in $(VIEW_CORNERS); do test -r $(SIGNOFF_PARTITION)/parasitics/$$corner.spef \
	    || { echo "views-pbuf_partition: no sign-off parasitics at $(SIGNOFF_PARTITION)/parasitics/$$corner.spef"; exit 1; }; done
	for corner in $(VIEW_CORNERS); do \
	    VIEW_CORNER=$$corner RESULTS_DIR=$(abspath $(call layout_results,pbuf_partition)) PROJECT_DIR=$(CURDIR) \
	        SIGNOFF_PARASITICS=$(abspath $(SIGNOFF_PARTITION))/parasitics \
	        VIEWS_DIR=$(abspath $(BUILD)/pbuf_partition/views) $(LAYPNR) -exit flow/pbuf_partition/views.tcl \
	        > $(BUILD)/pbuf_partition/views/views_$$corner.log 2>&1 || { tail -n 5 $(BUILD)/pbuf_partition/views/views_$$corner.log; exit 1; }; \
	done

# HAND-OFF
# The top's timing model at each corner, its abstract, the standalone constraints of both levels and the check
# of both levels' models against flat timing, all from the routed layouts and the last whole sign-off's
# parasitics.
# Each session logs to build/handoff/logs.
HANDOFF ?= $(BUILD)/handoff
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func scan_shift mbist
HANDOFF_PARTITION_VIEWS ?= $(BUILD)/pbuf_partition/views
# The timing models are held to flat timing at the slow and fast corners.
MODEL_CHECK_CORNERS = SS FF
lower = $(shell echo $(1) | tr A-Z a-z)

# macro views of a level, with @corner@ for the corner in lower case
HANDOFF_MACRO_LIBS_moab_pbuf = $(abspath $(HANDOFF_PARTITION_VIEWS))/pbuf_partition_@corner@.lib
HANDOFF_MACRO_LIBS_pbuf_partition = $(SRAM_LIBS)

# $(call handoff_session,LOG,SETTINGS,SCRIPT) runs SCRIPT in the router with SETTINGS in its environment.
define handoff_session
	@mkdir -p $(HANDOFF)/logs
	@echo "$(1)"
	@env $(2) $(LAYPNR) -threads $(TOOL_THREADS) -exit $(3) > $(HANDOFF)/logs/$(1).log 2>&1 \
	    || { tail -n 20 $(HANDOFF)/logs/$(1).log; exit 1; }
endef

.PHONY: handoff-model handoff-sdc timing-model-check
handoff-model: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/work/moab_pbuf/moab_pbuf_$(call lower,$(corner)).lib) \
    $(HANDOFF)/work/moab_pbuf/moab_pbuf.abstract.lef

# The model of each corner from both levels' netlists and sign-off parasitics, read flat
$(HANDOFF)/work/moab_pbuf/moab_pbuf_%.lib: FORCE
	@mkdir -p $(@D) $(HANDOFF)/work/model_$* $(HANDOFF)/logs && rm -f $@
	@echo model_moab_pbuf_$*
	@VIEW_CORNER=$(shell echo $* | tr a-z A-Z) TOP_RUN=$(abspath $(SIGNOFF_TOP)) PARTITION_RUN=$(abspath $(SIGNOFF_PARTITION)) \
	    WORK=$(abspath $(HANDOFF))/work/model_$* PROJECT_DIR=$(CURDIR) VIEWS_DIR=$(abspath $(@D)) \
	    LAYOUT_COMMANDS_TCL=$(LAYOUT_COMMANDS) \
	    $(LAYPNR) -no_init -threads $(TOOL_THREADS) -exit flow/moab_pbuf/views.tcl > $(HANDOFF)/logs/model_moab_pbuf_$*.log 2>&1 \
	    || { tail -n 20 $(HANDOFF)/logs/model_moab_pbuf_$*.log; exit 1; }

$(HANDOFF)/work/moab_pbuf/moab_pbuf.abstract.lef: FORCE
	@mkdir -p $(@D) && rm -f $@
	$(call handoff_session,abstract_moab_pbuf,RESULTS_DIR=$(abspath $(call layout_results,moab_pbuf)) \
	    VIEWS_DIR=$(abspath $(@D)),flow/moab_pbuf/abstract.tcl)

# Each mode and corner is written, then read back alone in a session of its own.
handoff-sdc: handoff-sdc-pbuf_partition handoff-sdc-moab_pbuf
handoff-sdc-%: FORCE
	@mkdir -p $(HANDOFF)/work/$* $(HANDOFF)/logs
	@for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	    suffix=$$(echo $$corner | tr A-Z a-z); name=$*_$${mode}_$$suffix; log=$(HANDOFF)/logs/sdc_$$name; \
	    echo "sdc_$$name"; \
	    set -- LEVEL=$* MODE=$$mode CORNER=$$corner LAYOUT=$(abspath $(call layout_results,$*))/6_final.odb \
	        PARASITICS=$(abspath $(BUILD)/signoff/$*)/parasitics/$$corner.spef \
	        "MACRO_LIBS=$$(echo '$(HANDOFF_MACRO_LIBS_$*)' | sed "s/@corner@/$$suffix/g")" \
	        SLACKS=$(abspath $(HANDOFF)/work/$*)/$$name.slacks.tsv PROJECT_DIR=$(CURDIR); \
	    env "$$@" OUT=$(abspath $(HANDOFF)/work/$*)/$$name.sdc $(LAYPNR) -threads $(TOOL_THREADS) \
	        -exit scripts/standalone_sdc.tcl > $$log.log 2>&1 || { tail -n 20 $$log.log; exit 1; }; \
	    env "$$@" STANDALONE=$(abspath $(HANDOFF)/work/$*)/$$name.sdc $(LAYPNR) -threads $(TOOL_THREADS) \
	        -exit scripts/standalone_sdc.tcl > $$log.check.log 2>&1 || { tail -n 20 $$log.check.log; exit 1; }; \
	    grep -A1 '^pass  standalone' $$log.check.log; \
	done; done

# The Liberty models of both levels against flat timing from the last whole sign-off, one session for each
# level and corner, and then one table of the arc classes of all of them for the documents
TOP_MODELS ?= $(HANDOFF)/moab_pbuf
PARTITION_MODELS ?= $(HANDOFF)/pbuf_partition
MODEL_CHECK_LEVELS = pbuf_partition moab_pbuf
MODEL_CHECK_WORK = $(HANDOFF)/work/timing_model_check
timing-model-check: FORCE
	@mkdir -p $(MODEL_CHECK_WORK) $(HANDOFF)/logs
	@status=0; table=$(MODEL_CHECK_WORK)/timing_model_classes.tsv; rm -f $$table; \
	for level in $(MODEL_CHECK_LEVELS); do for corner in $(MODEL_CHECK_CORNERS); do \
	    case $$level in moab_pbuf) models=$(abspath $(TOP_MODELS));; *) models=$(abspath $(PARTITION_MODELS));; esac; \
	    name=$${level}_$$(echo $$corner | tr A-Z a-z); work=$(abspath $(MODEL_CHECK_WORK))/$$name; \
	    log=$(HANDOFF)/logs/timing_model_check_$$name.log; result=0; rm -f $$work/timing_model_classes.tsv; \
	    LEVEL=$$level MODEL=$$models/$$name.lib CORNER=$$corner TOP_RUN=$(abspath $(SIGNOFF_TOP)) \
	        PARTITION_RUN=$(abspath $(SIGNOFF_PARTITION)) WORK=$$work LAYOUT_COMMANDS_TCL=$(LAYOUT_COMMANDS) \
	        $(LAYPNR) -no_init -threads $(TOOL_THREADS) \
	        -exit scripts/timing_model_check.tcl > $$log 2>&1 || result=$$?; \
	    grep -E '^(pass|FAIL|cannot run)|^ +(optimistic|pessimistic) ' $$log; \
	    [ $$result -eq 0 ] || { status=1; [ $$result -eq 1 ] || tail -n 20 $$log; }; \
	    if [ -r $$work/timing_model_classes.tsv ]; then \
	        [ -s $$table ] || head -n 1 $$work/timing_model_classes.tsv > $$table; \
	        tail -n +2 $$work/timing_model_classes.tsv >> $$table; \
	    fi; \
	done; done; \
	[ ! -s $$table ] || echo "classes of every model: $$table"; exit $$status
