# ============================================================================
# qbank.toml: sign-off configuration of the queue-bank partition
# ============================================================================

include = "signoff/qbank.limits.toml"
design  = "designs/qbank.json"

[files]
synth = "build/qbank/1_synth.v"
odb   = "build/qbank/6_final.odb"
gds   = "build/qbank/6_final.gds"

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/qbank_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/qbank_shift.sdc"]

# ============================================================================
# Partition port budgets
# ============================================================================
# Derived in the specification from the top floorplan for the worst of the
# eight placements; every input's -min is a top register's fastest output.

[[timing.port]]
name       = ["task_data*"]
modes      = ["func"]
output_ns  = [0.0, 0.400]

[[timing.port]]
name       = ["drain_valid", "drain_hit*"]
modes      = ["func"]
output_ns  = [0.0, 0.750]

[[timing.port]]
name       = ["drain_ready"]
modes      = ["func"]
input_ns   = [0.015, 0.750]

[[timing.port]]
name       = ["grant"]
modes      = ["func"]
input_ns   = [0.015, 0.410]

[[timing.port]]
name       = ["stall"]
modes      = ["func"]
input_ns   = [0.015, 0.470]

[[timing.port]]
name       = ["hit_valid", "hit_data*"]
modes      = ["func"]
input_ns   = [0.015, 0.440]

[[timing.port]]
name       = ["hit_free", "hit_stop"]
modes      = ["func"]
output_ns  = [0.0, 0.450]

[[timing.port]]
name       = ["push_*"]
modes      = ["func"]
input_ns   = [0.015, 0.350]

[[timing.port]]
name       = ["core_reset", "ring_reset_core"]
modes      = ["func"]
input_ns   = [0.015, 0.330]

[[timing.port]]
name       = ["scan_*"]
modes      = ["func"]
input_ns   = [0.015, 0.770]
output_ns  = [0.0, 0.770]

[[timing.port]]
name       = ["ring_*", "core_reset_ring", "bank_index*"]
modes      = ["func"]
input_ns   = [0.015, 5.500]
output_ns  = [0.0, 5.500]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_ns   = [0.015, 3.300]
output_ns  = [0.0, 3.300]

[[timing.port]]
name       = ["*"]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 4.0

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
scheme = "synchroniser"
from   = ["u_status.u_crossing.request_toggle"]
reason = "request toggle of the status copy, core to ring"

[[crossing]]
scheme = "synchroniser"
from   = ["u_status.u_crossing.acknowledge_toggle"]
reason = "acknowledge toggle of the status copy, ring to core"

[[crossing]]
scheme = "qualified"
from   = ["u_status.u_crossing.held_data"]
reason = "held status counters, taken on the synchronised request toggle"
