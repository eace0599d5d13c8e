R12: flat timing closed, port registers aimed in the clock tree stage, one sign-off run of both levels
======================================================================================================

R11 left the design with both levels passing sign-off on their own and flat
timing missing by 8.6 ps on ``rst_n``. This run fixed that miss at its two
causes, moved the port registers' clock adjustment from the timing ECO into
the clock tree stage, mended the build's content stamps, added a top bench
run and proofs of the four surviving slice mutants, and made one
``make signoff`` from a clean checkout with an empty ``build/`` (commit
26beeef). The slice passed; the top failed one item of its ``sdc`` check, a
port budget missing from its sign-off configuration, and the margins of R11
were not kept.

The frozen RTL changed in one module, the reset synchronizer (commit
230f7b8), for the reason that R11 gives: its test-mode bypass was the
functionally false arc that flat timing could not cut. No other RTL file
changed.

The false arc through the reset bypass
--------------------------------------

The bypass ``rst_n_out = test_mode ? rst_n_in : stage2`` was mapped to an
OA222 cell with the consensus term ``stage2 | rst_n_in``. With
``test_mode`` held at 0 the function no longer depends on ``rst_n_in``, but
the timer evaluates the cell's sense term by term and kept the arc. The
bound of one core period on ``rst_n`` then ran through all ten
synchronizers' bypasses into every synchronous-reset register of the top
and, in flat timing, of the slices. The bypass is now one AND-OR cell
(AO22), instantiated in the synchronizer, in which each data input reaches
the output through its own AND term; case analysis on ``test_mode`` cuts
the ``rst_n`` arc in functional mode and the ``stage2`` arc in test mode.

The second fault was one requirement counted two ways. The reset-assertion
requirement is now derived once, in the top's constraints and in the
specification's *Timing constraints*: in functional mode ``rst_n`` reaches
only the synchronizers' clears and the gates on ``fill_ready`` and
``res_valid``, bounded to one core period with no clock latency; the slices
take their reset from a synchronizer register in the top, an ordinary path
inside ``clk`` on the slice's ``rst_n`` budget. In shift mode, where the
bypass hands ``rst_n`` to every register, ``rst_n`` is a scan-controlled
input with an input delay of half the period from the mean clock arrival,
the same share that the slice's budget gives the slice.

The repair had been fighting the false arc from the clock tree stage on,
and the top's flow figures changed at every stage (builds of 272b7f4 and
26beeef in this session, both with ``PNR_THREADS=8``):

=============================== ====================== ======================
top, flow                       before (272b7f4)       after (26beeef)
=============================== ====================== ======================
after the tree, setup SS        -91.1 ps (TNS -2,494)  +12.1 ps (TNS 0)
hold buffers at the tree        10,709                 6,520
global route, setup SS          -51.1 ps               +23.1 ps
detailed route, setup SS        -9.3 ps                +17.6 ps
detailed route, hold FF         +0.9 ps                +6.0 ps
timing ECO                      1,518 cells, 6,715     nothing to repair
                                nets rerouted
routed, setup SS / hold FF      +11.0 / +7.1 ps        +17.6 / +6.0 ps
wire                            2,432,211 um           2,368,817 um
=============================== ====================== ======================

Flat timing (both routed netlists, the top's SPEF and the slice's SPEF under
each of the eight copies, one mode and corner a session) before and after,
on the same two builds:

========== ============================= =============================
session    before (272b7f4), setup/hold  after (26beeef), setup/hold
========== ============================= =============================
func SS    -33.5 ps (TNS -194.3) / +12.8 +14.0 / +10.2 ps
func FF    +217.5 / +2.3 ps              +227.4 / +6.0 ps
shift SS   +2,693.4 / +5.1 ps            +2,463.0 / +10.2 ps
shift FF   +3,747.7 / +1.3 ps            +3,630.6 / +6.0 ps
========== ============================= =============================

The build of 272b7f4 in this session missed by more than R11's build of
the same sources (-33.5 against -8.6 ps), since the repair took a
different course. After the change the worst setup path of flat timing
lies inside the slices (``u_lane.u_score.group_sum``, +14.0 ps in each
copy), where the slice's own layout puts it, and every slice's
``rst_n`` pin is reached from a synchronizer register alone. The
``signoff/pending`` row for flat timing is gone.

Port registers in the clock tree stage
--------------------------------------

The timing ECO of R11 gave an input port's capturing register a clock
buffer of its own where its clock came 137 ps ahead of the mean. That step
is gone from the ECO, which now only repairs. The clock tree stage measures
every register that takes a data input or drives a data output against the
mean clock arrival of the tree, right after the tree is built, and gives
any that sits more than 15 ps ahead clock buffers of its own (BUFx2, about
30 ps each at SS) until it lies within that window. On this build all 805
port registers lay within -2.5 and +12.1 ps of the mean (757.7 ps at the
estimate), so the step added no buffer; the ECO found nothing to repair.
A trial with the window cut to 2 ps gave 28 registers a buffer each and
moved them from about -2.5 ps to about +29 ps, which shows the step works.

The sign-off margins were not kept. Sign-off reads the top at +0.5 ps setup
at SS (``fill_valid`` to ``u_fill.accepted[1]``) and +6.9 ps hold at FF
(a fill column register to a spine register's scan input), against +9.8
and +7.1 ps in R11, while the flow's extracted timing and flat timing read
+17.6 (+21.3 on that path) and +6.0 ps. The difference on the input paths
is the reference pin of the port budgets. The constraints place each input
delay at the register whose clock arrival lies nearest the tree's mean,
and the choice depends on the corners in the session: the flow's sessions
load SS and FF together and took ``u_collect.res_data[110]`` (724 ps at
SS, late), while sign-off times one corner at a time and took
``u_queue.g_entry[2].entry_len[3]`` (755 ps). The input edge thus sits
30 ps later in sign-off, and the fill inputs, which also carry about
190 ps of hold buffers from the same input edge at FF, lose that much.
Reading the constraints with the SS corner alone in a trial session picked
yet another pin (``u_scheduler.tol_out[12]``, 765 ps, -23 ps on that
path), so the registers near the mean differ by about 40 ps and no single
choice in the flow reproduces sign-off's. The fix that remains is a guard
of that size on the port paths in the flow's repair, or a tighter tree
around the mean; both need another layout and another whole run, which
did not fit here. A trial that set the cut layers' resistance before the
router's extraction, suspected at first, changed no figure and was
dropped.

Exceptions
----------

The top's run counted 41,356 of 102,576 timed endpoints under an exception
(49,622 of 102,575 in R11's run s10); the slice's 32 of 76,593. The drop
is the ``rst_n`` bound, which no longer reaches the registers through the
bypass in functional mode. The sign-off command gives the count but not
its split. A trial session on the same layout found, for one mode at a
time, about 20,200 ``clk`` endpoints reached in shift mode from
``scan_en`` and ``test_mode`` through their ``reg_clk``-relative input
delay, which falls under the bound between the clocks, and a few hundred
endpoints of the other exceptions; by that count most of the total comes
from the test controls in shift mode, counted for setup and hold. This
split was not checked against the sign-off command's own count. The
specification's *Timing constraints* lists every exception and its
reason.

Worst paths by class
--------------------

Each flat timing session now writes the ten worst setup and hold paths of
each class to ``build/flat/paths_MODE_CORNER.txt``. The worst of each, from
the run on 26beeef (slack, then startpoint and endpoint)::

  func SS, setup
    clk        +14.0  u_slice_3/u_lane.u_score.product_shift[0][0] -> .group_sum[0][33]
    reg_clk  +9216.8  u_reset.u_core_in_reg_sync.stage2 -> u_regs.u_bus_side.armed
    input      +21.3  fill_valid -> u_fill.accepted[1]
    output    +140.0  rst_n -> fill_ready
    crossing  +185.7  u_regs.u_bus_side.link_addr[3] -> u_regs.u_core_side.link_rdata[3]
    reset     +140.0  rst_n -> fill_ready (+217.5 to the synchronizers' bypass)
  func FF, hold
    clk         +6.0  u_fill_east_columns.fill_we[3] -> u_scheduler.rd_key_index[46]/SI
    reg_clk    +17.2  u_reset.u_core_in_reg_sync.stage1 -> .stage2
    input       +8.8  reg_wdata[1] -> u_regs.u_bus_side.link_wdata[1]
    output      +6.5  u_collect.res_data[158] -> res_data[158]
    crossing   no timed path (hold is cut between the clocks)
    reset      no timed path (no hold on the raw resets)

Sign-off times the same input path at +0.5 ps (see above).

Mutants and the benches
-----------------------

The top bench has a new run, ``handover``: two jobs back to back with
different tolerances, so that the second job's settings reach the lanes
right after the first job's last checks, and then ``rst_n`` between the two
value beats of one of bank 0's positions followed by a shorter job. It
catches control mutants 98 and 101 of the slice's draw, and the design's
own bench now catches 19 of the 20 control mutants (17 before).

It does not catch mutant 27, the value write buffer's occupied bit. The
stale value word that the mutant leaves in the macro after such a reset
reaches the lanes only at positions past the job's length, which the lanes
leave out, so no input that the top can give shows it at the top's ports.
The same holds for mutant 6 (the read port's value flag set by a reset):
a lane takes value data only with ``lane_val_valid``, and every such beat
follows a real value read that reloads the field. The slice bench catches
both at the slice's own ports, but it does not count at a release.

Survivors 8, 11, 25 and 28 are proved, unbounded, to change no slice output
under the slice's port contract (``formal/survivors``, ``make
mutant-proofs``, about 3 minutes with ``-j 3``). Each proof is a miter of
the slice and its mutant with the contract's input rules as assumptions,
and each job also runs a failing case (one rule dropped, or a visible
mutant) and a cover. Survivor 8 rests on the rule that a query's halves
reach the slice at least a cycle before the job's first key beat, which the
slice's port table now states.

The slice bench gave different read counts in the two simulators because
Verilator evaluated a random draw in the unused arm of a conditional
passed to a waiting task, and because the fill and read threads shared
state at the same falling edge. The draws now stand in statements of their
own and the threads pass the state by nonblocking writes; seeds 1 to 12
give the same counts in both.

================================ ================ ================
slice mutants                    R11 (s9)         R12
================================ ================ ================
all, with the slice bench        26 of 30         26 of 30
all, the design's own bench      24 of 30         24 of 30
control, the design's own bench  17 of 20         19 of 20
survivors proved (contract)      none             8, 11, 25, 28
================================ ================ ================

A release run would still find 24 of 30 against the bar of 26. This is
listed in ``signoff/pending`` with its cause.

The content stamps
------------------

A second ``make`` on an unchanged checkout redid synthesis of the top and
the slice's whole layout. Make ran the forced rule of every content stamp,
left each file as it was, and still took the stamps as changed ("update
target ... due to: unknown reasons" in its debug output). A flat timing
run on a finished build thus started from synthesis, and the recursive
make calls of the scan shift and equivalence targets would have done the
same in the middle of a sign-off run. The stamps are now refreshed once as
make reads the Makefile (commit 044192e), and a second make on the same
checkout only extracts and times. 
Sign-off runs
-------------

``make -k PNR_THREADS=8 SIGNOFF_CORES=14 SIGNOFF_FLAGS=--record
FLAT_THREADS=2 signoff`` ran on a fresh clone of commit 26beeef with an
empty ``build/``, with only short checks beside it, in 2 h 45 min. The flow and its
checks took 16 minutes, the slice's run 25, the top's 1 h 49 min and the
project's own checks 15::

  attn_slice (run s11)
  PASS  size, placement, structure, design, grid, coverage, bench, equiv,
        crossings, macros, parasitics, electrical, slack (36 of 36),
        corners, lvs, rtl, routing, drc, gatesim, mutants, exceptions,
        constrained, clocks, sdc, power, ir, goals
  N/A   lock (no lock folder beside that clone; run again alone on the same
        commit: PASS  lock  2 of 2 items passed)
  SIGNOFF PASS attn_slice: 27 passed

  yorkton_attn (run s12)
  PASS  lock, size, structure, design, bench, coverage, equiv, rtl,
        placement, crossings, gatesim, mutants, power, grid, macros, drc,
        parasitics, electrical, slack (45 of 45), corners, lvs, ir,
        exceptions, constrained, clocks, routing, levels, goals
  FAIL  sdc          20 of 21 items passed
        fail input_delay/shift: rst_n: no [[timing.port]] gives input_ns
        (the SDC has [0, 5] ns against the mean clock arrival at SS)
  SIGNOFF FAIL yorkton_attn (not signed off): 28 passed; failed: sdc

The shift mode's new input delay on ``rst_n`` had no budget in the top's
sign-off configuration. Commit ddb85fc gives it the 5 ns of ``scan_en`` and
``test_mode``, and ``signoff run signoff/yorkton_attn.toml --only sdc -j
14`` on the same build (run s13, 45 minutes) passed::

  PASS  sdc          21 of 21 items passed, 2715 s
  SIGNOFF PARTIAL yorkton_attn (not signed off): 1 passed

The project's own checks in the same make run all passed: the routed slack
gate, the scan shift simulation of every chain at both levels with its
failure case, the four-state check, flat timing in all four sessions and
its three failure cases, the bank path report (64 pairs, 8 edges each) and
the six survivor proofs.

=============================== ================== ==================
figure                          R11 (s9, s10)      R12 (s11, s12)
=============================== ================== ==================
top setup, sign-off SS          +9.8 ps            +0.5 ps
top hold, sign-off FF           +7.1 ps            +6.9 ps
slice setup, hold               +20.6, +8.6 ps     +20.6, +8.6 ps
flat timing, func SS            -8.6 ps            +14.0 ps
IR drop top VDD, VSS            2.21%, 1.78%       2.21%, 1.78%
IR drop slice VDD, VSS          0.27%, 0.29%       0.27%, 0.29%
power, top                      415.7 mW           415.2 mW
top wire                        2,434,190 um       2,367,370 um
top mutants, all / control      not recorded       28 of 30, 15 of 20
slice mutants, all / control    26 of 30, 17 of 20 26 of 30, 19 of 20
endpoints under an exception    49,622             41,356
=============================== ================== ==================

The top's mutant draw has a new survivor (26), the raw reset stuck at 1 at
the bypass cell's test-mode input, which shows only with ``test_mode``
high. ``runs/signoff.csv`` holds the figures of these two runs.

Not run
-------

* A whole sign-off run of both levels at one commit with SIGNOFF PASS at
  the top: s12 failed on the missing budget, and after the fix only the
  ``sdc`` check was run again (s13, PASS).
* The margins of R11 (+9.8 ps setup, +7.1 ps hold at the top) were not
  kept; the cause and the fix that remains are above, and both stand in
  ``signoff/pending``.
* A release run. The slice's own bench catches 24 of 30 mutants, below the
  bar of 26, as listed in ``signoff/pending``.
* The gate-level simulation of the slice bench, and a clean-clone run of
  CI for these commits (CI's parts ran inside the sign-off run's make).
