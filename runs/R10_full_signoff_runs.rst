R10: whole sign-off runs of the frozen build, and the slice bench
=================================================================

The build is R09's (commit b95d805, the RTL frozen at fcf61dc); neither
level's layout changed since. This run made the top's sign-off run with
nothing else on the machine, added a bench of the slice at its own ports
for the mutant it could see, and repeated the slice's whole run with it.

Top
---

``signoff run signoff/yorkton_attn.toml -j 10 --record`` on commit d238b20
(run s4). It reported 19 checks in 2 h 35 min. At 2 h 53 min a slice run
was started beside it, and the machine ran out of memory: the kernel ended
the top's sign-off process (17 GB), which held the DRC windows, while its
routing check was running. The checks that had not reported then ran in a
second run on the same build and configuration, ``--only routing, macros,
power, ir, clocks, sdc, constrained, exceptions, levels, goals, faults``
(run s4b, commit d4b325e, whose changes touch neither level's inputs). A
run with ``--only`` is no sign-off, so the top has its checks' verdicts
from two runs but no verdict of its own.

Run s4, in the order reported:

::

  PASS  lock         2 of 2           PASS  placement    4 of 4
  PASS  size         2 of 2           PASS  gatesim      20 of 20
  PASS  structure    6 of 6           PASS  crossings    11 of 11
  PASS  design       14 of 14         PASS  mutants      2 of 2
  PASS  bench        14 of 14         PASS  lvs          7 of 7
  PASS  coverage     3 of 3           PASS  grid         7 of 7
  PASS  equiv        6 of 6           PASS  electrical   13 of 13
  PASS  rtl          6 of 6           PASS  parasitics   3 of 3
  PASS  slack        42 of 42         PASS  corners      11 of 11
  PASS  drc          3 of 3
  N/A   rebuilt, frozen, antenna

Notes that the run printed: the bench's runs took 43 s in all, over the
40 s that keeps gatesim and mutants quick; the deck ran on 715 of the die's
3,572 windows; the slice is traced to its pins in lvs and timed by its
Liberty views, not flat. Its timing, from the run's own reports:

========== ============= ==========================================
session    worst setup   worst hold
========== ============= ==========================================
func SS    +16.4 ps      +7.8 ps (``u_queue.fill_beats[6]``, scan in)
func FF    +195.4 ps     +2.7 ps
shift SS   +3,396 ps     +7.8 ps
shift FF   +4,126 ps     +2.7 ps
========== ============= ==========================================

The worst setup path at SS ends at ``u_fill.skid_data[1][180]``. The flat
timing of R09, which reads the slices' own parasitics as well, gave +14.0
and +1.4 ps.

Run s4b, as far as it had reported when this record was written:

::

  PASS  power        4 of 4 items passed, 5441 s
        note: each attn_slice counts with the 46.78 mW of its own run
  PASS  macros       7 of 7 items passed, 6155 s

Its routing, ir, clocks, sdc, constrained, exceptions, levels, goals and
faults checks had not reported, and the run was stopped before the session
ended, so they remain open for the top.

Slice
-----

The slice's mutant draw left six survivors in R09. A try with monitors
bound into each slice and SRAM model saw two of them, but the sign-off's
design check refuses a bench that reaches inside the design
(``bench/inside: 3 places where the bench reaches inside the design``), so
it was not kept. Of the six, only the read port's value flag resetting
high shows at a slice port: after a reset the value field of ``bank_rdata``
loads once from the value macro with no read, and the top never uses it,
since a lane takes value data only with ``lane_val_valid``.

The new slice bench ``attn_slice_tb`` drives one slice at its ports as bank
5 of a full-rate fill stream, reads whole tile groups in schedule order and
checks each field of ``bank_rdata`` on every load and in every other cycle,
across four resets. It is an extra bench of the slice's sign-off, which
counts for coverage and mutants but not at a release. It fails on that
mutant (``MISMATCH value field changed ... with no value read``, after each
reset) and on four other bad inputs made by hand: a value field loaded a
cycle late, an end-of-job close that overwrites a full tile's checksum
words, and two wrong expectations in the bench.

``signoff run signoff/attn_slice.toml -j 14 --record`` on commit d4b325e
(run s5), alone on the machine, 40 minutes:

::

  PASS  lock, size, placement, structure, design, grid, bench, coverage,
        crossings, macros, equiv, rtl, parasitics, electrical, slack,
        corners, lvs, routing, gatesim, drc, exceptions, constrained,
        clocks, sdc, power, ir
  OPEN  mutants      1 of 2 items passed
        fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved
        equivalent, 1 set aside)
  SIGNOFF OPEN attn_slice (not signed off): 26 passed; open: mutants

========================= ============== ==============
figure                    R09            R10
========================= ============== ==============
mutants, all              24 of 30 (80%) 25 of 30 (83%)
mutants, control          17 of 20       17 of 20 (85%)
lines, branches           100%, 99.7%    100%, 99.7%
setup, hold (worst)       +20.6, +8.6 ps +20.6, +8.6 ps
IR drop VDD, VSS          0.27%, 0.29%   0.27%, 0.29%
========================= ============== ==============

The figures that ``--record`` wrote equal R09's, so ``runs/signoff.csv``
did not change.

The five survivors stay listed in ``signoff/pending``. Each was studied in
simulation beside the unmutated RTL, from all-ones and two random starts:
none changes a slice output in any of the ten runs of the top bench, and
only the value buffer's changes a macro pin. Two of them change nothing under any input (the lane's ``key_beat``
reset value, whose every use needs ``key_valid`` or ``key_running``) or
only the order of writes at the value macro's pins (the value buffer's
occupied bit), and the sign-off's proof and set-aside analysis did not
decide them. The other three need inputs that the top never gives: a query
half written inside the 12-cycle hold before the lane takes it, a
``tol_score`` that changes inside a job, and a value read of a step-queue
entry before the key side rewrites it.

Not run
-------

The top has no whole run that reached its verdict, and its levels check
reads a slice run that is OPEN, not PASS. Neither level is signed off.
