# place and route, one script from each stage's rule, with THREADS set by the stage
PNR ?= laypnr
PNR_RUN = $(PNR) -exit -no_init -no_splash -threads $(THREADS)
