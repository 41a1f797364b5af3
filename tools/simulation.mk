# Four-state simulation by poppy

# Cell models run without their timing, from an unknown start.
SIMULATE ?= poppy sim -nospecify --threads 4
export SIMULATE
