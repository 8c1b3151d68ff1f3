# modes of the 120 MHz grade
[[mode]]
name = "func"
sdc = ["constraints/grade_120/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/grade_120/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_120/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/grade_120/capture.sdc"]
