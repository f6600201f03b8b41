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
export LAYOUT_HOOKS := tools/layout_hooks.tcl

# simulation
SIM := poppy

# equivalence
# a job's wall budget is about eight times the longest passing job (the partition's RTL
# job, up to 36 s), so that a proof without an answer fails within minutes
EQUIV := eqcheck
EQUIV_THREADS = $(THREADS)
EQUIV_WALL = 300
EQUIV_MEMORY = 8
EQUIV_RUN = SYNTH=$(SYNTH) EQUIV=$(EQUIV) EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL=$(EQUIV_WALL) \
  EQUIV_MEMORY=$(EQUIV_MEMORY) bash tools/equiv.sh
