# Top level, release 2.1: the kit's extra DRC rules, run on their own outside the whole sign-off run
# The whole run leaves them out above 10,000 cells. This run takes the ECO'd top's merged GDS; the
# slice is release 2.0's, whose GDS has a passing run of its own, so it is taken as a black box.
include = "signoff/dmu_top.limits.toml"
design = "build/eco/designs/dmu_top.json"
patience = 20

[files]
synth = "build/eco/dmu_top/synth/dmu_top.v"
def = "build/eco/dmu_top/final/dmu_top.def"
gds = "build/eco/dmu_top/final/dmu_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/dmu_top_func.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "dmu_slice"
lef = "build/dmu_slice/final/dmu_slice.lef"
gds = "build/dmu_slice/final/dmu_slice.gds"
lib = { slow = "build/dmu_slice/final/dmu_slice_slow.lib", fast = "build/dmu_slice/final/dmu_slice_fast.lib", typical = "build/dmu_slice/final/dmu_slice_typ.lib" }

[decks]
extra_rules = true
