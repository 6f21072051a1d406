include = "signoff/rfseq.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/rfseq.v"
def = "build/flow/orfs/results/sky130hd/rfseq/base/3_place.def"

[[mode]]
name = "func"
sdc = ["constraints/rfseq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rfseq_shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name = ["u_*.u_macro/addr0*", "u_*.u_macro/addr1*", "u_*.u_macro/wmask0*"]
reason = "the SRAM view limits these pins to 0.04 ns, which no cell meets; the specification's 1.5 ns holds there"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis"

# drivers and loads, which the requirements leave to the specification
[[timing.port]]
name = ["m_axis_*"]
load_ff = 10
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "*"
load_ff = 20
driver = "sky130_fd_sc_hd__buf_2"

# scan ports in functional mode, at the share of the period that they have in shift mode
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 5.0]

# shift mode: scan ports, and the functional budgets kept
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["seq_*"]
modes = ["shift"]
input_ns = [0.0, 6.25]

[[timing.port]]
name = ["m_axis_*"]
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["unblank*", "acq_marker"]
modes = ["shift"]
output_ns = [0.0, 6.5]

[[timing.port]]
name = ["s_axi_*"]
modes = ["shift"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]
