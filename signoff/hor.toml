# ----------------------------------------------------------------
# hor.toml    Sign-off configuration of the base revision
# ----------------------------------------------------------------

include = "signoff/hor.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/synth/hor.v"
odb   = "build/flow/final/hor.odb"
gds   = "build/flow/final/hor.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/hor_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hor_shift.sdc"]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

[[macro]]
name  = "fakeram_32x46"
model = ["macros/fakeram_32x46.v"]
