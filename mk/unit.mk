# Unit benches of the lane, the frame buffer and the control blocks
# Each script runs its benches in Verilator, and in the simulator that SIMULATE names.
UNIT_BUILD ?= $(PROJECT_DIR)/build/unit

.PHONY: unit
unit:
	@status=0; \
	LANE_BUILD=$(UNIT_BUILD)/lane sh $(PROJECT_DIR)/tests/unit/run_lane.sh || status=1; \
	BUFFER_BUILD_DIR=$(UNIT_BUILD)/buffer bash $(PROJECT_DIR)/tests/unit/run_buffer.sh || status=1; \
	BUILD_DIR=$(UNIT_BUILD)/ctrl bash $(PROJECT_DIR)/tests/unit/run_ctrl.sh || status=1; \
	MEMORY_BUILD=$(UNIT_BUILD)/memory bash $(PROJECT_DIR)/tests/unit/run_memory.sh || status=1; \
	QUEUE_BUILD=$(UNIT_BUILD)/lane_queue sh $(PROJECT_DIR)/tests/unit/run_lane_queue.sh || status=1; \
	exit $$status
