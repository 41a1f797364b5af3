# ijroc build

.PHONY: all
all: place

# Synthesis and layout
include tools/flow.mk
include tools/scan.mk

# Floorplan targets on the placed design
.PHONY: floorplan-check floorplan-check-test
floorplan-check: $(PLACED_DEF)
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --config flow/config.mk

floorplan-check-test:
	sh tests/floorplan/run_check_floorplan.sh

# Own checks of the targets beside the sign-off command
include mk/own_checks.mk

# Protocol models, outside CI
.PHONY: model model-all
model:
	sh model/murphi/run.sh

model-all:
	sh model/murphi/run.sh all

# Landing checks
include tools/ci.mk

# Whole sign-off, outside CI
include mk/signoff.mk
