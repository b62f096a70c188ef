# ----------------------------------------------------------------------
# table_256x128.toml : carry table macro of the derivative
# ----------------------------------------------------------------------

# The kit model comes with the derivative's bind of the carry record
# checker: each 256x128 macro stands for both words of its set and way,
# and each write passes the high and the low word to the testbench's
# record package in the same time step, so that its rules apply as at
# the release's 256x64 macros. It stands with the model because the
# testbench itself may not reach inside the design. The locked binding
# of tb/carry_record_check.sv names only the 256x64 macro, so it binds
# nothing here.
[[macro]]
name  = "fakeram_256x128"
model = ["$FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v", "tb_256x128/carry_record_check_256x128.sv"]

# The frozen check reads release 1.2.1's layout, whose carry table is
# made of 256x64 macros, so their abstract must be known. No instance of
# the derivative uses it.
[[macro]]
name = "fakeram_256x64"
lef  = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
