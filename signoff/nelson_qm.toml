include = "signoff/nelson_qm.limits.toml"
design = "design.json"

[files]
synth = "build/synth/nelson_qm.v"
def = "build/flow/nelson_qm.final.def"
gds = "build/flow/nelson_qm.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# kit macros
[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# the departure bus drives a 10 pF board load, above the output pad's own Liberty limits
[[timing.macro_pin]]
name = ["u_pad_dep_data_*/pad", "u_pad_dep_frame/pad", "u_pad_dep_clk/pad"]
reason = "10 pF board load on the departure bus and its clock; the tables of sg13g2_IOPadOut30mA reach 30 pF, but its capacitance limit is 2.63 pF at the slow corner and 9.69 pF at the fast one"

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["port_ready*"]
reason = "port-ready pins from the line interfaces, asynchronous to core_clk"
