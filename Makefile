SHELL = /bin/bash
.SHELLFLAGS = -eo pipefail -c
.DELETE_ON_ERROR:

# CONFIG names the configuration: cme (six runs, the released block) or cme8
# (eight runs), each with its design description, sign-off configuration and
# build folder
TOP = cme
CONFIG ?= cme
ifeq ($(CONFIG),cme)
DESIGN = design.json
CONFIG_BUILD = build/flow
UNIT_BUILD = build/units
SIGNOFF_PREFIX = build/signoff/
FROZEN_OUTLINE = 270.216 270.270
else ifeq ($(CONFIG),cme8)
DESIGN = designs/$(CONFIG).json
CONFIG_BUILD = build/$(CONFIG)/flow
UNIT_BUILD = build/$(CONFIG)/units
SIGNOFF_PREFIX = build/signoff/$(CONFIG)-
FROZEN_OUTLINE = 299.808 299.970
else
$(error CONFIG is cme or cme8, not $(CONFIG))
endif
# a sub-make inherits the exported folder, so only the command line overrides it
ifneq ($(origin FLOW_BUILD),command line)
FLOW_BUILD = $(CONFIG_BUILD)
endif
SIGNOFF_TOML = signoff/$(CONFIG).toml
RUNS := $(shell python3 -c 'import json; print((json.load(open("$(DESIGN)")).get("defines") or {}).get("CME_RUNS", 6))')
THREADS = 4
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
STAMPS = $(FLOW_BUILD)/stamps
LOGS = $(FLOW_BUILD)/logs

export FLOW_BUILD PLATFORM_DIR RUNS CONFIG FROZEN_OUTLINE

include tools/tools.mk

# design sources
ifndef RTL_FILES
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
RTL_INCLUDES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["inc"]))')
endif
FUNC_SDC = constraints/cme_func.sdc
SHIFT_SDC = constraints/cme_shift.sdc

# layout stages and the scripts that every stage sources
STAGES = 2_floorplan 3_pdn 4_global_place 5_place 6_cts 6_scan_en 7_route 7_eco 8_final 9_grid
STAGE_SCRIPT_2_floorplan = flow/floorplan.tcl
STAGE_SCRIPT_3_pdn = flow/pdn.tcl
STAGE_SCRIPT_4_global_place = flow/global_place.tcl
STAGE_SCRIPT_5_place = flow/place.tcl
STAGE_SCRIPT_6_cts = flow/cts.tcl
STAGE_SCRIPT_6_scan_en = flow/scan_en_hold.tcl
STAGE_SCRIPT_7_route = flow/route.tcl
STAGE_SCRIPT_7_eco = flow/eco.tcl
STAGE_SCRIPT_8_final = flow/final.tcl
STAGE_SCRIPT_9_grid = flow/grid.tcl
STAGE_BEFORE_2_floorplan = $(FLOW_BUILD)/1_synth.v
STAGE_BEFORE_3_pdn = $(FLOW_BUILD)/2_floorplan.odb
STAGE_BEFORE_4_global_place = $(FLOW_BUILD)/3_pdn.odb
STAGE_BEFORE_5_place = $(FLOW_BUILD)/4_global_place.odb
STAGE_BEFORE_6_cts = $(FLOW_BUILD)/5_place.odb
STAGE_BEFORE_6_scan_en = $(FLOW_BUILD)/6_cts.odb
STAGE_BEFORE_7_route = $(FLOW_BUILD)/6_scan_en.odb
STAGE_BEFORE_7_eco = $(FLOW_BUILD)/7_route.odb
STAGE_BEFORE_8_final = $(FLOW_BUILD)/7_eco.odb
STAGE_BEFORE_9_grid = $(FLOW_BUILD)/8_final.odb
STAGE_INPUTS_5_place = scripts/check_port_buffers.tcl
STAGE_INPUTS_6_cts = scripts/check_port_buffers.tcl
STAGE_INPUTS_6_scan_en = $(SHIFT_SDC)
STAGE_INPUTS_8_final = flow/merge_gds.py
STAGE_INPUTS_9_grid = flow/merge_gds.py
FLOW_SHARED = $(filter-out $(foreach stage,$(STAGES),$(STAGE_SCRIPT_$(stage))) flow/picture.tcl flow/clock_report.tcl flow/idle_power.tcl flow/handoff.tcl,$(wildcard flow/*.tcl))

.PHONY: ci-function ci-layout all synth unit-size floorplan pdn gpl place cts scan-en-hold route eco final picture picture-final early check-floorplan clock-report signoff ci clean FORCE
.PHONY: eq-synth eq-gpl eq-place
.PHONY: scan-sim reset-sim reset-sim-place full-rate-refill shares idle-power handoff check-handoff drc-draws drc-markers scan-en-timing

all: place

synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
pdn: $(FLOW_BUILD)/3_pdn.odb
gpl: $(FLOW_BUILD)/4_global_place.odb
place: $(FLOW_BUILD)/5_place.odb
cts: $(FLOW_BUILD)/6_cts.odb
scan-en-hold: $(FLOW_BUILD)/6_scan_en.odb
route: $(FLOW_BUILD)/7_route.odb
eco: $(FLOW_BUILD)/7_eco.odb
final: $(FLOW_BUILD)/9_grid.odb

# cells, flip-flops and area by unit, from a synthesis that keeps every module
UNIT_MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
unit-size:
	@mkdir -p $(UNIT_BUILD)
	rm -rf $(UNIT_BUILD)/stages $(UNIT_BUILD)/synth.v $(UNIT_BUILD)/units.v $(UNIT_BUILD)/unit_size.rst
	printf '%s\n' $(RTL_FILES) > $(UNIT_BUILD)/files.f
	SYNTH_FILES=$(UNIT_BUILD)/files.f SYNTH_INCLUDES="$(RTL_INCLUDES)" SYNTH_TOP=$(TOP) \
	SYNTH_SDC=$(FUNC_SDC) SYNTH_VT="$(SYNTH_VT)" SYNTH_OUT=$(UNIT_BUILD) SYNTH_THREADS=$(THREADS) \
	    $(SYNTH_UNITS) > $(UNIT_BUILD)/synth.log 2>&1 || { tail -20 $(UNIT_BUILD)/synth.log; exit 1; }
	python3 scripts/unit_size.py --hierarchy $(UNIT_BUILD)/synth.v --netlist $(UNIT_BUILD)/units.v \
	    --log $(UNIT_BUILD)/synth.log --liberty $(EQUIV_LIBS) --lef $(UNIT_MACRO_LEFS) \
	    --split u_tree --unscanned u_core_reset u_reg_reset $(if $(UNIT_FLAT),--flat $(UNIT_FLAT)) \
	    --out $(UNIT_BUILD)/unit_size.rst

# Content stamps: a stamp holds the hash of its stage's inputs and settings, and is rewritten
# only when that hash changes, so a stage reruns on new content and never on a new date alone.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; echo "$(@F): inputs changed"; fi
endef

# synthesis
$(STAMPS)/1_synth: FORCE
	$(call stamp,$(RTL_FILES) tools/synth.tcl tools/tools.mk $(FUNC_SDC),$(TOP) $(RUNS) $(SYNTH_VT) $(RTL_FILES) $(RTL_INCLUDES))

$(FLOW_BUILD)/1_synth.v: $(STAMPS)/1_synth
	@mkdir -p $(LOGS) $(FLOW_BUILD)/synth
	rm -rf $@ $(FLOW_BUILD)/synth/*
	printf '%s\n' $(RTL_FILES) > $(FLOW_BUILD)/synth/files.f
	SYNTH_FILES=$(FLOW_BUILD)/synth/files.f SYNTH_INCLUDES="$(RTL_INCLUDES)" SYNTH_TOP=$(TOP) \
	SYNTH_SDC=$(FUNC_SDC) SYNTH_VT="$(SYNTH_VT)" SYNTH_OUT=$(FLOW_BUILD)/synth SYNTH_THREADS=$(THREADS) \
	    $(SYNTH) > $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; exit 1; }
	grep -A6 '^cells ' $(LOGS)/1_synth.log
	grep '^vt ' $(LOGS)/1_synth.log
	cp $(FLOW_BUILD)/synth/synth.v $@

# layout stages, each from the one before
define layout_stage
$(STAMPS)/$(1): $(STAGE_BEFORE_$(1)) FORCE
	$$(call stamp,$(STAGE_BEFORE_$(1)) $(STAGE_SCRIPT_$(1)) $$(FLOW_SHARED) $(FUNC_SDC) tools/tools.mk $$(wildcard $$(PNR_HOOKS)/$(1).tcl) $(STAGE_INPUTS_$(1)) $$(wildcard flow/$(CONFIG)/$(1).tcl),$(CONFIG) $(RUNS) $(FROZEN_OUTLINE))

$(FLOW_BUILD)/$(1).odb: $(STAMPS)/$(1)
	@mkdir -p $(LOGS)
	rm -f $(FLOW_BUILD)/$(1).odb $(FLOW_BUILD)/$(1).def
	$$(PNR) -log $(LOGS)/$(1).log $(STAGE_SCRIPT_$(1)) > /dev/null || { tail -20 $(LOGS)/$(1).log; exit 1; }

$(FLOW_BUILD)/$(1).def: $(FLOW_BUILD)/$(1).odb ;
endef
$(foreach stage,$(STAGES),$(eval $(call layout_stage,$(stage))))

picture: $(FLOW_BUILD)/5_place.def
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS) flow/picture.tcl > $(LOGS)/picture.log 2>&1

picture-final: $(FLOW_BUILD)/9_grid.def
	PICTURE_STAGE=9_grid PICTURE_WIRES=true QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS) \
	    flow/picture.tcl > $(LOGS)/picture_final.log 2>&1

# The checks of a finished layout read it from FINAL_BUILD, the flow's own
# folder unless given another.
FINAL_BUILD ?= $(FLOW_BUILD)
FINAL_STAGE ?= 9_grid
FINAL = $(FINAL_BUILD)/$(FINAL_STAGE)
FINAL_LOGS = $(FINAL_BUILD)/logs

# skew, insertion delay and gated share of a stage after the tree
CLOCK_STAGE ?= $(FINAL_STAGE)
clock-report: $(FINAL_BUILD)/$(CLOCK_STAGE).odb
	@mkdir -p $(FINAL_LOGS)
	CLOCK_STAGE=$(CLOCK_STAGE) FLOW_BUILD=$(FINAL_BUILD) $(PNR) -log $(FINAL_LOGS)/clock_report.log flow/clock_report.tcl \
	    | grep -E 'PASS|FAIL'

# equivalence of a netlist of the flow with the RTL
$(STAMPS)/reference: FORCE
	$(call stamp,$(RTL_FILES) tools/tools.mk,$(TOP) $(RUNS) $(RTL_FILES) $(RTL_INCLUDES))

$(FLOW_BUILD)/reference/ref.v: $(STAMPS)/reference
	@mkdir -p $(@D) $(LOGS)
	rm -f $(@D)/*
	$(REFERENCE) $(addprefix -I ,$(RTL_INCLUDES)) -o $@ --findings $(@D)/ref.findings $(RTL_FILES) \
	    > $(LOGS)/reference.log 2>&1 || { tail -20 $(LOGS)/reference.log; exit 1; }

# The checker refuses paths through links and inputs in its own folder, so each check runs in
# the resolved folder with its inputs one level below. The scan outputs leave both designs,
# since the chains drive them only in the netlist.
DROP_SCAN_OUT = import re, sys; \
    text = open(sys.argv[1]).read(); \
    header = re.search(r"module\s+$(TOP)\s*\(([^;]*)\)\s*;", text); \
    ports = ", ".join(port for port in re.split(r"\s*,\s*", header.group(1).strip()) if port != "scan_out"); \
    text = text[:header.start(1)] + ports + text[header.end(1):]; \
    text = re.sub(r"\boutput(\s*\[\d+:\d+\])?\s+scan_out\s*;", r"wire\1 scan_out;", text, count=1); \
    sys.stdout.write(text)

define equivalence
eq-$(1): $(FLOW_BUILD)/reference/ref.v $(2)
	rm -rf $(FLOW_BUILD)/eq_$(1)
	mkdir -p $(FLOW_BUILD)/eq_$(1)/in
	cp $(FLOW_BUILD)/reference/ref.v $(FLOW_BUILD)/reference/ref.v.boxes $(FLOW_BUILD)/eq_$(1)/in/
	cp -r $(FLOW_BUILD)/synth/stages $(FLOW_BUILD)/eq_$(1)/in/stages
	$(if $(filter %.odb,$(2)), \
	    echo 'read_db $(2); write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $(FLOW_BUILD)/eq_$(1)/netlist.v' \
	        > $(FLOW_BUILD)/eq_$(1)/netlist.tcl && \
	    $$(PNR) -log $(FLOW_BUILD)/eq_$(1)/netlist.log $(FLOW_BUILD)/eq_$(1)/netlist.tcl > /dev/null, \
	    cp $(2) $(FLOW_BUILD)/eq_$(1)/netlist.v)
	python3 -c '$$(DROP_SCAN_OUT)' $(FLOW_BUILD)/eq_$(1)/netlist.v > $(FLOW_BUILD)/eq_$(1)/in/net.v
	{ cat $$(EQUIV_JOB); echo "liberty_files: [$$(EQUIV_LIB_LIST)]"; } > $(FLOW_BUILD)/eq_$(1)/job.yaml
	cd $$$$(readlink -f $(FLOW_BUILD)/eq_$(1)) && $$(EQUIV) job.yaml > run.log 2>&1 || { tail -5 run.log; exit 1; }
	tail -1 $(FLOW_BUILD)/eq_$(1)/run.log
endef
comma = ,
space = $(subst x, ,x)
EQUIV_LIB_LIST = $(subst $(space),$(comma)$(space),$(strip $(EQUIV_LIBS)))
$(eval $(call equivalence,synth,$(FLOW_BUILD)/1_synth.v))
$(eval $(call equivalence,gpl,$(FLOW_BUILD)/4_global_place.odb))
$(eval $(call equivalence,place,$(FLOW_BUILD)/5_place.odb))

# scan shift and four-state reset simulations
SIM_STAGE ?= 5_place
SIM_BUILD = $(FINAL_BUILD)/sim
CELL_MODELS = $(PLATFORM_DIR)/verilog/stdcell

$(SIM_BUILD)/%.v: $(FINAL_BUILD)/%.odb
	@mkdir -p $(@D)
	echo 'read_db $<; write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $@' > $(SIM_BUILD)/$*.tcl
	$(PNR) -log $(SIM_BUILD)/$*.log $(SIM_BUILD)/$*.tcl > /dev/null

scan-sim: $(SIM_BUILD)/$(SIM_STAGE).v
	python3 scripts/scan_shift.py --netlist $< --simulator '$(SIM_BENCH)' --netlist-options='$(SIM_NETLIST)' \
	    --cells $(CELL_MODELS) --out $(SIM_BUILD)/scan_$(SIM_STAGE)

reset-sim:
	python3 scripts/reset_sim.py --simulator '$(SIM_BENCH)' --runs $(RUNS) --out $(SIM_BUILD)/reset_rtl

# full rate while every run but one refills at once, a listed miss
full-rate-refill:
	python3 scripts/bench_test.py --description $(DESIGN) --simulator '$(SIM_BENCH)' --test refill \
	    --seeds 1 2 3 4 5 6 7 8 --out build/bench/$(CONFIG)

reset-sim-place: $(SIM_BUILD)/$(SIM_STAGE).v
	python3 scripts/reset_sim.py --simulator '$(SIM_BENCH)' --runs $(RUNS) --netlist $< \
	    --netlist-options='$(SIM_NETLIST)' --cells $(CELL_MODELS) --out $(SIM_BUILD)/reset_$(SIM_STAGE)

# SLVT share of the cells and hold-buffer share of the cell area, on the final database
shares: $(FINAL).odb
	SHARES_STAGE=$(FINAL_STAGE) FLOW_BUILD=$(FINAL_BUILD) $(PNR) -log $(FINAL_LOGS)/shares.log scripts/check_shares.tcl \
	    > /dev/null || { tail -8 $(FINAL_LOGS)/shares.log; exit 1; }
	cat $(FINAL_BUILD)/shares.txt

# standard-cell power of the idle run against the sustained workload, on the
# final netlist, judged at SS and given at TT
idle-power: $(FINAL).odb
	python3 scripts/idle_power.py --design $< --netlist $(FINAL).v --spef $(FINAL).spef \
	    --cells $(CELL_MODELS) --simulator '$(SIM_BENCH)' --netlist-options='$(SIM_NETLIST)' \
	    --activity-options='$(SIM_ACTIVITY)' --power-tool '$(PNR)' --description $(DESIGN) --out $(FINAL_BUILD)/power

# views for chip integration, the timing models one corner a run
HANDOFF = $(FINAL_BUILD)/handoff
handoff: $(FINAL).odb
	rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF) $(FINAL_LOGS)
	for corner in slow fast; do \
	    HANDOFF_CORNER=$$corner HANDOFF_STAGE=$(FINAL_STAGE) FLOW_BUILD=$(FINAL_BUILD) \
	        $(PNR) -log $(FINAL_LOGS)/handoff_$$corner.log flow/handoff.tcl > /dev/null \
	        || { tail -20 $(FINAL_LOGS)/handoff_$$corner.log; exit 1; }; \
	    grep clock_tree_path $(FINAL_LOGS)/handoff_$$corner.log; \
	done
	cp $(FINAL).gds $(HANDOFF)/cme.gds
	cp $(FINAL).v $(HANDOFF)/cme.v
	cp $(FINAL).spef $(HANDOFF)/cme.spef
	cp $(FUNC_SDC) $(SHIFT_SDC) constraints/cme_handoff.sdc $(HANDOFF)/
	$(MAKE) --no-print-directory clock-report
	cp $(FINAL_BUILD)/cme_clock.txt $(HANDOFF)/
	ls -l $(HANDOFF)

# the written views against the final layout and against flat timing of a small top
check-handoff:
	python3 scripts/check_handoff.py --handoff $(HANDOFF) --def $(FINAL).def \
	    --platform $(PLATFORM_DIR) --router '$(PNR)' --out $(FINAL_BUILD)/handoff_check \
	    $(if $(HANDOFF_BASELINE),--baseline $(HANDOFF_BASELINE) --changed-layers '$(HANDOFF_CHANGED)')

# scan_en timed as an input of the shift budget, on the final layout at each
# corner; it fails on a negative slack
TIMING_CORNERS ?= slow typical fast
scan-en-timing: $(FINAL).odb
	@mkdir -p $(FINAL_LOGS)
	for corner in $(TIMING_CORNERS); do \
	    TIMING_CORNER=$$corner TIMING_STAGE=$(FINAL_STAGE) FLOW_BUILD=$(FINAL_BUILD) $(if $(TIMING_PINS),TIMING_PINS='$(TIMING_PINS)') \
	        $(PNR) -log $(FINAL_LOGS)/scan_en_timing_$$corner.log scripts/scan_en_timing.tcl > /dev/null \
	        || { tail -20 $(FINAL_LOGS)/scan_en_timing_$$corner.log; exit 1; }; \
	    cat $(FINAL_BUILD)/scan_en_timing_$$corner.txt; \
	done

# checks of a placed stage before routing
PLACED_STAGE ?= 5_place
early: $(FLOW_BUILD)/$(PLACED_STAGE).def
	signoff run $(SIGNOFF_TOML) --early $< --out $(SIGNOFF_PREFIX)early -j $(THREADS)

check-floorplan: $(FLOW_BUILD)/2_floorplan.def $(FINAL_BUILD)/$(PLACED_STAGE).def
	python3 scripts/check_floorplan.py $^

# The design rule check of the sign-off runs on a draw of the die's windows. More
# draws, each with its own seed and folder, and the union of their windows with
# every marker by rule and by the kind of shape it sits on.
DRC_SEEDS ?= 1 2 3 4 5 6 7 8 9 10
DRC_JOBS ?= 4
DRC_CONFIG ?= signoff/cme.toml
DRC_PREFIX ?= build/signoff/drc
DRC_WHOLE ?= build/signoff/cme
DRC_VARS ?= -D flow=$(FLOW_BUILD)
DRC_DRAWS = $(foreach seed,$(DRC_SEEDS),$(DRC_PREFIX)-$(seed))
DRC_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(UNIT_MACRO_LEFS)
drc-draws: $(DRC_DRAWS)
$(DRC_DRAWS): $(DRC_PREFIX)-%: $(FINAL).def
	signoff run $(DRC_CONFIG) --only drc --seed $* -j $(DRC_JOBS) $(DRC_VARS) --out $@ > $@.log
	tail -1 $@.log

drc-markers:
	python3 scripts/drc_markers.py --def $(FINAL).def --lef $(DRC_LEFS) \
	    --out $(FINAL_BUILD)/drc_markers.txt $(wildcard $(DRC_WHOLE)/drc) $(addsuffix /drc,$(DRC_DRAWS))

# Every result from the committed files to the GDS, the whole sign-off, the own
# checks of the targets that sign-off does not measure, and for cme the hand-off
# views with their check. Every own check runs even when the sign-off or another
# check fails, and the target fails unless the verdict is SIGNOFF PASS and every
# own check passed. cme is judged with the release bars unless SIGNOFF_BARS is
# given empty. SIGNOFF_ARGS adds options such as --record, which the sign-off
# refuses beside the release bars, so a run that writes the record also sets
# SIGNOFF_BARS empty.
SIGNOFF_ARGS ?=
ifeq ($(CONFIG),cme)
OWN_CHECKS = clock-report shares idle-power check-floorplan scan-sim reset-sim reset-sim-place handoff check-handoff
SIGNOFF_JOBS ?= 8
SIGNOFF_BARS ?= --release
else
# cme8 has no release yet, and its own checks leave out the hand-off views.
# Its netlist is a third larger, so the sign-off runs 4 jobs to stay within
# memory.
OWN_CHECKS = clock-report shares idle-power check-floorplan scan-sim reset-sim reset-sim-place
SIGNOFF_JOBS ?= 4
SIGNOFF_BARS ?=
endif
signoff: $(FLOW_BUILD)/9_grid.odb
	@mkdir -p build/signoff
	@status=0; signoff run $(SIGNOFF_TOML) --out build/signoff/$(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_BARS) $(SIGNOFF_ARGS) \
	    | tee build/signoff/$(CONFIG).log || status=$$?; \
	failed=""; for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check FINAL_BUILD=$(FLOW_BUILD) FINAL_STAGE=9_grid \
	        PLACED_STAGE=9_grid SIM_STAGE=9_grid || failed="$$failed $$check"; \
	done; \
	verdict=$$(tail -1 build/signoff/$(CONFIG).log); \
	echo "sign-off exit $$status: $$verdict"; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; else echo "own checks passed: $(OWN_CHECKS)"; fi; \
	case "$$verdict" in "SIGNOFF PASS"*) ;; *) echo "make $@: FAIL, the verdict is not SIGNOFF PASS"; exit 1;; esac; \
	if [ $$status -ne 0 ] || [ -n "$$failed" ]; then echo "make $@: FAIL"; exit 1; fi; \
	echo "make $@: PASS"

# The checks of every landing, both configurations side by side; the whole
# sign-off is make signoff, outside CI. Mutants and coverage run once, on cme,
# since both configurations build the same RTL.
FUNCTION_CHECKS_cme = lock,design,bench,mutants,coverage
FUNCTION_CHECKS_cme8 = lock,design,bench
FUNCTION_JOBS_cme = 6
FUNCTION_JOBS_cme8 = 2
ci:
	$(MAKE) --no-print-directory -j 2 --output-sync=target ci-cme ci-cme8

ci-%:
	$(MAKE) --no-print-directory -j 2 ci-function ci-layout CONFIG=$*

ci-function:
	signoff run $(SIGNOFF_TOML) --only $(FUNCTION_CHECKS_$(CONFIG)) --out $(SIGNOFF_PREFIX)function -j $(FUNCTION_JOBS_$(CONFIG))

ci-layout:
	$(MAKE) place
	$(MAKE) eq-place
	$(MAKE) early check-floorplan scan-sim PLACED_STAGE=5_place SIM_STAGE=5_place

clean:
	rm -rf $(FLOW_BUILD)

FORCE:
