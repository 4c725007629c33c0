# Release 1.6's settings with the mutants drawn in the logic that releases 1.5 and 1.6 change:
# the configuration block, the crossbar that carries bit 33, the reset synchronizer and the gates
# behind it at the west and east ports, and the top. The name is the included file's, so a run
# needs an --out of its own.
include = "signoff/sumbe_acc_reset_gate.toml"

[[mutants.keep]]
module = "acc_clock_mux"
reason = "releases 1.5 and 1.6 leave this module as it is; its mutants are drawn by the full configuration"

[[mutants.keep]]
module = "acc_drain_join"
reason = "releases 1.5 and 1.6 leave this module as it is; its mutants are drawn by the full configuration"

[[mutants.keep]]
module = "acc_drain_sched"
reason = "releases 1.5 and 1.6 leave this module as it is; its mutants are drawn by the full configuration"

[[mutants.keep]]
module = "acc_merge"
reason = "releases 1.5 and 1.6 leave this module as it is; its mutants are drawn by the full configuration"

[[mutants.keep]]
module = "acc_slice"
reason = "releases 1.5 and 1.6 leave this module as it is; its mutants are drawn by the full configuration"

[[mutants.keep]]
module = "acc_sort"
reason = "releases 1.5 and 1.6 leave this module as it is; its mutants are drawn by the full configuration"

[[mutants.keep]]
module = "acc_spine_stage"
reason = "releases 1.5 and 1.6 leave this module as it is; its mutants are drawn by the full configuration"
