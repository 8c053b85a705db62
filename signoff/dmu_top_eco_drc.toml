# Top level, release 1.1: the kit's extra DRC rules, run once outside the sign-off configuration
# The whole run leaves them out above 10,000 cells; this run times them on the ECO'd top's merged GDS.
# A slice whose GDS has a passing run of its own is taken as a black box; in the recorded run the
# ECO'd slice had none yet, so the slices and their SRAMs were checked inside it too.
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
lef = "build/eco/dmu_slice/final/dmu_slice.lef"
gds = "build/eco/dmu_slice/final/dmu_slice.gds"
lib = { slow = "build/eco/dmu_slice/final/dmu_slice_slow.lib", fast = "build/eco/dmu_slice/final/dmu_slice_fast.lib", typical = "build/eco/dmu_slice/final/dmu_slice_typ.lib" }

[decks]
extra_rules = true
