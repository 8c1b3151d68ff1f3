# simulator for the reset and scan checks: tools/simulate [--netlist] FILE_LIST TOP [+PLUSARG ...]
SIMULATOR := tools/simulate
SIM_THREADS ?= 2
SIM_SEED ?= 1
export SIM_THREADS SIM_SEED
