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

# The SRAMs' LEFs as the layout was made with them: the kit's, with a gate area on each input pin
# (the Makefile's views target), so that antenna repair and the antenna check see the nets into them
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
lef = "build/bpm/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]
lef = "build/bpm/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# The SRAMs' Liberty limits their input slew to 0.04 ns, which no cell meets at the slow corner
[[timing.macro_pin]]
name = ["*/u_macro/*"]
reason = "the SRAM views limit input slew to 0.04 ns, which no sky130_fd_sc_hd driver meets at ss_100C_1v60; the pins are held to the SDC's 0.75 ns limit instead"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; functional mode holds scan_en and test_mode at 0"

# Scan ports, timed on each chain's clock with a quarter of its period outside the block
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 3.333]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.333]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Scan shift keeps the functional budgets at 40 ns
[[timing.port]]
name = "adc_data_*"
modes = ["shift"]
input_ns = [0.0, 5.5]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "adc_turn"
modes = ["shift"]
input_ns = [0.0, 5.5]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "raw_in*"
modes = ["shift"]
input_ns = [0.0, 6.3]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "raw_out*"
modes = ["shift"]
output_ns = [0.0, 6.3]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "link_word*"
modes = ["shift"]
output_ns = [0.0, 6.4]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "link_valid"
modes = ["shift"]
output_ns = [0.0, 6.4]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "link_ready"
modes = ["shift"]
input_ns = [0.0, 6.4]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# In shift the chip reset drives the reset trees directly and is timed to every reset flop
[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10
