# ----------------------------------------------------------------------
# modes_256x128.toml : modes of the derivative with 256x128 carry macros
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/kanpur_sst_256x128_func.sdc"]

[[mode]]
name = "bypass"
sdc  = ["constraints/kanpur_sst_256x128_bypass.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kanpur_sst_256x128_shift.sdc"]
