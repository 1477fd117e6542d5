# The metal-only ECO trial of eco_trial/ on the routed release layout (make metal-trial),
# for the frozen check alone (make metal-trial-frozen)
include = ["signoff/spm_cache.limits.toml", "flow/power_sources.toml"]
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.v"]

[files]
synth = "build/synth_trial/spm_cache.v"
def = "build/pnr/results/asap7/spm_cache/metal_trial/6_final.def"
gds = "build/pnr/results/asap7/spm_cache/metal_trial/6_final.gds"

[frozen]
start = "build/pnr/results/asap7/spm_cache/base/6_final.def"
keep = ["base_layers"]
reason = "a metal-only ECO: the trial rewires spare cells of the routed release layout, so every cell and every fill cell keeps its master and place, and only metal and via layers change"
