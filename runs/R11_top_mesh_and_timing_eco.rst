R11: the top's power mesh, a timing ECO stage and whole sign-off runs
=====================================================================

The RTL is still the one frozen at fcf61dc. This run changed the top's
power grid after its drop analysis missed, added a timing ECO stage after
detailed routing at both levels, rebuilt everything with
``make PNR_THREADS=8 -j 2 all`` on commit bbaa136 and made whole sign-off
runs of both levels on that build. A new slice bench case came in between
(commit 88c9565), which changes neither level's layout.

Drop at the top
---------------

The remaining checks of the R09 build ran as
``--only routing,ir,clocks,sdc,constrained,exceptions,levels,goals,faults``
(run s6, commit 07140ce). Exceptions, clocks, constrained and sdc passed,
and ir failed::

  FAIL  ir  VDD: worst drop 36.1 mV, 5.16 % of 0.7 V (at most 2.5 %)

The worst points sat at the centres of the slices. The analysis takes each
slice as one load of about 47 mW fed at the middle of its M6 pin straps, so
the whole current of a slice climbs to the bumps along its centre line, and
with M8 and M9 at 25 um and M7 at 10.8 um the few straps there carried it.
The run was stopped at the session's end before routing, levels, goals and
faults had reported.

Grids rebuilt by the router's grid generator on the database after the
tree, each analysed with the sign-off's own drop analysis and the same bump
sources, read as follows (VDD unless noted). These were trials on a scratch
copy; their scripts are not part of the project.

============================================================ ==============
grid                                                         worst drop
============================================================ ==============
R09 grid (reproduces run s6)                                 5.16%
M7 over the slices at 5.4 um                                 4.58%
and M8, M9 at 12.5 um                                        3.11%
and each bump fed over every M9 strap under it               2.61%
and the VDD bump rows moved onto the slices' centre lines    2.51%
M8, M9 at 8 um, M7 at 5.4 um, every strap under a bump       2.21% (VSS 1.78%)
============================================================ ==============

The last one was kept (commit 822a6ba). M8 and M9 carry nothing but the
mesh, so the closer pitch costs no signal track; over the slices the VSS
M7 strap lies on the slice's centre line and the VDD straps 2.7 um to
either side. The bump array itself is unchanged; the power sources now
give each bump 10 feed points (1,260 a rail).

Timing after the grid change
----------------------------

With M7 over the slices at twice the strap count, the top's repair and
routing came out differently, and the routed top read
-10.8 ps at SS. The failing endpoint was ``u_fill.fill_ready`` from the
port ``fill_valid``, and its clock arrived 137 ps before the mean latency
that the port budget assumes. A repair in the routed database alone
reached -5.8 ps, because the input delay and the register's early clock
left no room in the logic.

The new ECO stage (commit ad907db) opens the detailed-routed database,
extracts it and, only if a level misses setup or hold, repairs setup, gives
an input port's capturing register that still misses a clock buffer of its
own (at most two, while the paths it launches keep twice the setup
margin), repairs setup and hold again, legalizes, strips the wires of every
net whose pins changed and routes them again. The slice met timing and
passed through unchanged.

=========================== ================ ================
top, extracted              before the ECO   after the ECO
=========================== ================ ================
setup SS                    -10.8 ps         +21.6 ps
setup FF                    n/a              +200.3 ps
hold, worst of SS and FF    +1.2 ps          +6.0 ps (FF)
shift setup SS              n/a              +3,316.9 ps
cells added                                  2,795, one a clock buffer
nets rerouted                                10,113
router violations           0                0
antenna faults              0                0
wire                        n/a              2,435,876 um
=========================== ================ ================

The worst setup endpoints after the ECO are ``u_scheduler.rd_key_index``
(+21.6 ps), ``u_result_stage.east_word`` and ``u_fill.fill_ready``
(+22.7 ps). The worst hold is on scan inputs at FF (+6.0 ps).

Slice figures are unchanged from R09: setup +14.0 ps, hold +8.7 ps.

Flat timing and the project's own checks
----------------------------------------

``make flat-timing bank-paths`` and the scan shift, four-state and slack
gate checks ran on the same build. Flat timing reads both routed netlists,
the top's SPEF and the slice's SPEF under each of the eight instances, one
mode and corner a session:

========== =========== ========== ========== ===========================
session    setup WNS   setup TNS  hold WNS   annotation
========== =========== ========== ========== ===========================
func SS    -8.6 ps     -18.0 ps   +18.3 ps   complete, 8 of 8 copies
func FF    +223.7 ps   0          +4.9 ps    complete
shift SS   +2,599.8 ps 0          +18.3 ps   complete
shift FF   +3,688.7 ps 0          +4.9 ps    complete
========== =========== ========== ========== ===========================

The five failing endpoints are ``u_slice_0/u_lane.u_score_check.tolerance``
bits, reached from the port ``rst_n``::

   403.62 ^ _050727_/Y (OA222x2_ASAP7_75t_SL)
   646.24 ^ u_slice_0/input5138/Y (BUFx6f_ASAP7_75t_SL)
   928.95 ^ u_slice_0/u_lane.u_score_check.tolerance[10]$_SDFFE_PP0P_/D
   920.39   data required time (952 max_delay, 31.61 setup)
    -8.56   slack (VIOLATED)

The gate is slice 0's reset synchronizer's test_mode bypass. With test_mode
at 0 it passes only the synchronizer's second stage, but synthesis mapped
the multiplexer with a consensus term, whose arc from ``rst_n`` case
analysis cannot cut, and the one-period bound on ``rst_n`` ignores clock
latency, so flat timing counts the whole of the slice's reset fan-out into
it. The top's own timing ends the same path at the slice's pin with the
view's setup arc, which allows for the slice's clock latency, and meets
there; so does the sign-off's slack check. In R09 the same path met flat
timing. The miss stands in ``signoff/pending``. The fixes at hand are a
flow budget on ``rst_n`` at the slices' pins or a multiplexer that the
timer can see through; either changes the top's layout and needs another
whole run, which did not fit in this one.

All 64 bank and lane pairs still pass through exactly eight register edges
with no negative stage; the worst stage slacks are now +31.7 ps (SS setup,
stage 8) and +18.1 ps (FF hold, stage 7). The scan shift simulation passes
every chain at both levels (8 chains and 14,897 scan flops in the slice, 9
chains and 137,382 at the top), and the four-state check passes.

The slice bench and mutant 27
-----------------------------

The value write buffer's occupied bit (survivor 27 of R10) does show at a
slice port: with it stuck, a position's first value words wait in the
buffer until its second value beat comes, and a reset between the two
beats drops them. The slice bench now cuts one job's fill after value beat
2 of one of bank 5's positions, waits 16 to 31 cycles, resets, and runs a
shorter job that reads that entry past its length. It fails on the mutant::

  MISMATCH value field of entry 14 beat 0 is 7a00edb0c71f7086e6349db261ef24f3, expected d2d5f8b314d4fe4372e7e03b6cfdfcb7
  BENCH FAIL: 8 mismatches in test bank

The other four survivors were worked through against the slice's port
contract with hand-made mutant copies beside the unmutated RTL. Survivor 8
needs a query's high half in the cycle of the job's first key beat, which
the contract's query order rules out; survivor 11 shows only if
``tol_score`` changes 12 or more cycles before the next job's first key
beat, while the contract allows 8; survivor 25 changes no output in any
case simulated, resets included; survivor 28's stale entry is always
rewritten by the key side before the value side takes it. Their study was
by simulation, not proof.

The mutant draw counts the slice bench as an extra bench. A release run
counts the design's own bench alone, which catches 24 of 30 slice mutants.

Weaknesses found in this work and not yet addressed: the slice's port
table does not say how early a query's high half must arrive (the lane
takes it only if it comes at least a cycle before the job's first key
beat); the slice bench checks a different number of reads for one seed in
the two simulators (4,992 against 4,896), which points to a race between
its fill and read threads, although both pass; gatesim runs the top bench
on both netlists and never the slice bench; the slice bench keeps the lane
idle, so the lane survivors were judged only in the hand-made comparisons
above; and survivor 11 shows from 12 cycles on, only 4 cycles beyond what
the contract allows.

Sign-off runs
-------------

``signoff run signoff/yorkton_attn.toml -j 10 --record`` on commit bbaa136
(run s7) took 2 h 14 min, with slice runs beside it for its first 95
minutes. It is the top's first whole run to reach a verdict::

  PASS  lock, size, structure, design, bench, coverage, equiv, rtl, gatesim,
        crossings, mutants, grid, macros, placement, power, lvs, ir, drc,
        electrical, parasitics, slack (42 of 42), corners, exceptions,
        clocks, constrained, sdc, routing, goals
  OPEN  levels       0 of 1 items passed
        fail attn_slice: build/signoff/attn_slice/report.json says OPEN
  SIGNOFF OPEN yorkton_attn (not signed off): 28 passed; open: levels

========== ============================== ================================
session    worst setup                    worst hold
========== ============================== ================================
func SS    +9.8 ps (``u_regs.u_core_side. +18.4 ps
           nan_seen_q``)
func FF    +203.6 ps                      +7.1 ps (``g_spine[0].u_spine.
                                          bank_data[30]``, scan in)
shift SS   +3,343 ps                      +18.4 ps
shift FF   +4,062 ps                      +7.1 ps
========== ============================== ================================

The drop under the bump array is now 15.5 mV (2.21%) on VDD and 12.5 mV
(1.78%) on VSS, against the top's 2.5%. The run's power is 415.7 mW, each
slice counted with the 46.78 mW of its own run. The deck ran on 715 of the
die's 3,572 windows. The flow's own extracted timing read +21.6 ps at SS;
the endpoint of the sign-off's +9.8 ps is not among the flow's five worst,
which end at +23.3 ps.

The slice's first whole run of this build (run s7, commit bbaa136, 37
minutes, beside the top's run) ended OPEN on mutants alone, 25 of 30, as in
R10. A second, with the new slice bench (run s8, commit 88c9565), was
started at a raised OOM score beside the top's run and was the process
that the kernel ended when the machine ran out of memory, which left the
top's run unharmed.

With the top's run ended, ``signoff run signoff/attn_slice.toml -j 14
--record`` on commit 88c9565 (run s9) ran alone for 24 minutes::

  PASS  lock, size, placement, structure, grid, design, crossings,
        coverage, equiv, bench, parasitics, electrical, slack (36 of 36),
        corners, macros, lvs, routing, rtl, drc, gatesim, mutants,
        exceptions, constrained, clocks, sdc, power, ir
  SIGNOFF PASS attn_slice: 27 passed

========================= ============== ==============
figure                    R10 (s5)       R11 (s9)
========================= ============== ==============
mutants, all              25 of 30 (83%) 26 of 30 (87%)
mutants, control          17 of 20 (85%) 17 of 20 (85%)
setup, hold (worst)       +20.6, +8.6 ps +20.6, +8.6 ps
IR drop VDD, VSS          0.27%, 0.29%   0.27%, 0.29%
========================= ============== ==============

The run noted that the design's own bench alone catches 80% of the general
mutants and 85% of the control ones, which is what binds at a release. Its
figures equal R10's, so its ``--record`` left the slice's rows of
``runs/signoff.csv`` as they were; s7 added the top's.

Then ``signoff run signoff/yorkton_attn.toml -j 14 --record`` on commit
8e0dfc0, whose changes since bbaa136 touch neither level's inputs (run
s10), ran alone for 2 h 29 min::

  PASS  lock, size, structure, design, bench, coverage, equiv, rtl,
        crossings, gatesim, mutants, grid, power, placement, lvs, macros,
        electrical, parasitics, corners, slack (42 of 42), drc,
        exceptions, clocks, constrained, sdc, ir, routing, levels, goals
  SIGNOFF PASS yorkton_attn: 29 passed

Its figures equal s7's (setup +9.8 ps, hold +7.1 ps, 415.7 mW), so
``runs/signoff.csv`` did not change.

Not run
-------

A clean-clone run of CI was not made for these commits; the flow stages
and checks that CI runs were run on this build with ``make all``, ``make
ci-slack ci-scan control-x`` and the function checks inside the sign-off
runs. The flat timing miss above is not fixed, so the design is not
signed off as a whole although each level's run passes.
