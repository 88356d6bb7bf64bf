# simulator for the scan shift and four-state checks, with the cell models' specify blocks off
SIMULATION_CHECK_RUN = poppy sim --threads $(SIMULATION_CHECK_THREADS) --timescale 1ns/1ps -nospecify
SIMULATION_CHECK_TOP = --top
SIMULATION_CHECK_DEFINE = +define+
