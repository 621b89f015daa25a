include = ["signoff/cnla_top.limits.toml", "signoff/cnla_top.base.toml"]

# Power on the workload, at most about 15% below release 1.3's 93.95 mW. The
# SRAMs count with their own view's figure, since the IR drop at 1.5 mW each
# is judged in signoff/cnla_top_ir.toml on the same layout.
[[goal]]
figure = "power_mw"
max = 80

# Each SRAM's chip enable also gates its clock, so an access kind left out of
# one enable is lost: the sweep on the notification histogram, the scrub step
# on way 0's pair. The bench catches the first in its runs resets and
# reset_min. No scrub step of the bench's runs comes near the idle limit, so
# a step that decides on a stale word and never writes its invalidation gives
# the same records there. The update pipeline's unit bench, whose reduced
# count width brings entries past the limit, catches the second.
[[fault]]
patch = "tests/faults/sram_sweep_lost.patch"
fails = "bench"

[[fault]]
name = "sram_step_lost"
patch = "tests/faults/sram_step_lost.patch"
command = "make unit-top-verilator"
says = "FAIL: SRAM pins matched the schedule"
