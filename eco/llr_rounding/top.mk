# The top keeps release 1.0's database. Its GDS takes the ECO tile in all
# eight placements.
llr_tile_views := $(llr_dir)/mlse_tile/views
llr_top_gds := $(llr_dir)/mlse_top/mlse_top.gds

$(llr_top_gds): $(call stamps,mlse_top)/eco.done build/mlse_top/eco/results/6_final.gds \
  $(llr_tile_views)/mlse_tile.gds eco/llr_rounding/replace_gds.py
	mkdir -p $(dir $@)
	$(PYTHON_EXE) eco/llr_rounding/replace_gds.py build/mlse_top/eco/results/6_final.gds $(llr_tile_views)/mlse_tile.gds \
	  mlse_tile $@

.PHONY: llr-top-gds
llr-top-gds: $(llr_top_gds)
