# ----------------------------------------------------------------------
# table_256x64.toml : carry table macro of the release and the grade
# ----------------------------------------------------------------------

# The kit model comes with the carry record checker, bound to every
# instance, so that each record is compared at the macro pins in the RTL
# and in both netlists. The checker takes its expected records from a
# package of the testbench, and it stands with the model because the
# testbench itself may not reach inside the design.
[[macro]]
name  = "fakeram_256x64"
model = ["$FLOW_HOME/platforms/asap7/verilog/fakeram_256x64.v", "tb/carry_record_check.sv"]
