# ----------------------------------------------------------------------
# modes_1280.toml : modes of the 1.28 GHz grade
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/kanpur_sst_1280_func.sdc"]

[[mode]]
name = "bypass"
sdc  = ["constraints/kanpur_sst_1280_bypass.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kanpur_sst_1280_shift.sdc"]
