# synthesis, with SLVT left to the router's repair
SYNTH = gatesyn tools/synth.tcl
SYNTH_VT = RVT LVT
SYNTH_UNITS = gatesyn tools/synth_units.tcl
REFERENCE = gatesyn ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out -G RUNS=$(RUNS)

# layout, and hooks that give a stage the router's own commands and options
PNR = laypnr -exit -no_splash -threads $(THREADS)
export PNR_HOOKS = tools/hooks

# equivalence
EQUIV = eqcheck --config
EQUIV_JOB = tools/eqcheck.yaml
EQUIV_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ, \
    $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
    $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# simulation, as a command line that the scripts fill in
SIM = poppy sim
SIM_BENCH = $(SIM) --threads 1 --seed {seed} -f {files} --top {top}
SIM_NETLIST = -nospecify

# switching activity of one window as SAIF, with the run stopped at the window's end
SIM_ACTIVITY = --activity {activity} --activity-scope {scope} --activity-from {start_ps} -timeout {end_ps}
