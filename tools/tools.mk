# Tool commands and their options

SYNTH    ?= gatesyn
PNR      ?= laypnr
SIM      ?= poppy
EQUIV    ?= eqcheck
OPENROAD ?= openroad
STA      ?= sta
KLAYOUT  ?= klayout
PYTHON   ?= python3
THREADS  ?= 8

# synthesis
SYNTH_SCRIPT = tools/synth.tcl
# $(1): the run record
SYNTH_RUN    = $(SYNTH) --run-record $(1) $(SYNTH_SCRIPT)

# Cells that the layout may not take from synthesis: the platform's thin cells, flops and
# latches without a scan twin, the scan flops themselves (swapped in after the floorplan),
# and every clock gate but the one that synthesis infers and the RTL instantiates.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF* \
                 ICGx2_* ICGx3_* ICGx4_* ICGx5_* ICGx*DC_*
SYNTH_CLOCK_GATE = ICGx1_ASAP7_75t_R
SYNTH_CLOCK_GATE_BITS = 8

# layout: the router takes OpenROAD's Tcl; -exit ends it after the stage script
PNR_RUN = $(PNR) -exit -no_init -no_splash -threads $(THREADS)
# procedures of the router's own that the layout stages call
PNR_HOOKS = tools/pnr_hooks.tcl

# extraction of a routed stage for the ECO, as sign-off extracts, in one thread
EXTRACT_RUN = $(OPENROAD) -no_init -no_splash -threads 1 -exit

# pictures from a DEF, in OpenROAD's viewer without a display
PICTURE_RUN = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -gui -exit

# GDS merge
GDS_RUN = $(KLAYOUT) -zz -r

export SYNTH PNR SIM EQUIV OPENROAD STA KLAYOUT THREADS PNR_HOOKS
