include = "signoff/ctu_sector.limits.toml"
design = "designs/ctu_sector.json"

[files]
synth = "build/ctu_sector/synth/ctu_sector.v"
def = "build/ctu_sector/final/ctu_sector.def"
gds = "build/ctu_sector/final/ctu_sector.gds"

[[mode]]
name = "func"
sdc = ["constraints/ctu_sector_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ctu_sector_shift.sdc"]

# scan flops and chains come from the layout flow
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after placement"
