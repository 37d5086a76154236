# LAYOUT TOOL
# Runs are pinned to eight cores with a thread count to match, so results repeat from run to run.
PNR_THREADS ?= 8
PNR_CPUS ?= 0-7
PNR_COMMAND = laypnr -threads $(PNR_THREADS) -no_splash -exit
PNR = taskset -c $(PNR_CPUS) $(PNR_COMMAND)

# Router options beyond OpenROAD's commands, sourced by the layout scripts
export PNR_HOOKS = tools/pnr_hooks.tcl

# A constraint whose object is missing is only a warning to the router, so a stage's log is read for it.
pnr_log_check = ! grep -E "^\[WARNING STA-[0-9]+\] (port|pin|net|instance|cell|clock) '.*' not found" $(1)
