# Release 1.5's settings with the mutants drawn in the modules that its patch
# changes: the configuration block, the crossbar that carries bit 33 and the
# top, whose own logic cannot be kept in any case.
# The name is the included file's, so a run needs an --out of its own.
include = "signoff/sumbe_acc_hold_base.toml"

[[mutants.keep]]
module = "acc_clock_mux"
reason = "release 1.5 changes acc_config, acc_crossbar and the top alone; this module's mutants are drawn by the full configuration"

[[mutants.keep]]
module = "acc_drain_join"
reason = "release 1.5 changes acc_config, acc_crossbar and the top alone; this module's mutants are drawn by the full configuration"

[[mutants.keep]]
module = "acc_drain_sched"
reason = "release 1.5 changes acc_config, acc_crossbar and the top alone; this module's mutants are drawn by the full configuration"

[[mutants.keep]]
module = "acc_east_out"
reason = "release 1.5 changes acc_config, acc_crossbar and the top alone; this module's mutants are drawn by the full configuration"

[[mutants.keep]]
module = "acc_merge"
reason = "release 1.5 changes acc_config, acc_crossbar and the top alone; this module's mutants are drawn by the full configuration"

[[mutants.keep]]
module = "acc_reset_sync"
reason = "release 1.5 changes acc_config, acc_crossbar and the top alone; this module's mutants are drawn by the full configuration"

[[mutants.keep]]
module = "acc_slice"
reason = "release 1.5 changes acc_config, acc_crossbar and the top alone; this module's mutants are drawn by the full configuration"

[[mutants.keep]]
module = "acc_sort"
reason = "release 1.5 changes acc_config, acc_crossbar and the top alone; this module's mutants are drawn by the full configuration"

[[mutants.keep]]
module = "acc_spine_stage"
reason = "release 1.5 changes acc_config, acc_crossbar and the top alone; this module's mutants are drawn by the full configuration"

[[mutants.keep]]
module = "acc_west_in"
reason = "release 1.5 changes acc_config, acc_crossbar and the top alone; this module's mutants are drawn by the full configuration"
