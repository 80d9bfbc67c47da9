# Tool commands of the project's own checks: poppy simulates, laypnr times the clock tree

# Four-state simulation of the bench top $(2) from the file list $(1), with the kit's cells untimed
simulate = poppy sim -f $(1) --top $(2) -nospecify --seed 1 --timescale 1ns/1ps

# Layout Tcl script $(1), with its inputs in the environment
layout_check = laypnr -threads $(THREADS) -exit $(1)
