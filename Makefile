# ijroc build

.PHONY: all
all: place

# Synthesis and layout
include tools/flow.mk
include tools/scan.mk

# Hand-off views of the final layout
include tools/views.mk

# Floorplan targets on the placed design
.PHONY: floorplan-check floorplan-check-test
floorplan-check: $(PLACED_DEF)
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --config flow/config.mk

floorplan-check-test:
	sh tests/floorplan/run_check_floorplan.sh

# Pad order of the final layout, against the interface's pinout
# PAD_ORDER_SOURCE names the layout in the generated file, for example
#   PAD_ORDER_SOURCE="run R3, commit 41eacb5"
PAD_ORDER := doc/pad_order.rst
PAD_ORDER_DEF ?= $(FINAL_DEF)
PAD_ORDER_SOURCE ?= layout of commit $(shell git rev-parse --short HEAD)
PAD_ORDER_ARGS = --def $(PAD_ORDER_DEF) --lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef

.PHONY: pad-order pad-order-check
pad-order: $(PAD_ORDER_DEF)
	python3 scripts/pad_order.py $(PAD_ORDER_ARGS) --write $(PAD_ORDER) --source "$(PAD_ORDER_SOURCE)"

pad-order-check: $(PAD_ORDER_DEF)
	python3 scripts/pad_order.py $(PAD_ORDER_ARGS) --pinout doc/interface.rst --compare $(PAD_ORDER)

# Spare cells of the final layout, with the checks that keep them spare
# SPARE_LIST_SOURCE names the layout in the generated file, as PAD_ORDER_SOURCE does.
SPARE_LIST := doc/spare_cells.rst
SPARE_LIST_SOURCE ?= layout of commit $(shell git rev-parse --short HEAD)

.PHONY: spare-list
spare-list: $(FINAL_DEF)
	python3 scripts/spare_list.py --def $(FINAL_DEF) --write $(SPARE_LIST) --source "$(SPARE_LIST_SOURCE)"

# Picture of the final layout with the clusters marked
SPARES_PNG := $(FLOW_BUILD)/ijroc_spares.png

.PHONY: picture-spares
picture-spares: $(FINAL_DEF)
	PICTURE_DEF=$< PICTURE_PNG=$(FLOW_BUILD)/ijroc_spares_plain.png PICTURE_RESOLUTION=4 QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit flow/picture.tcl > $(FLOW_BUILD)/picture_spares.log 2>&1
	python3 scripts/mark_clusters.py --def $< --picture $(FLOW_BUILD)/ijroc_spares_plain.png --output $(SPARES_PNG)

# The hand-off views carry the same list
views: $(VIEWS_DIR)/ijroc_spares.rst

$(VIEWS_DIR)/ijroc_spares.rst: $(FINAL_DEF) scripts/spare_list.py
	mkdir -p $(VIEWS_DIR)
	python3 scripts/spare_list.py --def $(FINAL_DEF) --write $@ --source "$(SPARE_LIST_SOURCE)"

# Own checks of the targets beside the sign-off command
include mk/own_checks.mk

# Protocol models, outside CI
.PHONY: model model-all
model:
	sh model/murphi/run.sh

model-all:
	sh model/murphi/run.sh all

# Unit benches
include mk/unit.mk

# Landing checks
include tools/ci.mk

# Equivalence of the admission window with release 2.3's
include tools/equivalence.mk

# Whole sign-off, outside CI
include mk/signoff.mk

# Earlier releases from their own commit
include mk/releases.mk
include mk/bench_release.mk

# Proofs of surviving mutants, outside CI
include mk/proofs.mk
