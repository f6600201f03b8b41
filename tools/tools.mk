# synthesis
SYNTH := gatesyn
SYNTH_THREADS = $(THREADS)
SYNTH_RUN = SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH) tools/synth.tcl

# layout
PNR := laypnr
PNR_THREADS = $(THREADS)
PNR_RUN = $(PNR) -no_init -no_splash -threads $(PNR_THREADS) -exit
PNR_WIDE_THREADS = 8
PNR_RUN_WIDE = $(PNR) -no_init -no_splash -threads $(PNR_WIDE_THREADS) -exit

# simulation and equivalence
SIM := poppy
EQUIV := eqcheck
