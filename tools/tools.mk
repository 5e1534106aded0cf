# Tool command lines, included by the Makefile

# Synthesis
SYNTHESIZE = gatesyn tools/synth.tcl
SYNTH_EFFORT ?= high
DONT_USE_CELLS ?= sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dly* sg13g2_antennanp

# Place and route, one Tcl script a stage
LAYOUT = laypnr -threads $(THREADS) -no_splash -exit

# Routing stages, pinned to as many cores as they have threads
ROUTE_CPUS ?= 0-$(shell echo $$(($(THREADS) - 1)))
ROUTE = taskset -c $(ROUTE_CPUS) $(LAYOUT)

# Simulation and equivalence
SIMULATE = poppy sim
PROVE = eqcheck --config

# Versions for the record
TOOL_VERSIONS = gatesyn --version; laypnr --version; poppy --version; eqcheck --version

# Fail early where a tool of the flow is missing
.PHONY: check-tools
check-tools:
	@for command in gatesyn laypnr poppy eqcheck openroad signoff; do \
	    command -v $$command >/dev/null 2>&1 || { echo "check-tools: $$command is not installed"; exit 1; }; \
	done

# Four-state simulation that checks the control outputs after reset
XCHECK = poppy sim --seed 1 -DFUNCTIONAL $(addprefix -D,$(BENCH_DEFINES)) --top bbrx_xcheck_tb

# Gate-level simulation of a shift through every scan chain
SCAN_SIM = poppy sim --seed 1 -DFUNCTIONAL --top scan_shift_tb
SCAN_SIM_ROUTED = $(SCAN_SIM) --threads 4

# Equivalence of the layout's netlist with the RTL
PROVE_LAYOUT = tools/equiv.sh

# Layout hooks: steps that use the layout tool's own commands
export ROUTED_REPAIR := tools/hooks/routed_repair.tcl

# Top-level testbench, outside sign-off's own runs
BENCH_SIM = poppy sim --seed 1 --timescale 1ns/1ps -DFUNCTIONAL $(addprefix -D,$(BENCH_DEFINES)) --top bbrx_tb

# Error of the model's vectoring CORDIC by octave of the vector's length
CORDIC_SIM = poppy sim --seed 1 --timescale 1ns/1ps --top bbrx_cordic_tb

# Equivalence of two netlists with registers paired by name
PROVE_PAIRED = tools/equiv_paired.sh
