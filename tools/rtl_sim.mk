# RTL runs of the testbench in poppy, for mk/sim.mk. It runs in four states and, unlike
# Verilator, takes a configuration as its root, which sets parameters below the top.

# $(1) root module or configuration, $(2) sources and defines, $(3) plusargs, $(4) threads, $(5) log
rtl_sim = poppy sim --threads $(4) --build-threads $(4) --timescale 1ns/1ps --top $(1) $(2) $(3) > $(5) 2>&1 < /dev/null
