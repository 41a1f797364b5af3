# Earlier releases, rebuilt by their own commit's make in an export of that commit

# Commit that holds release 1.0 and its ECO, release 1.1
RELEASE_COMMIT := 1cb30e7
# sha256 of release 1.0's final DEF
RELEASE_1_0_SHA256 := 463b7f5cc02f43150a8bdc044583f1e7cd7e31c966a9c334cf0e8a2c3f59c996
# sha256 of release 1.1's final DEF, the ECO's
RELEASE_1_1_SHA256 := 86b19cf9ee4704f70476a6220ab640240ed8970781ae2f83634319344cbc2c18

# Commit of release 2.0, and the sha256 of its final DEF
RELEASE_2_0_COMMIT := 11bfb4a
RELEASE_2_0_SHA256 := 3126d7edbfeedd0e955ce2bc40744e25d5ed637194f1131a46c268c5f9ded9bf

# Commit of release 2.1, and the sha256 of its final DEF
RELEASE_2_1_COMMIT := 4f0abd6
RELEASE_2_1_SHA256 := 299ac51901ef3e48747e8fbe8c51acce60cd2e34dcd4763149582e423f06a2e5

# Commit of release 2.2, and the sha256 of its final DEF
RELEASE_2_2_COMMIT := 0bb5940
RELEASE_2_2_SHA256 := 8c9a7877b2376410b68787ecea188f1e42879091603db81ff139d0b175b49e23

# Commit of release 2.3, the metal-only change on release 2.2, and the sha256 of its final DEF
RELEASE_2_3_COMMIT := c714b91
RELEASE_2_3_SHA256 := 04be669c781204e786813b9685a2d557bfec9739a7b62897dbdb4c8e6e7ce531

RELEASE_TREE := $(PROJECT_DIR)/build/release-$(RELEASE_COMMIT)
RELEASE_2_0_TREE := $(PROJECT_DIR)/build/release-$(RELEASE_2_0_COMMIT)
RELEASE_2_1_TREE := $(PROJECT_DIR)/build/release-$(RELEASE_2_1_COMMIT)
RELEASE_2_2_TREE := $(PROJECT_DIR)/build/release-$(RELEASE_2_2_COMMIT)
RELEASE_2_3_TREE := $(PROJECT_DIR)/build/release-$(RELEASE_2_3_COMMIT)

# Layout runs repeat exactly only at the thread count they were recorded with, which was 8.
RELEASE_CORES := 8

# The old tree reads its own simulator settings, which this tree's make would otherwise
# hand down in the environment. The export holds no repository, so git must not find the
# checkout around it when the old tree labels its reports with a commit.
RELEASE_MAKE_IN = env -u SIMULATE -u ACTIVITY_SIMULATE -u SIMULATE_RANDOM \
	GIT_CEILING_DIRECTORIES=$(realpath $(PROJECT_DIR)/build) \
	$(MAKE) -C $(1) NUM_CORES=$(RELEASE_CORES)
RELEASE_MAKE = $(call RELEASE_MAKE_IN,$(RELEASE_TREE))

.PHONY: release-export release-2.0-export release-2.1-export release-2.2-export release-2.3-export \
	release-1.0 release-1.1 release-2.0 release-2.1 release-2.2 release-2.3 release-1.0-signoff \
	release-1.1-signoff release-2.0-signoff release-2.1-signoff release-2.2-signoff release-2.3-signoff

# Export of a commit into a tree with a build folder of its own
define export_commit
	@git -C $(PROJECT_DIR) cat-file -e $(1)^{commit} 2>/dev/null \
		|| (echo "commit $(1) is missing from this clone, which may be shallow (git fetch --unshallow)"; exit 1)
	rm -rf $(2)
	mkdir -p $(2)/build
	git -C $(PROJECT_DIR) archive $(1) | tar -x -C $(2)
endef

release-export:
	$(call export_commit,$(RELEASE_COMMIT),$(RELEASE_TREE))

release-2.0-export:
	$(call export_commit,$(RELEASE_2_0_COMMIT),$(RELEASE_2_0_TREE))

release-2.1-export:
	$(call export_commit,$(RELEASE_2_1_COMMIT),$(RELEASE_2_1_TREE))

release-2.2-export:
	$(call export_commit,$(RELEASE_2_2_COMMIT),$(RELEASE_2_2_TREE))

# Both releases build in the one export, so release 1.1 follows release 1.0 when both are
# asked for, also under -j.
ifneq ($(filter release-1.0,$(MAKECMDGOALS)),)
release-1.1: | release-1.0
endif

# Digest of a file against its recorded value
define check_sha256
	@sum=$$(sha256sum $(1) | cut -d ' ' -f 1); \
	echo "sha256 $$sum  $(1)"; \
	if [ "$$sum" != "$(2)" ]; then \
		echo "FAIL: recorded sha256 is $(2)"; \
		exit 1; \
	fi
endef

# Release 1.0: the layout to GDS and its final DEF
release-1.0: release-export
	$(RELEASE_MAKE) gds final-def
	$(call check_sha256,$(RELEASE_TREE)/build/flow/ijroc.def,$(RELEASE_1_0_SHA256))

# Release 1.1: the patched sources, then the ECO on release 1.0's routed database
release-1.1: release-export
	$(RELEASE_MAKE) eco-sources
	$(RELEASE_MAKE) eco-def
	$(call check_sha256,$(RELEASE_TREE)/build/eco/ijroc.def,$(RELEASE_1_1_SHA256))

# Release 2.0: the gated design's layout to GDS and its final DEF
release-2.0: release-2.0-export
	$(call RELEASE_MAKE_IN,$(RELEASE_2_0_TREE)) gds final-def
	$(call check_sha256,$(RELEASE_2_0_TREE)/build/flow/ijroc.def,$(RELEASE_2_0_SHA256))

# Release 2.1: release 2.0's netlist with the spare cells, to GDS and its final DEF
release-2.1: release-2.1-export
	$(call RELEASE_MAKE_IN,$(RELEASE_2_1_TREE)) gds final-def
	$(call check_sha256,$(RELEASE_2_1_TREE)/build/flow/ijroc.def,$(RELEASE_2_1_SHA256))

# Release 2.2: the triplicated copies kept apart, to GDS and its final DEF. Release 2.3 is a
# metal-only change on this layout.
release-2.2: release-2.2-export
	$(call RELEASE_MAKE_IN,$(RELEASE_2_2_TREE)) gds final-def
	$(call check_sha256,$(RELEASE_2_2_TREE)/build/flow/ijroc.def,$(RELEASE_2_2_SHA256))

# Release 2.2's final DEF alone, the start of release 2.3's change, built once in its export
RELEASE_2_2_DEF := $(RELEASE_2_2_TREE)/build/flow/ijroc.def

$(RELEASE_2_2_DEF):
	$(call export_commit,$(RELEASE_2_2_COMMIT),$(RELEASE_2_2_TREE))
	$(call RELEASE_MAKE_IN,$(RELEASE_2_2_TREE)) final-def
	$(call check_sha256,$@,$(RELEASE_2_2_SHA256))

# Release 2.3's export holds no repository, so its make cannot export release 2.2 for itself.
# Release 2.2's DEF is built here and handed to it, and its tree is linked where release
# 2.3's sign-off looks for the start DEF.
RELEASE_2_3_MAKE = $(call RELEASE_MAKE_IN,$(RELEASE_2_3_TREE)) \
	RELEASE_2_2_TREE=$(RELEASE_2_2_TREE) RELEASE_2_2_DEF=$(RELEASE_2_2_DEF)

# With release 2.2 asked for too, release 2.3 waits for it and starts from its build, also
# under -j, since the DEF's own rule would export the same tree again.
ifneq ($(filter release-2.2,$(MAKECMDGOALS)),)
RELEASE_2_3_START := release-2.2
else
RELEASE_2_3_START := $(RELEASE_2_2_DEF)
endif

release-2.3-export: $(RELEASE_2_3_START)
	$(call check_sha256,$(RELEASE_2_2_DEF),$(RELEASE_2_2_SHA256))
	$(call export_commit,$(RELEASE_2_3_COMMIT),$(RELEASE_2_3_TREE))
	ln -s $(RELEASE_2_2_TREE) $(RELEASE_2_3_TREE)/build/release-$(RELEASE_2_2_COMMIT)

# Release 2.3: the metal-only change on release 2.2's final DEF, to GDS and its final DEF
release-2.3: release-2.3-export
	$(RELEASE_2_3_MAKE) gds final-def
	$(call check_sha256,$(RELEASE_2_3_TREE)/build/flow/ijroc.def,$(RELEASE_2_3_SHA256))

# Whole sign-off of each release in the export, outside CI
release-1.0-signoff: release-export
	$(RELEASE_MAKE) signoff

release-1.1-signoff: release-export
	$(RELEASE_MAKE) eco-signoff

release-2.0-signoff: release-2.0-export
	$(call RELEASE_MAKE_IN,$(RELEASE_2_0_TREE)) signoff

release-2.1-signoff: release-2.1-export
	$(call RELEASE_MAKE_IN,$(RELEASE_2_1_TREE)) signoff

release-2.2-signoff: release-2.2-export
	$(call RELEASE_MAKE_IN,$(RELEASE_2_2_TREE)) signoff

release-2.3-signoff: release-2.3-export
	$(RELEASE_2_3_MAKE) signoff

# Release 2.1's synthesized netlist, on which both the independence check and the fault
# injection at a shared cell must fail, since its copies share their next-state logic
TRIPLICATION_2_1 := $(PROJECT_DIR)/build/triplication-release-2.1

.PHONY: release-2.1-synth triplication-release-2.1

release-2.1-synth: release-2.1-export
	$(call RELEASE_MAKE_IN,$(RELEASE_2_1_TREE)) synth

triplication-release-2.1: release-2.1-synth
	mkdir -p $(TRIPLICATION_2_1)
	@python3 $(PROJECT_DIR)/scripts/check_independence.py $(RELEASE_2_1_TREE)/build/flow/synth/ijroc.v \
		> $(TRIPLICATION_2_1)/independence.log 2>&1; \
	status=$$?; \
	tail -n 12 $(TRIPLICATION_2_1)/independence.log; \
	if [ $$status -eq 0 ] || ! grep -q "^INDEPENDENCE FAIL" $(TRIPLICATION_2_1)/independence.log; then \
		echo "FAIL: the independence check passed release 2.1's netlist"; exit 1; \
	fi
	@FAULT_BUILD_DIR=$(TRIPLICATION_2_1)/fault bash $(PROJECT_DIR)/tests/tmr/run_fault.sh shared \
		$(RELEASE_2_1_TREE)/build/flow/synth/ijroc.v > $(TRIPLICATION_2_1)/fault.log 2>&1; \
	status=$$?; \
	grep -E "^(pass|FAIL|FAULT)" $(TRIPLICATION_2_1)/fault.log; \
	cases=$$(grep -c "^FAIL  " $(TRIPLICATION_2_1)/fault.log); \
	if [ $$status -eq 0 ] || [ "$$cases" -ne 10 ] || ! grep -q "3 copies took the wrong value" $(TRIPLICATION_2_1)/fault.log; then \
		echo "FAIL: the shared-cell injection did not fail all 10 cases on release 2.1's netlist"; exit 1; \
	fi; \
	echo "release 2.1: the independence check and all 10 shared-cell injections fail, as expected"
