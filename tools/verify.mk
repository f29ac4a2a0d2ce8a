# Simulator of the scan shift and four-state runs: poppy, in four states
# The scripts fill in {files}, a file list, and {top}, the testbench module. Netlists run with their
# specify blocks off, and every cell model is a zero-delay function from its Liberty.

POPPY ?= poppy
SIMULATE_RTL = $(POPPY) sim --timescale 1ns/1ps -f {files} --top {top}
SIMULATE_NETLIST = $(POPPY) sim --timescale 1ns/1ps -nospecify -f {files} --top {top}
