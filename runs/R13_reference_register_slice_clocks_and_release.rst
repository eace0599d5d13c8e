R13: port budgets judged as sign-off judges them, the slices' clocks held at the top's mean, hand-off views and release runs
============================================================================================================================

R12 left the top's sign-off margins at +0.5 ps setup and +6.9 ps hold,
below R11's +9.8 and +7.1 ps, with the cause measured: the flow and
sign-off took different registers as the mean clock arrival that the port
budgets count from. This run found why they differ, fixed it in the flow,
fixed what it then showed, added the hand-off views and the release runs,
and made one whole run from a clean checkout (commit d9947ab).

The reference register was chosen without wires
-----------------------------------------------

The constraints pick, as they are read, the register whose clock arrival
lies nearest the mean, and every port delay counts from it. Each stage of
the flow read its constraints right after opening its database, before
it had parasitics, so the latencies that decided the choice left out the
tree's wires. On R12's routed top the mean at SS was 406 ps without them
and 695 ps with them, and the register chosen without them
(``u_collect.res_data[110]``) lay 30 ps ahead of the mean with them. The
flow thus counted 30 ps of slack on every input and output that sign-off,
which reads its constraints with the parasitics in place, did not. The
clock tree, global route and ECO stages now read the constraints again
once their parasitics are there (``read_constraints_again``), and make the
parasitics again for the loads that the constraints set. Nothing in the
constraints changed.

Judged against the right register, the flow found two things that R12's
layout had hidden:

* ``res_ready`` into the pull credits missed by 22 ps at global route. The
  credits, the grants and the pull request had been placed at the middle
  of the spine, 436 um from the pin, with six repeaters on the way. A
  placement region now keeps them at the east end of the spine beside the
  result pins, as ``fill_entry`` keeps the fill path at the west end, and
  the pull request crosses back in a whole cycle.
* Routing took 5 to 7 ps of hold back at FF at both levels (the slice fell
  to +2.9 ps at an SRAM data input, the top to +5.2 ps on scan inputs).
  The ECO stage now also repairs a level whose routed hold falls below a
  floor that the level sets (8 ps at both), and the top's tree stage
  repairs hold with 10 ps in hand, as the slice's does.

The slices' clocks
------------------

With the flow's references right, flat timing failed by 15.1 ps on the
result outputs (func SS). Flat timing reads the same constraints, but
there the mean runs over every register, and the slices' 119,216 lay 41
ps ahead of the top's 18,144 (606 against 647 ps at SS). The tree builder
had taken each slice's clock pin for a sink like any other, since the
slice's timing view carries no insertion delay. Each view session now
writes the slice's mean register latency from its clock pin beside the
view (250.4 ps at SS, 145.0 ps at FF, with no driver on the pin, as in the
top), and the top's tree stage buffers each slice's clock pin until its
registers lie within 10 ps of the top's mean or later: two or three BUFx4
a pin, taking the slices from -43.8 to -60.5 ps to -8.9 to +19.7 ps.
The paths across the slice boundary had room for it: at FF, hold into the
slices had at least +50 ps and setup out of them at least +196 ps.

Flow figures
------------

All builds ran with ``PNR_THREADS=8``. Try 1 read the constraints again
with the wires (not committed alone), try 2 added the credits' region and
the hold floor (commit b821df3), and try 3 the slices' clocks at the mean
(commit f3740f1).

=============================== ============= ============== ============== ==============
top, flow                       R12, 26beeef  try 1          try 2          try 3
=============================== ============= ============== ============== ==============
after the tree, setup SS        +12.1 ps      -106.7 ps      +4.2 ps        +4.3 ps
global route, setup SS          +23.1 ps      -22.0 ps       +21.4 ps       +14.9 ps
detailed route, setup / hold    +17.6 / +6.0  +1.3 / +7.3    +15.4 / +5.2   +3.8 / +7.5
timing ECO                      nothing       nothing        1,550 cells    1,778 cells,
                                                                            3,826 nets
routed, setup SS / hold FF      +17.6 / +6.0  +1.3 / +7.3    +20.7 / +8.1   +23.5 / +10.3
flat timing, func SS            +14.0 ps      not run        -15.1 ps       +1.2 ps
=============================== ============= ============== ============== ==============

The slice's layout changed once, with the reference read again and the
hold floor: routed +17.4 ps setup at SS and +2.9 ps hold at FF before its
ECO, +17.4 and +10.4 ps after it (1,376 cells, 3,400 nets), against +14.0
and +8.7 ps in R12.

Sign-off's ``--only slack,clocks,electrical`` on try 2's top
read +29.3 ps setup at SS and +9.7 ps hold at FF, where the flow read
+20.7 and +8.1 ps, so the flow now errs on the safe side.

The build of commit d9947ab from a clean checkout repeated these layouts
exactly: both levels' routed summaries are the same, line for line, as
those of the working build of f3740f1.

The whole run
-------------

The build of commit d9947ab was made in a fresh clone with an empty
``build/``, with ``PNR_THREADS=8``. The make call was ``make -k
signoff-slice release-top own-checks handoff`` with ``--record`` on both
sign-off runs. The sign-off command refuses ``--record`` in a release run
(``SIGNOFF ERROR: CI and releases compare figures with the record; write it
in a run of your own``), so that target stopped at once and the rest went
on. The top's run with ``--record`` was then made by the command of ``make
signoff-top``, and after it ``make release-top``; the slice's release run
(``make release-slice``) ran beside the top's. Every run used that one
build. ``make release`` passes no ``--record`` unless asked, as it must.

===== ============ ========= =====================================================
run   level        kind      verdict
===== ============ ========= =====================================================
s14   attn_slice   sign-off  SIGNOFF PASS attn_slice: 28 passed; not applicable:
                             frozen, antenna, rebuilt, levels, faults, record
s15   yorkton_attn sign-off  SIGNOFF PASS yorkton_attn: 29 passed; not applicable:
                             frozen, antenna, rebuilt, faults, record
s16   attn_slice   release   SIGNOFF FAIL attn_slice (not signed off): 28 passed;
                             failed: mutants
s17   yorkton_attn release   SIGNOFF FAIL yorkton_attn (not signed off): 29
                             passed; failed: levels
===== ============ ========= =====================================================

s16 fails on the slice's mutant count alone: ``80 % (at least 85), 24 of
30 caught``, the count that R12 foresaw, with the same six survivors (6,
8, 11, 25, 27 and 28). Its record check passed against s14's figures (17
of 17 items). s17 fails only on ``levels``: ``attn_slice: .../release/
attn_slice/report.json says FAIL``, that is, on s16; its record check
passed against s15's figures (18 of 18 items). The Makefile's
``release-top`` had guarded only for the slice's normal run; it now
depends on ``release-slice``, whose verdict the top's run reads.

================================ ============ ============ ============
sign-off figure                  R12          R13          run
================================ ============ ============ ============
top setup, func SS               +0.5 ps      +28.2 ps     s15
top hold, func FF                +6.9 ps      +9.9 ps      s15
slice setup, func SS             +20.6 ps     +22.2 ps     s14
slice hold, func FF              +8.6 ps      +10.1 ps     s14
top IR drop VDD / VSS            2.21 / 1.78% 2.21 / 1.78% s15
slice IR drop VDD / VSS          0.27 / 0.29% 0.27 / 0.28% s14
top power, TT workload           415.2 mW     414.4 mW     s15
clk mean arrival SS, top         699 ps       649 ps       s15
top placed cells                 83,488       82,108       s15
top wire                         2,367,365 um 2,376,219 um s15
top mutants, control             28/30, 15/20 28/30, 15/20 s15
================================ ============ ============ ============

The worst paths at sign-off::

  s15 func SS  setup  +28.2 ps  fill_valid -> u_fill.write_slot
                      +30.5 ps  res_ready -> u_collect.credits[4]
  s15 func FF  hold    +9.9 ps  g_spine[3].u_spine.lane_data[73] -> g_spine[3].u_spine.bank_data[62]
  s14 func SS  setup  +22.2 ps  rst_n -> u_lane.u_score_check.tolerance[26]
  s14 func FF  hold   +10.1 ps  u_lane.u_score_check.term_entry[2] -> term_entry[0]

R12's margins to keep were +9.8 ps setup and +7.1 ps hold at the top; both
are kept, and the pending row for them is gone.

Own checks of the same build, all passed: flat timing (func SS +1.2 /
+20.8 ps, func FF +227.4 / +10.3 ps, shift SS +2,678.7 / +20.8 ps, shift
FF +3,754.5 / +10.3 ps), the bank path report (64 pairs at 8 edges, worst
stage +131.7 ps setup at SS and +17.1 ps hold at FF; excerpt in
``R13_bank_paths.rst``), the failure cases of flat timing, the scan shift
simulation of every chain at both levels (137,382 scan flops at the top),
the four-state check, the floorplan and scan checks with their failure
cases, the routed slack gate and the four survivor proofs with their
lemmas. Flat timing's setup margin is thin: the slices' registers now
lie at or after the top's mean (up to +19.7 ps, since each clock buffer
moves a pin by about 30 ps), so the flat mean is later than the top's and
the inputs have less time there than at sign-off.

Hand-off views
--------------

``make handoff`` built both levels' views on the same build (14 slice
files, 21 top files, 1.6 GB) and checked them::

  PASS handoff: attn_slice and yorkton_attn views, eight slice instances, bank path tables at SS and FF
  caught a top GDS with seven slice instances: yorkton_attn: GDS holds 7 attn_slice instances, expected 8
  caught a manifest without u_slice_7.spef: yorkton_attn: view u_slice_7.spef is not in the manifest

The top's timing views are written one corner a session without port
drivers, like the slice's; the writer warns that it leaves out path
exceptions with ``-through`` or ``-to``, so those views may be tighter than
the top's own timing. The views were not timed against flat timing.

Not done or unchecked
---------------------

* The release bar on the slice's mutants stays missed (pending row
  ``attn_slice.release.mutants``).
* The sign-off command adds the locked SRAM powers to the SRAM Liberty's
  own, so power and drop count each SRAM twice (pending row
  ``attn_slice.macro_power``); the figures are pessimistic.
* The exception count was not re-derived: the top still counts 41,356 of
  102,576 endpoints under an exception (s15), as in R12.
* CI's test command ran on a clean clone of commit fa86dfc with an empty
  ``HOME`` and passed (about 34 minutes beside the sign-off runs).
