include = "signoff/craton_gmp.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/craton_gmp/base/1_2_yosys.v"
odb = "build/flow/results/asap7/craton_gmp/base/6_final.odb"
gds = "build/flow/results/asap7/craton_gmp/base/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan chains and their ports are stitched into the placed netlist
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"
