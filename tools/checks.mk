# Tool commands of the checks after layout, included by the Makefile. They are
# kept apart from tools.mk so that the layout stages do not depend on them.

# Netlist simulation with the testbench. The power script fills in the file
# list, the bench and its plusargs, and the activity window in ps.
WORKLOAD_SIMULATE = poppy sim -f {files} --top {top} --timescale 1ns/1ps --seed 1 {plusargs}
WORKLOAD_ACTIVITY = --activity {saif} --activity-scope {scope} --activity-from {start_ps} -timeout {end_ps}
WORKLOAD_PROBE = --top {probe}

# Four-state reset simulation of the RTL with its own bench
RESET_SIMULATE = poppy sim -f {files} --top {top} --seed 1 --threads 3

# The testbench with its probe as a second top, on the RTL or a netlist
PROBE_SIMULATE = poppy sim -f {files} --top {top} --top {probe} --timescale 1ns/1ps --seed 1 {plusargs}

# The testbench on a scratch copy of the RTL with one turn mutant
TURN_MUTANTS_SIMULATE = poppy sim -f {files} --top {top} --timescale 1ns/1ps --seed 1 {plusargs}

# Scan pattern runs on a netlist; the pattern scripts fill in the file list,
# the bench and its plusargs
PATTERN_SIMULATE = poppy sim -f {files} --top {top} --seed 1 {plusargs}
