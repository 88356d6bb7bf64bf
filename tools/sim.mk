# simulator for the testbench runs
SIM_THREADS ?= 4
SIM_RUN = poppy sim --threads $(SIM_THREADS) --timescale 1ns/1ps
SIM_DEFINES = +define+FUNCTIONAL
SIM_FILELIST = -f
SIM_TOP = --top

# the design starts from random two-state contents, at plain pace
SIM_RANDOM_START = --two-state=random:$(SEED) --two-state-module shg_top

# one build thread, because an uncapped build ran eight at once
SIM_BUILD_CAP = --build-threads 1
