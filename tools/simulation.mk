# Four-state simulation by poppy

# Cell models run without their timing, from an unknown start.
SIMULATE ?= poppy sim -nospecify --threads 4
export SIMULATE

# Activity of a scope over a window, as SAIF, for the IR drop script
ACTIVITY_SIMULATE ?= bash $(PROJECT_DIR)/tools/activity.sh
export ACTIVITY_SIMULATE

# Simulation from a random two-state start of the module named next, drawn from the seed
SIMULATE_RANDOM ?= poppy sim -nospecify --threads 4 --two-state=random --two-state-module
export SIMULATE_RANDOM
