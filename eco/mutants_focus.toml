# A draw of mutants in the modules that ECO 1 changes alone, beside the
# sign-off's own draw over the whole design, so that the new logic is drawn
# too. Run in the patched copy with --only mutants (make eco1-mutants-focus).
include = ["signoff/nikau_itp_eco1.toml"]

[[mutants.keep]]
module = "itp_clock_gate"
reason = "not changed by ECO 1"

[[mutants.keep]]
module = "itp_dispatch"
reason = "not changed by ECO 1"

[[mutants.keep]]
module = "itp_fetch_capture"
reason = "not changed by ECO 1"

[[mutants.keep]]
module = "itp_pc_hash"
reason = "not changed by ECO 1"

[[mutants.keep]]
module = "itp_region_table"
reason = "not changed by ECO 1"

[[mutants.keep]]
module = "itp_retire_queue"
reason = "not changed by ECO 1"

[[mutants.keep]]
module = "itp_sync"
reason = "not changed by ECO 1"

[[mutants.keep]]
module = "itp_table"
reason = "not changed by ECO 1"
