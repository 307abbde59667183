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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the scan enable tree are added in the layout after the floorplan"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from core_clk to pclk"
