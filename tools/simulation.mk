# Simulation with Poppy

SIM_THREADS ?= 4
SIM_SEED ?= 1
SIM_TIMEOUT_S ?= 1800

# Four-state run of top $(1) from the file list that follows the command.
# Netlists run without their specify blocks, so every cell has zero delay.
simulator = timeout $(SIM_TIMEOUT_S) poppy sim --top $(1) -nospecify --seed $(SIM_SEED) \
	--threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -f
