# Release 1.1 sources: a copy of release 1.0's RTL, model, benches and cases
# with the patches of eco/llr_rounding applied. The checkout is never patched.
llr_dir := build/llr_rounding
llr_source := $(llr_dir)/source
llr_patches := $(sort $(wildcard eco/llr_rounding/*.patch))
llr_copied := rtl tb model tests/cases tests/sim

$(llr_dir)/stamps/source.hash: FORCE
	$(call hash_stamp,$(llr_patches) $(shell find $(llr_copied) -type f | sort),,true)

$(llr_dir)/stamps/source.done: $(llr_dir)/stamps/source.hash
	rm -rf $(llr_source)
	mkdir -p $(llr_source)/tests
	cp -r rtl tb model $(llr_source)/
	cp -r tests/cases tests/sim $(llr_source)/tests/
	for patch in $(llr_patches); do \
	  patch -p1 -s -N -d $(llr_source) < $$patch || exit 1; \
	done
	touch $@

.PHONY: llr-source
llr-source: $(llr_dir)/stamps/source.done
