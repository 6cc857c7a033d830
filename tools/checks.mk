# project checks: static timing of the layout, and simulation of the RTL and netlists
CHECK_TIMING = laypnr -exit -no_init -threads $(THREADS)

# four-state simulation, the simulator's default
CHECK_SIMULATE = poppy sim --threads $(THREADS) --build-threads $(THREADS) --seed 1

# netlists run with the kit's cell models, without their timing
CHECK_GATE_SIMULATE = $(CHECK_SIMULATE) -nospecify
