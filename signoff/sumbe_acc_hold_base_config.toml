# Release 1.5's settings with the mutants drawn in the patched configuration
# block alone, as far as the draw allows: the top's own logic cannot be kept.
# The name is the included file's, so a run needs an --out of its own.
include = "signoff/sumbe_acc_hold_base.toml"

[[mutants.keep]]
module = "acc_clock_mux"
reason = "release 1.5 changes acc_config alone; this module's mutants are drawn by the full configuration"

[[mutants.keep]]
module = "acc_crossbar"
reason = "release 1.5 changes acc_config alone; this module's mutants are drawn by the full configuration"

[[mutants.keep]]
module = "acc_drain_join"
reason = "release 1.5 changes acc_config alone; this module's mutants are drawn by the full configuration"

[[mutants.keep]]
module = "acc_drain_sched"
reason = "release 1.5 changes acc_config alone; this module's mutants are drawn by the full configuration"

[[mutants.keep]]
module = "acc_east_out"
reason = "release 1.5 changes acc_config alone; this module's mutants are drawn by the full configuration"

[[mutants.keep]]
module = "acc_merge"
reason = "release 1.5 changes acc_config alone; this module's mutants are drawn by the full configuration"

[[mutants.keep]]
module = "acc_reset_sync"
reason = "release 1.5 changes acc_config alone; this module's mutants are drawn by the full configuration"

[[mutants.keep]]
module = "acc_slice"
reason = "release 1.5 changes acc_config alone; this module's mutants are drawn by the full configuration"

[[mutants.keep]]
module = "acc_sort"
reason = "release 1.5 changes acc_config alone; this module's mutants are drawn by the full configuration"

[[mutants.keep]]
module = "acc_spine_stage"
reason = "release 1.5 changes acc_config alone; this module's mutants are drawn by the full configuration"

[[mutants.keep]]
module = "acc_west_in"
reason = "release 1.5 changes acc_config alone; this module's mutants are drawn by the full configuration"
