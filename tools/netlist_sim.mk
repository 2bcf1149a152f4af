# Gate-level runs of the check testbenches in checks/, for mk/checks.mk.

# The cell models carry their own timescale and the netlists none. Timing checks and path
# delays stay off: the runs are zero-delay apart from the models' clock-to-output delay.
NETLIST_SIM_OPTIONS = --timescale 1ns/1ps -nospecify --threads $(CHECK_THREADS)

# $(1) sources, $(2) include folder, $(3) top, $(4) log
netlist_sim = taskset -c $(CHECK_CPUS) poppy sim $(NETLIST_SIM_OPTIONS) -I $(2) --top $(3) $(1) > $(4) 2>&1
