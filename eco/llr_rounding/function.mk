llr_function := $(llr_dir)/function
llr_symmetry := $(llr_function)/symmetry

# llr_symmetry_rtl=rtl runs the bench on release 1.0's llr_former, where it must fail
llr_symmetry_rtl ?= $(llr_source)/rtl

.PHONY: llr-function llr-model llr-symmetry
llr-function: llr-model llr-symmetry

# the patched model's own check, and the patched cases against the patched generator
llr-model: llr-source
	$(PYTHON) $(llr_source)/model/check_model.py
	rm -rf $(llr_function)/cases
	$(PYTHON) $(llr_source)/model/gen_cases.py --output $(llr_function)/cases
	diff -r -q $(llr_source)/tests/cases $(llr_function)/cases --exclude README.rst

# llr_former alone over every scale and value
llr-symmetry: llr-source
	rm -rf $(llr_symmetry)
	mkdir -p $(llr_symmetry)
	verilator --binary --timing -Wno-fatal -j 1 --top-module llr_symmetry_tb -Mdir $(llr_symmetry)/obj \
	  $(llr_symmetry_rtl)/mlse_pkg.sv $(llr_symmetry_rtl)/clock_gate.sv $(llr_symmetry_rtl)/llr_former.sv \
	  eco/llr_rounding/llr_symmetry_tb.sv > $(llr_symmetry)/build.log 2>&1 \
	  || { tail -n 20 $(llr_symmetry)/build.log; echo "LLR SYMMETRY FAIL: the bench did not build"; exit 1; }
	@$(llr_symmetry)/obj/Vllr_symmetry_tb > $(llr_symmetry)/run.log 2>&1; \
	  status=$$?; \
	  grep -v '^LLR SYMMETRY' $(llr_symmetry)/run.log | tail -n 25; \
	  grep '^LLR SYMMETRY' $(llr_symmetry)/run.log || echo "LLR SYMMETRY FAIL: no verdict, exit status $$status"; \
	  [ $$status -eq 0 ] && grep -q '^LLR SYMMETRY PASS' $(llr_symmetry)/run.log
