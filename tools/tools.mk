# Tool command lines

THREADS := 4
GATESYN := gatesyn
LAYPNR := laypnr
POPPY := poppy
EQCHECK := eqcheck

# Synthesis: $(call synthesize,TOP,FILE_LIST,SDC,NETLIST,EXTRA_WORDS)
synthesize = $(GATESYN) tools/synth.tcl -top $(1) -files $(2) -sdc $(3) -out $(4) -threads $(THREADS) $(5)

# Layout step: $(call layout,SCRIPT,LOG)
layout = $(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit -log $(2) $(1)

# The router's own option that bounds the skew of a clock tree, which the
# layout scripts add to clock_tree_synthesis where it is set
export LAYOUT_SKEW_OPTION := -max_skew

# Reference for the equivalence check, without the outputs that the netlist
# lacks: $(call reference,TOP,FILE_LIST,OUTPUT,OUTPUTS_LEFT_OUT)
reference = $(GATESYN) ref --top $(1) --lib $(LIB_SLOW) -f $(2) --threads $(THREADS) -o $(3) \
    --findings $(3).findings $(addprefix --remove-port ,$(4))

# Equivalence job: $(call equivalence_job,JOB_FILE,TOP,CLOCKS,CONSTANTS,EXTRA_LINES)
# EXTRA_LINES are further job lines, each quoted for printf
# The checker refuses inputs in its working folder, so the reference and the
# netlist lie in the job's in/ folder. Registers are paired one to one.
comma := ,
quoted_list = [$(subst ' ','$(comma) ',$(patsubst %,'%',$(1)))]
equivalence_job = printf '%s\n' \
    "input_paths:" \
    "  - ['in/reference.v', 'in/reference.v.boxes']" \
    "  - ['in/netlist.v', 'in/reference.v.boxes']" \
    "verilog_design1_top: '$(2)'" \
    "verilog_design2_top: '$(2)'" \
    "liberty_files: ['$(realpath $(LIB_SLOW))']" \
    "mode: strict" \
    "registers: paired" \
    "golden_x: free" \
    "coarse_cells: true" \
    "clock: $(call quoted_list,$(3))" \
    "control_rule: off" \
    "constants: {$(4)}" $(5) \
    "budget_wall_s: 600" \
    "threads: $(THREADS)" \
    "report_json: 'report.json'" \
    "log_file: 'equivalence_detail.log'" > $(1)

# Equivalence check in the job's folder, which must be reached by its real path:
# $(call equivalence,JOB_FOLDER)
equivalence = cd $(1) && cd "$$(pwd -P)" && $(EQCHECK) --config job.yaml

# The proof's unpaired registers against a spare list, read from the job's
# report: $(call equivalence_spares,JOB_FOLDER,SPARE_LIST)
equivalence_spares = tclsh tools/equiv_spares.tcl $(1)/report.json $(2)

# Simulation: $(call simulate,FILE_LIST,TOP,SEED,EXTRA_WORDS)
simulate = $(POPPY) sim -f $(1) --top $(2) --seed $(3) --threads $(THREADS) --build-threads $(THREADS) $(4)

# Simulation with the kit's functional cell models and the SRAM model, from an
# unknown state: $(call simulate_cells,FILE_LISTS,TOP,SEED)
# Each flop gets a unit delay, so that data cannot race a clock that reaches
# the next flop through more buffers of the zero-delay clock tree.
CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODEL := $(SRAM_DIR)/verilog/$(SRAM_NAME).v
simulate_cells = $(POPPY) sim -v $(CELL_MODELS)/primitives.v -v $(CELL_MODELS)/sky130_fd_sc_hd.v -v $(SRAM_MODEL) \
    -DFUNCTIONAL -DUNIT_DELAY=\#1 -nospecify --timescale 1ns/1ps $(addprefix -f ,$(1)) --top $(2) --seed $(3) \
    --threads $(THREADS) --build-threads $(THREADS)

# Versions, for the run records
tool_versions = $(GATESYN) --version; $(LAYPNR) -version; $(POPPY) --version; $(EQCHECK) --version

# Proof that two small cone netlists compute the same output, for the ECO's
# plan, which fills in the fields in braces
cone_proof = $(EQCHECK) {golden} {candidate} --top {top} --lib $(realpath $(LIB_SLOW)) {constants} --threads $(THREADS) --wall 120
cone_proof_constant = --const {name}={value}
