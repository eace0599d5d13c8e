R16: the slice's power run carries the top's traffic, and both levels' release runs
===================================================================================

The top's sign-off counts each slice copy at the power of the slice's own
run. From R15 that run is the slice bench's workload run, which until now
was three jobs of 1,024, 512 and 700 positions. That is not what a lane
sees at the top, where the workload is three back-to-back jobs of 1,024
positions (moderate, wide, moderate scores) with no fill gaps and the
results pulled at full rate. The slice bench's workload run now repeats
exactly that (commit ebb7730). Nothing else changed: the same 26 of 30 and
19 of 20 mutants are caught, and the run is 50,443 cycles long instead of
38,155.

Runs
----

A clean clone of commit ebb7730 with an empty ``build/`` ran ``make -j2
signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=11 PNR_THREADS=8``, exit 0.
Both layouts came out the same as R14's and R15's, with the same timing,
area and wire figures. Every own check in that call passed: flat timing in
four sessions (func SS setup +1.2 ps, func FF hold +10.3 ps, as in R14),
the bank path report at SS and FF, the scan shift simulation of every
chain, the four-state check, the floorplan and scan checks with their
failure cases, the slack gate and the six survivor proof jobs.

The slice's release run then ran on the same build (``make release-slice
SIGNOFF_CORES=4``) beside the top's sign-off run. The top's release run
ran after the top's sign-off run, as the recipe of ``release-top``
(``signoff run signoff/yorkton_attn.toml --release -j 11 --out
build/release/yorkton_attn``), because make would otherwise have run the
slice's release again first.

===== ============ ========= =====================================================
run   level        kind      verdict
===== ============ ========= =====================================================
s24   attn_slice   sign-off  SIGNOFF PASS attn_slice: 28 passed; not applicable:
                             frozen, antenna, rebuilt, levels, faults, record
s25   yorkton_attn sign-off  SIGNOFF PASS yorkton_attn: 29 passed; not
                             applicable: frozen, antenna, rebuilt, faults, record
s26   attn_slice   release   SIGNOFF PASS attn_slice: 29 passed; not applicable:
                             frozen, antenna, rebuilt, levels, faults
s27   yorkton_attn release   SIGNOFF PASS yorkton_attn: 30 passed; not
                             applicable: frozen, antenna, rebuilt, faults
===== ============ ========= =====================================================

The top's run s22 of R15 was ended with the session after its power check
and never reached a verdict, so it counts for nothing here.

Power and drop
--------------

================================= ================ ================ ======
figure                            before           after            run
================================= ================ ================ ======
slice power, TT                   44.81 mW (s21)   45.72 mW         s24
slice workload run                38,155 cycles    50,443 cycles    s24
top power, TT                     414.4 mW (s19)   406.3 mW         s25
of which the eight slices         373.9 mW         365.8 mW         s25
top IR drop, VDD                  2.21%, 15.5 mV   2.16%, 15.1 mV   s25
top IR drop, VSS                  1.78%, 12.5 mV   1.74%, 12.2 mV   s25
slice IR drop, VDD and VSS        0.27%, 0.28%     0.27%, 0.28%     s24
================================= ================ ================ ======

The slice's figure before R15 (46.74 mW) came from the top bench at
``u_slice_0`` with the same jobs. The slice bench drives the slice's
ports from its own model of the scheduler, fill path and crossbar, and the
1.0 mW between the two activities was not traced further. The top's own
logic draws 40.5 mW in both runs. ``runs/signoff.csv`` takes the new power figures of both levels and
the slice's new ``bench_cycles``, and no other figure moved.

Survivor proofs
---------------

The six survivor proof jobs passed in this run's own checks, but a later
look at the proof models showed that ``opt_merge -share_all``, which the
scripts run to share the logic of the slice and its mutant, also merges
free-input cells of equal width. The reset, key, fill and pull choices
(one bit each) were one signal, and so were the two tolerances, so those
proofs covered fewer input sequences than the port contract allows. From
commit 4cdee9a the miter takes every choice from one vector and each
script stops unless one free-input cell is left. ``make -j 3
mutant-proofs`` at commit 894755d passed all six jobs in 3 min 58 s, with
every bad input failing and every cover reached. That run is outside R16.

Open
----

* Control mutant 103 of the slice still survives both benches (it lets
  the bank write a tile's checksum words up to two cycles early, which no
  read under the interface's close-to-read gap can see). A bank-level
  proof of that, added after this run, is undecided (``make
  control-mutant-proofs``).
* Flat timing keeps +1.2 ps at func SS, on ``fill_valid`` into the fill
  path.
