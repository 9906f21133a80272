# Lippe-IRT sign-off configuration
include = ["signoff/lippe_irt.limits.toml", "signoff/lippe_irt_common.toml"]
design = "design.json"

# Where the views come from; a run on a copy of them sets these with -D
[vars]
syn = "build/syn"
layout = "build/layout"

[files]
synth = "$syn/lippe_irt.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Release 2.0's die-cost goal: at most 85% of release 1.0's die (8,962,599 um2)
# Missed: no outline below release 1.0's square routed globally without overflow (runs/gr-03.rst),
# so the item stands in tb/pending with its best figure.
[[goal]]
figure = "die_area_um2"
max = 7618000

# Runs of the testbench beside the locked one: counter reads that clear, cut-through preambles and windows, late starts,
# short incoming preambles, back-to-back windows, time steps, held remainders, the full address table, the memory test's
# length and a continuation fragment behind a local frame
[[extra_bench]]
top = "lippe_irt_extra_tb"
files = ["tb/irt_frame_pkg.sv", "tb/irt_model.sv", "tb/rmii_phy.sv", "tb/spi_host.sv", "tb/lippe_irt_extra_tb.sv"]
plusargs = ["+test=read_clear_mode", "+test=read_clear_sum", "+test=read_clear_race", "+test=counter_top", "+test=ct_preamble",
            "+test=ct_window_open", "+test=time_step", "+test=held_remainder", "+test=table_oldest", "+test=ct_late_start",
            "+test=ct_source_held", "+test=refused_release", "+test=ct_short_preamble",
            "+test=bist_length", "+test=preempt_local"]

# Each mend taken back, change 2's counter clear with one fault in it, and each one-line fault that once passed
# every run, must fail its run of the extra bench
# The sign-off command runs the extra bench only in its coverage and mutant checks, so the run is the project's
# own four-state run of it.

[[fault]]
name = "window_open"
patch = "tests/faults/window_open.patch"
command = "make bench-4state-extra EXTRA_BENCH_RUNS=+test=ct_window_open"
says = "failed: test=ct_window_open"

[[fault]]
name = "preamble_grid"
patch = "tests/faults/preamble_grid.patch"
command = "make bench-4state-extra EXTRA_BENCH_RUNS=+test=ct_preamble"
says = "failed: test=ct_preamble"

[[fault]]
name = "remainder_blocks"
patch = "tests/faults/remainder_blocks.patch"
command = "make bench-4state-extra EXTRA_BENCH_RUNS=+test=held_remainder"
says = "failed: test=held_remainder"

[[fault]]
name = "start_burst"
patch = "tests/faults/start_burst.patch"
command = "make bench-4state-extra EXTRA_BENCH_RUNS=+test=time_step"
says = "failed: test=time_step"

[[fault]]
name = "late_start_unbounded"
patch = "tests/faults/late_start_unbounded.patch"
command = "make bench-4state-extra EXTRA_BENCH_RUNS=+test=ct_late_start"
says = "failed: test=ct_late_start"

[[fault]]
name = "late_start_restored"
patch = "tests/faults/late_start_restored.patch"
command = "make bench-4state-extra EXTRA_BENCH_RUNS=+test=ct_short_preamble"
says = "failed: test=ct_short_preamble"

[[fault]]
name = "taken_at_rise"
patch = "tests/faults/taken_at_rise.patch"
command = "make bench-4state-extra EXTRA_BENCH_RUNS=+test=ct_late_start"
says = "failed: test=ct_late_start"

[[fault]]
name = "source_follows_window"
patch = "tests/faults/source_follows_window.patch"
command = "make bench-4state-extra EXTRA_BENCH_RUNS=+test=ct_source_held"
says = "failed: test=ct_source_held"

[[fault]]
name = "newest_replaced"
patch = "tests/faults/newest_replaced.patch"
command = "make bench-4state-extra EXTRA_BENCH_RUNS=+test=table_oldest"
says = "failed: test=table_oldest"

[[fault]]
name = "read_clear_bit_not_reset"
patch = "tests/faults/read_clear_bit_not_reset.patch"
command = "make bench-4state-extra EXTRA_BENCH_RUNS=+test=read_clear_mode"
says = "failed: test=read_clear_mode"

[[fault]]
name = "read_clear_bit_not_read"
patch = "tests/faults/read_clear_bit_not_read.patch"
command = "make bench-4state-extra EXTRA_BENCH_RUNS=+test=read_clear_mode"
says = "failed: test=read_clear_mode"

[[fault]]
name = "read_clear_clear_always"
patch = "tests/faults/read_clear_clear_always.patch"
command = "make bench-4state-extra EXTRA_BENCH_RUNS=+test=read_clear_sum"
says = "failed: test=read_clear_sum"

[[fault]]
name = "read_clear_never_clear_read"
patch = "tests/faults/read_clear_never_clear_read.patch"
command = "make bench-4state-extra EXTRA_BENCH_RUNS=+test=read_clear_sum"
says = "failed: test=read_clear_sum"

[[fault]]
name = "read_clear_write_clears_at_one"
patch = "tests/faults/read_clear_write_clears_at_one.patch"
command = "make bench-4state-extra EXTRA_BENCH_RUNS=+test=read_clear_race"
says = "failed: test=read_clear_race"

[[fault]]
name = "read_clear_lose_fetch_count"
patch = "tests/faults/read_clear_lose_fetch_count.patch"
command = "make bench-4state-extra EXTRA_BENCH_RUNS=+test=read_clear_race"
says = "failed: test=read_clear_race"

[[fault]]
name = "read_clear_late_clear"
patch = "tests/faults/read_clear_late_clear.patch"
command = "make bench-4state-extra EXTRA_BENCH_RUNS=+test=read_clear_race"
says = "failed: test=read_clear_race"

[[fault]]
name = "read_clear_alias_clear"
patch = "tests/faults/read_clear_alias_clear.patch"
command = "make bench-4state-extra EXTRA_BENCH_RUNS=+test=read_clear_race"
says = "failed: test=read_clear_race"

[[fault]]
name = "read_clear_region_clear"
patch = "tests/faults/read_clear_region_clear.patch"
command = "make bench-4state-extra EXTRA_BENCH_RUNS=+test=read_clear_race"
says = "failed: test=read_clear_race"

[[fault]]
name = "read_clear_top_wraps"
patch = "tests/faults/read_clear_top_wraps.patch"
command = "make bench-4state-extra EXTRA_BENCH_RUNS=+test=counter_top"
says = "failed: test=counter_top"

[[fault]]
name = "drain_count_kept"
patch = "tests/faults/drain_count_kept.patch"
command = "make bench-4state-extra EXTRA_BENCH_RUNS=+test=bist_length"
says = "failed: test=bist_length"

[[fault]]
name = "continue_keeps_local"
patch = "tests/faults/continue_keeps_local.patch"
command = "make bench-4state-extra EXTRA_BENCH_RUNS=+test=preempt_local"
says = "failed: test=preempt_local"
