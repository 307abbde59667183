include = "signoff/ellsworth_cfa.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/ellsworth_cfa/synth/ellsworth_cfa.v"
def = "build/ellsworth_cfa/final/ellsworth_cfa.def"
gds = "build/ellsworth_cfa/final/ellsworth_cfa.gds"

[[mode]]
name = "func"
sdc = ["constraints/ellsworth_cfa.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ellsworth_cfa.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
