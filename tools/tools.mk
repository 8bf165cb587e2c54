# ----------------------------------------------------------------------------
# tools.mk    Tool commands for synthesis, layout, simulation, equivalence
# ----------------------------------------------------------------------------

THREADS ?= 8

SYNTH     = gatesyn
SYNTH_REF = gatesyn ref
PNR       = laypnr -exit -no_init -no_splash -threads $(THREADS)
SIM       = poppy sim
EQUIV     = eqcheck

# Worker threads of a simulation, main thread aside
SIM_THREADS      ?= 3
SIM_THREAD_FLAGS  = --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

# Synthesis script and equivalence job, run by the top-level targets
SYNTH_SCRIPT = tools/synth.tcl
EQUIV_SCRIPT = tools/equiv.py
EQUIV_NETLISTS_SCRIPT = tools/equiv_netlists.py

# Options of the place-and-route tool beyond OpenROAD's commands, read by
# flow/settings.tcl
LAYOUT_HOOKS = tools/layout_hooks.tcl
export LAYOUT_HOOKS
