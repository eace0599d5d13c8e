R09: the frozen RTL through both levels, flat timing and sign-off
=================================================================

Commit b95d805 (the RTL frozen at fcf61dc), ``make -j 3 PNR_THREADS=8 all``
from scratch, then the project's own checks and ``signoff run`` at each
level. The slice's first run of this build lost its timing checks to a
stray kill of its OpenROAD sessions and was then ended by the machine
running out of memory, so a whole second run followed; the figures below
are that run's. The top's run was also ended for lack of memory.

Flow
----

========================== ================ ================
figure                     attn_slice       yorkton_attn
========================== ================ ================
cells synthesized          56,816           45,069
cells placed               61,236           68,879
cells after the tree       73,973           96,190
tree cells                 620              1,113
hold buffers               8,527            8,748
setup SS / FF, routed      +14.0 / +169.7   +31.6 / +222.6 ps
hold SS / FF, routed       +23.2 / +8.7     +6.4 / +1.4 ps
shift setup SS             +2,182           +3,391 ps
overflow, router DRC       0, 0             0, 0
wire                       420,571 um       2,402,503 um
SLVT share, routed         7.9%             7.0%
utilization, placed        60.6%            68.4% (with the slices)
========================== ================ ================

At the top, global route left -17.5 ps at SS on ``res_ready`` into
``u_collect.credits`` (eight repeaters from the east pin), which detailed
routing recovered: the routed top meets setup with +31.6 ps.

Flat timing and the bank paths
------------------------------

Both routed netlists, the top's SPEF and the slice's SPEF under each of the
eight instances, one mode and corner a session:

========== =========== ========== ========== ===========================
session    setup WNS   setup TNS  hold WNS   annotation
========== =========== ========== ========== ===========================
func SS    +14.0 ps    0          +6.4 ps    complete, 8 of 8 copies
func FF    +227.6 ps   0          +1.4 ps    complete
shift SS   +2,824 ps   0          +6.4 ps    complete
shift FF   +3,821 ps   0          +1.4 ps    complete
========== =========== ========== ========== ===========================

All 64 bank and lane pairs pass through exactly eight register edges with
no negative stage. Worst stage slacks over all pairs (ps):

======== ====== ====== ====== ====== ====== ====== ====== ======
stage    1      2      3      4      5      6      7      8
======== ====== ====== ====== ====== ====== ====== ====== ======
SS setup 254.9  122.4  188.1  184.9  344.8  185.1  330.9  173.8
FF hold  46.1   34.2   61.0   36.0   15.4   28.8   15.8   80.6
======== ====== ====== ====== ====== ====== ====== ====== ======

Scan shift
----------

Every chain passes at both levels: slice chains of 1,862 and 1,863 flops
(14,897 in all), top chains of 17,161 to 17,170 flops and the register
port's chain of 82 (137,382 in all, equal to the netlist's scan flops).
The first run read the outputs at the falling edge, where the slice's new
lockup latches open, and found every slice chain a cycle long; the bench
now reads them just ahead of the rising edge.

Sign-off
--------

Slice, ``signoff run signoff/attn_slice.toml -j 4 --record`` (the whole
run, after a first one of this build was ended by the machine running out
of memory). Passed, with their run times:

::

  PASS  lock, size, placement, design, structure, grid
  PASS  lvs          7 of 7         PASS  equiv        6 of 6
  PASS  crossings    4 of 4         PASS  parasitics   3 of 3
  PASS  electrical   13 of 13       PASS  slack        36 of 36
  PASS  corners      11 of 11       PASS  coverage     3 of 3
  PASS  power        3 of 3         PASS  macros       11 of 11
  PASS  rtl          7 of 7         PASS  ir           2 of 2
  PASS  bench        13 of 13       PASS  exceptions   3 of 3
  PASS  constrained  19 of 19       PASS  clocks       10 of 10
  PASS  sdc          20 of 20       PASS  routing      6 of 6
  PASS  gatesim      20 of 20       PASS  drc          3 of 3

IR drop: VDD 0.27% and VSS 0.29% of the supply (1.92 and 2.00 mV), against
0.5%, fed over the 23 M6 pin shapes of each net. The power figures rest on
the SRAMs' stated macro power and typical-only Liberty, so they are
estimates.

Failed: mutants, 1 of 2 items. The control mutants pass; of 30 general
mutants the bench caught 24 (80%, at least 85%), one was proved equivalent
and one set aside:

::

  survivor 6:  rtl/slice/attn_bank.sv:35: the value after 'if (!rst_n) begin' stuck at 1 (u_bank.read_value)
  survivor 8:  rtl/common/clock_gate.sv:9: a key-buffer entry gate's clk inverted at pin CLK
  survivor 11: rtl/lane/lane_score_check.sv:51: u_lane.u_score_check.held_job_first inverted
  survivor 25: rtl/lane/attn_lane.sv:91: bit 1 of a reset constant inverted (u_lane.key_beat)
  survivor 27: bit 0 of 'not' stuck at 1 (u_bank.g_buffer[0].u_value_buffer.occupied)
  survivor 28: bit 0 of a memory write address inverted (u_lane.u_step_queue.markers)

The top's mutant run, which draws over the same modules, passed (R04); this
draw at the slice level found these six. They stand in ``signoff/pending``
until the bench sees them. Verdict: SIGNOFF FAIL, 26 checks passed, mutants
failed, and frozen, antenna, rebuilt, levels, goals, faults and record not
applicable. The run wrote its figures to ``runs/signoff.csv`` (written by
the sign-off command's ``--record``), against which later runs are compared.

Top, ``signoff run signoff/yorkton_attn.toml -j 6``: the run was ended at 64
minutes by the machine running out of memory (its own process held 24 GB
beside two slice runs). Before that it passed lock, size, design,
structure, bench (14 of 14), coverage, equiv (6 of 6), rtl (6 of 6),
gatesim (20 of 20, from random starts and all ones) and mutants (2 of 2).
crossings failed on the three synchronizers in shift mode, where their
reset gates see ``test_mode`` through the reset bypass; with ``test_mode``
under ``gated_by`` a run of crossings alone passes 11 of 11. A second run of
the layout and timing checks alone (``--only placement,macros,grid,...``)
passed placement and had not finished the rest when this record was
written; the top's macros, grid, routing, antenna, power, ir, drc, lvs,
timing, levels, goals and record checks are therefore open.
