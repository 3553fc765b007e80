# Ukdahl-BPM sign-off configuration
include = "signoff/bpm.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/bpm/results/sky130hd/bpm/base/1_2_yosys.v"
odb = "build/bpm/results/sky130hd/bpm/base/6_final.odb"
gds = "build/bpm/results/sky130hd/bpm/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; functional mode holds scan_en and test_mode at 0"
