# ----------------------------------------------------------------------
# modes.toml : modes of the released block at 1.152 GHz
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/kanpur_sst_func.sdc"]

[[mode]]
name = "bypass"
sdc  = ["constraints/kanpur_sst_bypass.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kanpur_sst_shift.sdc"]
