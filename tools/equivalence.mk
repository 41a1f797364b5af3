# Release 2.0 against release 1.1
# The synthesized netlist of the gated RTL is proved equal to the release 1.1 RTL, which is
# commit 1cb30e7's RTL with its frame status patch, at every output from the resets on. The
# FIFO memories, the selector queue and the frame table's valid flags have new register
# names, so registers are matched by the check rather than paired by name, and it needs the
# resets named. Test pins are held low as in the landing check, because test mode opens
# every gate.
RELEASE_1_1_COMMIT ?= 1cb30e7
EQ_RELEASE := $(CI_BUILD)/equivalence-release-1.1
EQ_RELEASE_RTL := $(EQ_RELEASE)/release_1_1

.PHONY: equivalence-release-1.1

equivalence-release-1.1: $(SYNTH_NETLIST)
	rm -rf $(EQ_RELEASE)
	mkdir -p $(EQ_RELEASE)/inputs $(EQ_RELEASE_RTL)
	git -C $(PROJECT_DIR) archive $(RELEASE_1_1_COMMIT) rtl eco/rtl.patch | tar -x -C $(EQ_RELEASE_RTL)
	patch -d $(EQ_RELEASE_RTL) -p1 --no-backup-if-mismatch < $(EQ_RELEASE_RTL)/eco/rtl.patch > $(EQ_RELEASE)/patch.log
	gatesyn ref --top ijroc $(addprefix --lib ,$(REFERENCE_LIBS)) --threads $(NUM_CORES) \
		-o $(EQ_RELEASE)/inputs/reference.v --findings $(EQ_RELEASE)/inputs/findings.txt \
		$$(ls $(EQ_RELEASE_RTL)/rtl/*.v) > $(EQ_RELEASE)/reference.log 2>&1
	cp $(SYNTH_NETLIST) $(EQ_RELEASE)/inputs/netlist.v
	cp $(PROJECT_DIR)/tools/eqcheck/pads.v $(EQ_RELEASE)/inputs/
	sed -e "s|@PLATFORM_DIR@|$(PLATFORM_DIR)|" -e "s|@SRAM_DIR@|$(SRAM_KIT)|" -e "s|@THREADS@|$(NUM_CORES)|" \
		$(PROJECT_DIR)/tools/eqcheck/ijroc.yaml > $(EQ_RELEASE)/job.yaml
	printf 'reset: {core_rst_n: 0, link_rst_n: 0, spi_cs_n: 1}\nreset_cycles: 8\n' >> $(EQ_RELEASE)/job.yaml
	cd "$$(realpath $(EQ_RELEASE))" && eqcheck --config job.yaml > eqcheck.out 2>&1; \
		status=$$?; \
		grep "Verdict" eqcheck.out | cut -c1-300; \
		exit $$status
