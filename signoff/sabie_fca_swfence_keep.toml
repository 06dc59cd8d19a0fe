# Release 1.1's mutants with the reset synchronizers simulated as written. It stands in for the mutants check of
# sabie_fca_swfence.toml, whose model with no mutant fails reset_fab (signoff/pending).
include = "signoff/sabie_fca_swfence.toml"
name = "sabie_fca_swfence_keep"

[[mutants.keep]]
module = "fca_reset_sync"
reason = "its flops are set by the reset pin, and the mutant model's set net misses the pin's fall under Verilator 5.046"

[[mutants.keep]]
module = "fca_reset_bridge_sync"
reason = "its flops are set by rst_sys_n, and the mutant model's set net misses the pin's fall under Verilator 5.046"
