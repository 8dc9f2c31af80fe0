# TOOLS
SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck
TOOL_THREADS := 4

# Hooks of the low-power layout scripts, for what only the router offers.
export LP_HOOKS := tools/lp_hooks.tcl

# A new version of any of these redoes every stage that it runs.
TOOL_VERSIONS := $(shell for tool in $(SYNTH_TOOL) $(LAYOUT_TOOL) $(SIM_TOOL) $(EQUIV_TOOL); do $$tool --version 2>/dev/null | head -1; done)

# SYNTHESIS
# $(call synthesize,TOP,RTL FILES,SDC,OUT DIR,SCRIPT): the script writes OUT DIR/1_synth.v, the stages that guide
# the equivalence check into OUT DIR/stages and its reports into OUT DIR/reports; the log is OUT DIR/logs/1_synth.log.
synthesize = mkdir -p $(4)/logs $(4)/reports && env SYNTH_TOP=$(1) SYNTH_FILES='$(2)' SYNTH_SDC=$(3) SYNTH_OUT=$(4) \
    $(SYNTH_TOOL) $(5) > $(4)/logs/1_synth.log 2>&1

# $(call cell_count,LOG): the cell count of a synthesis log, as "CELLS cells, REGISTERS registers, area AREA"
cell_count = sed -n 's/.*\[FLOW-040\] \([0-9]*\) cells, \([0-9]*\) of them registers, area \([0-9.]*\).*/\1 cells, \2 registers, area \3 um2/p' $(1)

# LAYOUT
# $(call layout,SCRIPT,LOG): one session of the router's shell; settings come from exported variables.
layout = $(LAYOUT_TOOL) -threads $(TOOL_THREADS) -exit $(1) > $(2) 2>&1

# SIMULATION
# $(call simulate,FILE LIST,TOP,SEED,PLUSARGS,LOG)
simulate = $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3) --threads $(TOOL_THREADS) $(4) > $(5) 2>&1

# $(call simulate_dump,FILE LIST,TOP,SEED,PLUSARGS,VCD,LOG): the same run, with every signal dumped to VCD
simulate_dump = $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3) --threads $(TOOL_THREADS) -vcd $(5) $(4) > $(6) 2>&1

# EQUIVALENCE
# $(call reference,TOP,RTL FILES,LIBS,OUT FILE,PORTS LEFT OUT)
reference = mkdir -p $(dir $(4)) && $(SYNTH_TOOL) ref --top $(1) --threads $(TOOL_THREADS) $(addprefix --lib ,$(3)) \
    $(addprefix --remove-port ,$(5)) --findings $(4).findings -o $(4) $(2) > $(4).log 2>&1

# $(call equivalence,TOP,REFERENCE,NETLIST,STAGES,LIBS,CLOCKS,HELD INPUTS,PORTS LEFT OUT,DIR[,RESETS,RESET CYCLES])
# The checker refuses inputs beside its job file and paths through links, so the job runs in the real folder
# with its inputs one folder below. With RESETS (NAME=VALUE) both sides start from that reset, held for RESET CYCLES
# clocks: the routed netlists' copied clock gates leave registers that only the reset pairs.
equivalence = python3 tools/eq_job.py --top $(1) --reference $(2) --netlist $(3) --stages $(4) \
    $(addprefix --lib ,$(5)) $(addprefix --clock ,$(6)) $(addprefix --constant ,$(7)) \
    $(addprefix --remove-port ,$(8)) $(addprefix --reset ,$(10)) $(if $(11),--reset-cycles $(11)) \
    --threads $(TOOL_THREADS) --out $(9) && \
    ( cd "$$(realpath $(9))" && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1 ); \
    status=$$?; tail -1 $(9)/run.log; exit $$status

# $(call equivalence_verdict,TOP,DIR): the verdict of the check in DIR as one result line in the project's words
equivalence_verdict = if grep -q 'Verdict: EQUIVALENT (exit 0)' $(2)/run.log; then \
    echo "EQUIVALENCE PASS: $(1) final netlist equivalent to its RTL ($(2)/run.log)"; \
    else echo "EQUIVALENCE FAIL: $(1) final netlist not proved equivalent ($(2)/run.log)"; exit 1; fi
