# TOOL COMMAND LINES
THREADS ?= 6
GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
OPENROAD ?= openroad

SYNTH_CMD = $(GATESYN) $(CURDIR)/tools/synth.tcl
PNR_CMD = $(LAYPNR) -threads $(THREADS) -no_splash -exit
PICTURE_CMD = QT_QPA_PLATFORM=offscreen $(OPENROAD) -threads $(THREADS) -no_splash -exit
EQCHECK_CMD = $(EQCHECK) --config
REF_CMD = $(GATESYN) ref --threads $(THREADS)
SIM_CMD = $(CURDIR)/tools/simulate.sh
GATE_SIM_CMD = $(CURDIR)/tools/simulate.sh --gates
EQUIVALENCE_JOB = GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) $(PYTHON) $(CURDIR)/tools/eqcheck.py
EQUIVALENCE_VERDICT = grep -h "Verdict"
