slice_black_level.patch
top_engine_id.patch
model_black_level.patch
testbench.patch
