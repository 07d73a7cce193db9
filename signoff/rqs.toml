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

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in at the floorplan and chained after placement"

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "outside resets, each released through a two-flop synchroniser in its own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reset.core_reset_q"]
reason = "core reset copied into the ring domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reset.ring_reset"]
reason = "ring reset copied into the core domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_top.u_config_crossing.request_toggle", "u_ring_top.u_temp_crossing.request_toggle"]
reason = "request toggles of the configuration and temperature crossings"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_top.u_config_crossing.acknowledge_toggle", "u_ring_top.u_temp_crossing.acknowledge_toggle"]
reason = "acknowledge toggles of the configuration and temperature crossings"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_top.u_config_crossing.held_data", "u_ring_top.u_temp_crossing.held_data"]
reason = "held configuration and temperature words, taken on the synchronised request toggle"

# ============================================================================
# Planted faults
# ============================================================================

# The stop must fall in a core reset even when it was high as the reset came
[[fault]]
name  = "stop_kept_in_reset"
patch = "tests/cases/stop_kept_in_reset.patch"
fails = "bench:run/test=corereset,seed=8"

[[fault]]
name    = "stop_unknown_in_reset"
patch   = "tests/cases/stop_kept_in_reset.patch"
command = "scripts/four_state"
says    = "reset cycle 3: trav_stop is"
