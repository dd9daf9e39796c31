include = "signoff/sws.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/1_synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/sws_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sws_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/sws_capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/sws_bist.sdc"]
