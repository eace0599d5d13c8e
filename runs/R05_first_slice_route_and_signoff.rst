R05: first routed slice and its first full sign-off run
=======================================================

Commit 836a2c1 (the slice stream of that commit's routed database, copied
to ``final.def`` and ``final.gds``); ``signoff run signoff/attn_slice.toml``
with 6 cores, stopped after 44 minutes with mutants, goals, levels and the
rest of the project group not reached.

Flow, 4 threads: clock tree 84 s, global route 46 s, detailed route 34 s.
Global route had no overflow and detailed route no violation.

================ ============ ============ ============ ============
corner           setup        hold         after        source
================ ============ ============ ============ ============
SS               +16.4 ps     +11.5 ps     clock tree   flow
FF               +190.5 ps    +6.1 ps      clock tree   flow
SS, extracted    +19.8 ps     +4.4 ps      route        flow
FF, extracted    +191.2 ps    +4.8 ps      route        flow
================ ============ ============ ============ ============

The tree added 834 cells and repair 6,782 hold buffers, about 2,500 of them
on SRAM write-data inputs and 2,200 on scan inputs.

Sign-off passed lock, size, design, placement, grid, lvs, parasitics,
corners, coverage, crossings, bench, routing, macros, exceptions,
constrained, sdc and drc. It failed:

- ``structure``: ``test_mode`` is unread in the slice. It is now allowed
  with its reason (commit f12f485).
- ``equiv`` and ``rtl``: the five SRAM clock pins differ from the RTL. The
  flow had hung each on the clock leaf of the nearest register, which was a
  write-buffer register behind a clock gate. ``gatesim``, ``power`` and
  ``ir`` failed with it: the workload gave 114 result mismatches on the
  final netlist. Fixed in commit 92dc7e9 by taking only
  leaves that reach the clock port through tree buffers; the rerouted slice
  is proved equivalent to the RTL with the macros compared at their pins.
- ``rtl`` also left 1,271 registers' next states undecided
  (``u_bank.u_checksum.beat_sum`` and others), to be settled with the
  equivalence hints or a ``[[retimed]]`` entry.
- ``electrical``: 94 slice ports meet logic with no buffer between.
- ``slack``: hold in ``shift`` from ``scan_in[1]`` by up to 53 ps at SS
  (7 endpoints). The flow now repairs the shift mode too.
- ``clocks``: 22 clock pins with a slew of up to 86 ps against 60 at TT,
  on the leaves behind the write buffers' clock gates.

The second full run, on the fixed slice, is R06.
