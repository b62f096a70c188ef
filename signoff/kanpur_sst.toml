# ----------------------------------------------------------------------
# kanpur_sst.toml : sign-off configuration of the flat block
# ----------------------------------------------------------------------

include  = ["signoff/kanpur_sst.limits.toml", "signoff/kanpur_sst.common.toml", "signoff/table_256x64.toml",
            "signoff/modes.toml", "signoff/outline/$outline.toml", "signoff/outline/${outline}_grid.toml"]
design   = "design.json"
patience = 3

# The release outline is the default; -D outline=compact signs off the
# compact outline as kanpur_sst-compact from its own build folder.
[vars]
outline = "release"

# ======================================================================
# Faults in the own checks
# ======================================================================

# Each of these patches the RTL of the copy, and the faults of the layout
# stand with each outline.

[[fault]]
name    = "xstate_bvalid_without_reset"
patch   = "tests/cases/faults/bvalid_without_reset.patch"
command = "make -f Makefile -f tests/cases/faults/faults.mk xstate-check"
says    = "FAIL: unknown control outputs in mode func bypass shift"
release = true

# A wrong field in the stored carry records reaches no output, so only the
# testbench's record check at the carry macros fails the bench on it.
[[fault]]
name    = "bench_record_y_bottom"
patch   = "tests/cases/faults/record_y_bottom.patch"
fails   = "bench"
release = true
