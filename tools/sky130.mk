# one thread for each run, because the runs go side by side
# the kit's cell models without their unit delays
SKY130_SIM_RUN = poppy sim --threads 1 --build-threads 1 --timescale 1ns/1ps $(SIM_DEFINES) +define+UNIT_DELAY=
