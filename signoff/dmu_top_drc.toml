# Top level: the kit's extra DRC rules, run on their own outside the whole sign-off run
# The whole run leaves them out above 10,000 cells. This run takes the merged GDS of the top; a slice
# whose GDS has a passing run of its own is taken as a black box.
include = "signoff/dmu_top.limits.toml"
design = "designs/dmu_top.json"
patience = 20

[files]
synth = "build/dmu_top/synth/dmu_top.v"
def = "build/dmu_top/final/dmu_top.def"
gds = "build/dmu_top/final/dmu_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/dmu_top_func.sdc"]
vars = { CLK_PERIOD = "7.30" }

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "dmu_slice"
lef = "build/dmu_slice/final/dmu_slice.lef"
gds = "build/dmu_slice/final/dmu_slice.gds"
lib = { slow = "build/dmu_slice/final/dmu_slice_slow.lib", fast = "build/dmu_slice/final/dmu_slice_fast.lib", typical = "build/dmu_slice/final/dmu_slice_typ.lib" }

[decks]
extra_rules = true
