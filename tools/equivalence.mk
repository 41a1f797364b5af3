# Admission window of release 3.0 against release 2.3's expression
# The rule is now applied to each outcome of the trailer in parallel. The new module is
# synthesized alone and proved equal, at every input, to a reference of release 2.3's
# expression. A copy with the closing and discarding outcomes swapped must fail.
EQ_ADMISSION := $(CI_BUILD)/equivalence-admission
EQ_ADMISSION_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

.PHONY: equivalence-admission

define admission_job
	printf '%s\n' "input_paths:" "  - ['inputs/reference.v', 'inputs/reference.v.boxes']" \
		"  - ['inputs/$(1).v', 'inputs/reference.v.boxes']" \
		"verilog_design1_top: 'admission_window_2_3'" "verilog_design2_top: 'admission_window'" \
		"liberty_files: ['$(EQ_ADMISSION_LIB)']" "mode: strict" "golden_x: free" "coarse_cells: true" \
		"budget_wall_s: 300" "report_json: $(1).json" "log_file: $(1).eqlog" > $(EQ_ADMISSION)/$(1).yaml
endef

equivalence-admission:
	rm -rf $(EQ_ADMISSION)
	mkdir -p $(EQ_ADMISSION)/inputs
	sed -e 's/trailer_closes ? writable_closing/trailer_closes ? writable_discarding/' \
		-e 's/^ *: writable_discarding;/: writable_closing;/' \
		$(PROJECT_DIR)/rtl/admission_window.v > $(EQ_ADMISSION)/admission_window_bad.v
	gatesyn ref --top admission_window_2_3 -o $(EQ_ADMISSION)/inputs/reference.v \
		$(PROJECT_DIR)/tests/proofs/admission/admission_window_2_3.v > $(EQ_ADMISSION)/reference.log 2>&1
	gatesyn --top admission_window --lib $(EQ_ADMISSION_LIB) --same-polarity -o $(EQ_ADMISSION)/inputs/candidate.v \
		$(PROJECT_DIR)/rtl/admission_window.v > $(EQ_ADMISSION)/candidate.log 2>&1
	gatesyn --top admission_window --lib $(EQ_ADMISSION_LIB) --same-polarity -o $(EQ_ADMISSION)/inputs/bad.v \
		$(EQ_ADMISSION)/admission_window_bad.v > $(EQ_ADMISSION)/bad_synthesis.log 2>&1
	$(call admission_job,candidate)
	$(call admission_job,bad)
	cd "$$(realpath $(EQ_ADMISSION))" && \
		eqcheck --config candidate.yaml > candidate.out 2>&1; \
		status=$$?; \
		grep "Verdict" candidate.out | cut -c1-200; \
		if [ $$status -ne 0 ]; then echo "FAIL: the admission window differs from release 2.3's"; exit 1; fi; \
		eqcheck --config bad.yaml > bad.out 2>&1; \
		status=$$?; \
		grep "Verdict" bad.out | cut -c1-200; \
		if [ $$status -ne 1 ]; then echo "FAIL: the swapped copy was not found different"; exit 1; fi; \
		echo "admission window equal to release 2.3's; the swapped copy differs"
