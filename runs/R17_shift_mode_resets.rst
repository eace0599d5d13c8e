R17: the shift mode times both resets on both clocks, with hold
================================================================

In test mode each reset synchronizer's bypass cell passes the raw reset to
the synchronous resets of the registers behind it. ``reg_rst_n`` reaches
every ``reg_clk`` register of the register port (``u_regs.u_bus_side``)
through ``u_reset.u_reg_sync``, and the ``clk`` registers ``u_req_sync``
and ``link_ack`` of ``u_regs.u_core_side`` through
``u_reset.u_reg_in_core_sync``. ``rst_n`` reaches the same ``reg_clk``
registers through ``u_reset.u_core_in_reg_sync``. The constraints up to
commit daace26 did not time these paths as the shift mode uses them:

* The shared constraints bounded every path from ``reg_rst_n`` to
  ``5000 + core_period`` with no clock latency and took its hold check away,
  for both modes. In the shift mode that is 15,000 ps, longer than the
  period, and no path from ``reg_rst_n`` had a hold check. The reason
  written beside it (the release is synchronized) holds only in ``func``.
* The shift mode gave ``rst_n`` an input delay on ``clk`` only, so its paths
  into the ``reg_clk`` registers were crossings, and the clock pair's hold
  exception removed their hold check.

Fix
---

Commit 10d7f67. In the shift mode both resets are scan-controlled inputs
with an input delay of 5,000 ps and a minimum of 0 on each clock
(``-add_delay`` for the second), like ``scan_en`` and ``test_mode``, so
every path from them has a hold check on its own clock. The ``reg_rst_n``
bound and its hold exception moved to the functional constraints, beside
``rst_n``'s. One path needs an exception in the shift mode: the gate from
``reg_rst_n`` to ``reg_ack``, which the reset's 5,000 ps input delay and
``reg_ack``'s 5,000 ps output delay leave no time in one period. It gets
two periods, with its hold still timed, and the integration notes (*Scan*)
state the rule that this rests on: a pattern compares ``reg_ack`` no
earlier than the cycle after it changes ``reg_rst_n``. No proof or
testbench assertion stands behind that rule, since it binds the test
program, which is not part of the project.

The other exceptions of the shared constraints are the bounds between
``clk`` and ``reg_clk`` with their hold exceptions. The clocks are
asynchronous in both modes, no scan chain crosses them, and after the fix
each test control and reset is timed with hold on its own clock too, so
they stay shared; their comment now says why for each mode. The slice's
shared constraints hold no exception, and its shift mode already timed
``rst_n`` with hold at its only clock.

Reports
-------

The flat timing sessions' path report gained two classes, ``reg_rst``
(from ``reg_rst_n``) and ``rst_reg`` (from ``rst_n`` into the ``reg_clk``
registers), with a count of the endpoints that each check times (commit
0c20b50). Before: the layout of commit daace26 (the same as R16's) with
its own constraints. After: this run's layout with the new constraints.

============================================ ============ ============
shift mode, flat timing                      before       after
============================================ ============ ============
``reg_rst``: endpoints with setup, with hold 50, 0        50, 50
``rst_reg``: endpoints with setup, with hold 41, 0        41, 41
``reg_rst`` to registers, setup required, SS 14,960.9 ps  9,973.1 ps
``reg_rst``, worst hold, SS                  none         +38.9 ps
``reg_rst``, worst hold, FF                  none         +14.7 ps
``rst_reg``, worst hold, SS                  none         +76.6 ps
``rst_reg``, worst hold, FF                  none         +31.6 ps
============================================ ============ ============

Before, shift SS (``paths_shift_SS.txt``)::

  setup, reg_rst, from reg_rst_n
      slack  required   arrival  startpoint  endpoint
     9910.5   10000.0      89.5  reg_rst_n   reg_ack
    14588.4   14960.9     372.5  reg_rst_n   u_regs.u_bus_side.reg_rdata[15]$_SDFF_PP0_/D
  hold, reg_rst, from reg_rst_n
    no timed path
  hold, rst_reg, from rst_n to the reg_clk registers
    no timed path

After, shift FF::

  hold, reg_rst, from reg_rst_n
      slack  required   arrival  startpoint  endpoint
       14.7     155.0     169.6  reg_rst_n   reg_ack
       85.0     427.2     512.2  reg_rst_n   u_reset.u_reg_in_core_sync.stage1$_DFF_PN0_/RESETN
      111.1     175.6     286.8  reg_rst_n   u_reset.u_reg_sync.stage1$_DFF_PN0_/RESETN
      136.5     409.1     545.6  reg_rst_n   u_regs.u_core_side.u_req_sync.stage1$_SDFF_PP0_/D
  hold, rst_reg, from rst_n to the reg_clk registers
       31.6     172.3     204.0  rst_n       u_reset.u_core_in_reg_sync.stage1$_DFF_PN0_/RESETN
      157.5     157.8     315.3  rst_n       u_regs.u_bus_side.link_req$_SDFFE_PP0P_/D

The new constraints on the old layout missed hold at the synchronizers'
clears: ``reg_rst_n`` into ``u_reset.u_reg_in_core_sync.stage1`` by
-51.2 ps at SS and -31.1 ps at FF, ``rst_n`` into
``u_reset.u_core_in_reg_sync.stage1`` by -6.6 ps and ``reg_rst_n`` into
``u_reset.u_reg_sync.stage1`` by -1.5 ps at FF. These flops' clocks lie
late in the ``clk`` and ``reg_clk`` trees, and the input delays count from
the mean. That layout was not taken further.

Layout
------

Every stage of the top reads both modes' constraints, so the top was laid
out again from its floorplan; the slice's inputs did not change, and its
layout came out the same. Placement is the same as R16's. The clock tree
stage's hold repair, which now sees the new checks, left 5,665 hold
buffers (R16: 5,686). From there global route's setup repair ended short
of its 20 ps margin, and its last pass sized every cell of the top
together: 27,359 buffers inserted and 42,223 cells resized, for the last
0.17% of the period. The routed top has 113,815 cells besides fill and
taps, against 82,108 in R16, and 17.5% of them are SLVT (R16: 15.6%).

One run left that last pass out at global route for the top alone
(``-skip_last_gasp``), so that the timing ECO stage would close the near
miss on the routed wires. Global route then ended at -59.3 ps setup at SS
with -5.8 ns total, far from the margin, and the run was stopped there.
The flow stays as it was.

======================== ============ ============
top, routed (flow)       R16          R17
======================== ============ ============
setup, SS                +23.5 ps     +34.1 ps
hold, FF                 +10.3 ps     +9.6 ps
shift setup, SS          +3,250.2 ps  +3,233.1 ps
cells, no fill or taps   82,108       113,815
wire length              2,377,762 um 2,389,072 um
ECO cells added          1,778        1,638
======================== ============ ============

The flow gave the same routed top with 4 and with 8 threads. The timing
ECO stage is a stage of the flow and ran on the new routes (1,638 cells
added); the project holds no ECO script or metal patch tied to an earlier
layout.

Sign-off
--------

A clean clone of commit 0c20b50 with an empty ``build/`` ran ``make -j2
signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=11 PNR_THREADS=8``, exit 0,
in 3 h 34 min (the CI run below and a partial timing run of the same
layout ran beside it for part of that time). The slice's layout, timing
and power came out as in R16.

===== ============ ========= =====================================================
run   level        kind      verdict
===== ============ ========= =====================================================
s28   attn_slice   sign-off  SIGNOFF PASS attn_slice: 28 passed; not applicable:
                             frozen, antenna, rebuilt, levels, faults, record
s29   yorkton_attn sign-off  SIGNOFF PASS yorkton_attn: 29 passed; not
                             applicable: frozen, antenna, rebuilt, faults, record
===== ============ ========= =====================================================

================================= ================ ================ ======
top figure                        R16 (s25)        R17 (s29)        note
================================= ================ ================ ======
setup, SS, functional             +28.2 ps         +46.2 ps
hold, FF                          +9.9 ps          +9.9 ps          both modes
setup, SS, shift                  +3,266.6 ps      +3,282.4 ps
timed endpoints                   102,576          102,576
under an exception                41,356           41,307
exceptions                        15               16
cell area                         13,282.4 um2     15,234.4 um2
power, TT                         406.3 mW         408.2 mW         365.8 mW slices
IR drop, VDD and VSS              2.16%, 1.74%     2.16%, 1.74%
wire length                       2,376,220 um     2,387,559 um
================================= ================ ================ ======

The exception check notes, as before, that the false path through the
slices' ``scan_out`` pins in the functional mode needs the project's own
proof (the equivalence check with ``scan_en`` at 0). It does not count the
shift mode's bound from ``reg_rst_n`` to ``reg_ack`` as a multicycle path,
but that bound gives the path two periods, so the integration notes' rule
stands in for a proof, as listed above.

Own checks, all passed in the same call: flat timing in four sessions, the
bank path report, the scan shift simulation of every chain with its
failure case, the four-state check with its failure case, the floorplan
and scan checks with their failure cases, the slack gate and the six
survivor proof jobs.

============================ ============ ============
flat timing                  R16          R17
============================ ============ ============
func, setup, SS              +1.2 ps      +8.3 ps
func, hold, FF               +10.3 ps     +9.6 ps
shift, setup, SS             +2,678.7 ps  +2,442.4 ps
shift, hold, FF              +10.3 ps     +9.6 ps
bank paths, worst setup, SS  +131.7 ps    +103.3 ps
bank paths, worst hold, FF   +17.1 ps     +17.7 ps
============================ ============ ============

The worst flat path is now the output ``res_data[82]`` (+8.3 ps); the
top's own worst is the fill path's ``write_slot`` into its skid buffer
(+46.2 ps). The slice port budget table of the integration notes was made
again on this layout (``make port-budgets``); every group keeps positive
slack, the least being 73.0 ps on the flags, results and ``res_pull``.

After the run, ``make handoff`` on the same build wrote every hand-off view
of both levels, and its check passed and failed on its two bad inputs (a
top GDS with seven slices, a manifest without ``u_slice_7.spef``).

CI: ``.ci/run`` on a clean clone of commit 0c20b50 with an empty
``HOME`` passed in 23 min 24 s.

Not run
-------

* The release runs (``make release``) on this build. They last passed on
  R16's build of commit ebb7730.
* A proof or testbench assertion of the test program's rule for
  ``reg_ack``, which the project has no test program to hold.
