# LAYOUT TOOL
# Runs are pinned to eight cores with a thread count to match, so results repeat from run to run.
PNR_THREADS ?= 8
PNR_CPUS ?= 0-7
PNR = taskset -c $(PNR_CPUS) laypnr -threads $(PNR_THREADS) -no_splash -exit

# Router options beyond OpenROAD's commands, sourced by the layout scripts
export PNR_HOOKS = tools/pnr_hooks.tcl
