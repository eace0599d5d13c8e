R15: the slice bench becomes the slice's own bench
==================================================

A release run counts only a design's own bench. Until R14 the slice's own
bench was the top bench, run with ``dut.u_slice_0`` as the slice, and the
slice bench (bank tests only) was an extra bench. The top bench caught 24 of
the 30 drawn slice mutants (bar 26, runs s16 and s20). Of the six that it
missed, 8, 11, 25 and 28 are proved to change no slice output under the
slice's port contract, and 6 and 27 change only reads that the lanes never
take, so the top's ports cannot show them. Only a bench at the slice's own
ports can reach 26.

The slice bench now drives the lane as well. It plays the top's scheduler,
the crossbar links of all eight banks and the result collection, runs whole
jobs through the lane, and checks every result word, ``out_busy`` and the
score and output flags of one lane against the reference model. Its twelve
runs (workload, bank twice, lengths, random twice, stalls, inject twice,
reset, handover, tolerance) take 4.6 s together. It is now the slice's own
bench in sign-off, and the top bench no longer runs at the slice. The top
bench still runs at the top, where every slice copy is simulated as its
RTL.

Writing it showed where the section *Slice ports* of the interface
document left the lane ports' timing loose. That section now gives the
beat cycles and held step fields, empty steps, the value stream's lag, the
link data between beats, when the lane samples the job settings, the query
halves, the flags' latency, the output buffer and ``res_pull``, the last
group's wait on ``out_busy``, positions past L and the gap between a tile
close and its first read. It also corrects two statements: the lane reads
the query's low half directly at the first key beat (not the high half),
and ``tol_score`` and ``tol_out`` are sampled 20 and 129 cycles after the
first key beat, not with it.

Runs
----

Sign-off's ``--only design,bench,coverage,mutants`` in a working copy
gave, before and after the tolerance run was added:

========================== ============== ============== ==============
slice, own bench alone     top bench      slice bench,   slice bench,
                           (s20)          11 runs        12 runs
========================== ============== ============== ==============
mutants, all               24 of 30       26 of 30       26 of 30
mutants, control           19 of 20       17 of 20       19 of 20
lines, branches            100%, 100%     100%, 100%     100%, 100%
========================== ============== ============== ==============

The tolerance run catches control mutants 92 (an output check lost when
the value slot after a group's last step is empty) and 101 (the output
tolerance taken from the wrong job). Control mutant 103 survives, as it
did in every earlier run: it lets the bank write a tile's checksum words
up to two cycles earlier, which no read can see under the 10-cycle gap
between a tile close and its first read.

A clean clone of commit 7c37e9d with an empty ``build/`` then ran ``make
-j2 signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=11 PNR_THREADS=8``. The
layouts of both levels came out the same as R14's, line for line in the
routed summaries.

===== ============ ========= =====================================================
run   level        kind      verdict
===== ============ ========= =====================================================
s21   attn_slice   sign-off  SIGNOFF PASS attn_slice: 28 passed; not applicable:
                             frozen, antenna, rebuilt, levels, faults, record
s23   attn_slice   release   SIGNOFF PASS attn_slice: 29 passed; not applicable:
                             frozen, antenna, rebuilt, levels, faults
===== ============ ========= =====================================================

s21 counts 26 of 30 and 19 of 20 mutants with the slice's own bench, and
its gate-level simulation passes all 24 items (twelve runs on both
netlists). Timing, drop and layout figures are those of s18. The slice's
power changed from 46.74 mW to 44.81 mW, since it now comes from the slice
bench's workload run (three jobs of 1,024, 512 and 700 positions, results
pulled at full rate) and no longer from the top's workload (three jobs of
1,024 positions) at ``u_slice_0``. ``runs/signoff.csv`` takes the slice's
new figures. The slice's figure ``bench_cycles`` (38,155, the cycles of its
workload run) replaces ``bench_attention_cycles`` and ``bench_lane_width``,
which the top bench printed.

The slice's release run on the same build (s23, ``signoff run
signoff/attn_slice.toml --release``, beside the top's sign-off run) passes,
its record check against s21's figures included::

  PASS  mutants      2 of 2 items passed
  PASS  record       16 of 16 items passed
  SIGNOFF PASS attn_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The pending row of the slice's release mutant count is gone.

Open
----

* The top counts each slice copy at the power of the slice's own run, so
  its power figure moves with the slice's workload, by about 8 x 1.93 mW.
  The top's recorded run at this commit (s22, started from the same make
  call) had not finished when this record was written, and so the top's
  row in ``runs/signoff.csv`` is still R14's.
* The slice's workload run is not the top's traffic for one lane. Making
  it repeat the top's workload (three back-to-back jobs of 1,024
  positions) would put the top's power back on the activity of the top's
  workload run, as the requirements ask.
* The top's release run at this commit has not been run. It needs the
  top's recorded run first, whose record check it makes.
