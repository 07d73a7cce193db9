# ============================================================================
# rqs.toml: sign-off configuration of the top level
# ============================================================================

include  = "signoff/rqs.limits.toml"
design   = "designs/rqs.json"
patience = 4

[files]
synth = "build/rqs/1_synth.v"
odb   = "build/rqs/6_final.odb"
gds   = "build/rqs/6_final.gds"

# ============================================================================
# Macros and hardened blocks
# ============================================================================

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name  = "tdsensor"
lef   = "views/tdsensor.lef"
lib   = { slow = "views/tdsensor_ss.lib", typical = "views/tdsensor_tt.lib", fast = "views/tdsensor_ff.lib" }
model = ["tb/tdsensor_stim_pkg.sv", "tb/tdsensor_model.sv"]

[[macro]]
name = "qbank"
lef  = "build/qbank/views/qbank.lef"
gds  = "build/qbank/6_final.gds"
lib  = { slow = "build/qbank/views/qbank_slow.lib", typical = "build/qbank/views/qbank_typical.lib", fast = "build/qbank/views/qbank_fast.lib" }

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/rqs_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rqs_shift.sdc"]
