Yorkton-ATTN integration notes
==============================

Yorkton-ATTN reaches the NPU cluster as one hard block, ``yorkton_attn``,
which holds eight placed copies of the hardened slice ``attn_slice``
(``u_slice_0`` to ``u_slice_7``) around a spine of top-level logic. These
notes are for the team that places it in the cluster. The ports, registers
and reset behaviour are defined in the *Yorkton-ATTN interface*, and the
design itself in the *Yorkton-ATTN specification*.

The timing, power and IR drop figures here come from R17, the whole build
of commit 0c20b50 from a clean checkout: sign-off run s28 for the slice,
s29 for the top, and the project's own checks of that build. R17 laid the
top out again for the shift mode's reset constraints, on the same
floorplan, placement and scan chains. The slice's layout is the one of R13
to R16, so figures marked R13 (commit d9947ab, runs s14 to s17) still hold
for the slice, the floorplan and the chains. Later commits change no input
of either level's layout.

Views
-----

``make handoff`` builds the views under ``build/handoff/``.

=================================================== ===================================================== ===========================================
file                                                contents                                              made by
=================================================== ===================================================== ===========================================
``yorkton_attn/yorkton_attn.gds``                   the merged layout, holding the eight ``attn_slice``   the GDS merge of the routed top with the
                                                    instances                                             slice's GDS
``yorkton_attn/yorkton_attn.lef``                   the unit's abstract                                   the routed top
``yorkton_attn/yorkton_attn_SS.lib``, ``_TT.lib``,  timing views, each written in a session with that     the routed top on extracted wires
``_FF.lib``                                         one corner loaded
``yorkton_attn/yorkton_attn.v``                     the final netlist                                     the timing ECO stage
``yorkton_attn/yorkton_attn.spef``                  the top's parasitics                                  extraction of the routed top
``yorkton_attn/u_slice_0.spef`` to ``u_slice_7``    one file for each copy, all the same extraction,      extraction of the routed slice
                                                    since the copies are one hardened layout
``yorkton_attn/yorkton_attn.func.SS.sdc`` and the   the constraints of each mode and corner as timed,     the timing session of that mode and corner
other modes and corners                             with the reference register resolved
``attn_slice/attn_slice.gds``, ``.lef``             the slice's layout and abstract                       the routed slice and its abstract stage
``attn_slice/attn_slice_SS.lib``, ``_TT.lib``,      the slice's timing views, one corner a session        the slice's abstract stage
``_FF.lib``
``attn_slice/attn_slice.v``, ``attn_slice.spef``    the slice's final netlist and parasitics              the timing ECO stage and extraction
``attn_slice/attn_slice.func.SS.sdc`` and the       the slice's port budgets as constraints               the slice's timing session of that mode and
other modes and corners                                                                                   corner
``bank_paths.txt``                                  flat timing of the 64 bank and lane pairs through     flat timing
                                                    the eight register edges of the bank access
                                                    pipeline, at SS and FF
``port_budgets.rst``                                the slice port budget table below                     ``make port-budgets`` on the routed top
``MANIFEST.txt``                                    the list of the hand-off's files                      ``make handoff``
=================================================== ===================================================== ===========================================

The SRAM macros have no layout (see `SRAM model`_), so the GDS is not yet a
tape-out view.

Outline and pins
----------------

The unit is 939.168 x 375.57 um and the slice 224.532 x 126.63 um (run s15
and the slice's abstract). The specification derives both and places
the slices, the spine and the channels (*Floorplan*). Signal wires use M2 to
M7. M8 and M9 carry only the power mesh, and the supply pins are the M9
straps.

Each pin group sits on one edge, on M4 along the west and east edges and on
M5 along the north and south edges. The spans are the pin centres in the
routed layout of commit d9947ab, from the unit's lower left corner.

======= ===== ===================== =====================================================================
edge    layer span (um)             ports
======= ===== ===================== =====================================================================
west    M4    y 188.80 to 214.24    ``fill_valid``, ``fill_ready``, ``fill_data``, ``scan_in[7:0]``
east    M4    y 146.08 to 171.52    ``res_valid``, ``res_ready``, ``res_data``, ``scan_out[7:0]``
north   M5    x 464.99 to 472.57    ``reg_clk``, ``reg_rst_n`` and the other ``reg_*`` ports,
                                    ``scan_in[8]``, ``scan_out[8]``
south   M5    x 473.82 to 474.11    ``clk``, ``rst_n``, ``scan_en``, ``test_mode``
======= ===== ===================== =====================================================================

The north and south groups sit at the ends of the channel between the
second and third slice columns, through which their wires reach the spine.

Monitor keep-out
----------------

The cluster places its monitor in a keep-out of 40 x 40 um inside the
spine, from x = 293.056 to 333.056 um and y = 167.785 to 207.785 um. The
unit has a placement blockage there and routing blockages on M1 to M6, and
the floorplan check found no cell and no wire or supply shape on M1 to M6
inside it in the routed top (R13). M7 and the M8 and M9 mesh are not kept
out. The unit has no port or feed-through for the monitor, so its
connections to the cluster are left to the cluster and were not planned
here.

Power
-----

The unit takes its supply from the cluster's bump array straight onto its
M9 straps. The bumps are 16 um wide at 50 um per rail, with the VDD and VSS
rows staggered by 25 um, and each rail has 126 of them. The sign-off drop
analysis models each bump as ten feed points on the M9 straps under it.

=========== =============================== ================================================
layer       straps                          purpose
=========== =============================== ================================================
M9, M8      1.6 um wide, 8 um pitch         the mesh under the bumps, over the whole unit
M7          0.544 um wide, 10.8 um pitch    across the die, and over the slices a VSS strap
                                            on each slice's centre line with VDD straps
                                            2.7 um to either side, landing on the slices'
                                            M6 pins
M6, M5      0.288 and 0.12 um wide, 5.4 um  the spine's own cells
            pitch
=========== =============================== ================================================

The static IR drop budget of 3% a rail is split into 2.5% in the top, from
the bumps to the slices' M6 pins, and 0.5% in the slice, from those pins to
its cells. The top's analysis takes each slice as one
load fed at the middle of its M6 pin straps.

================================= ============== ============== ======
figure                            VDD            VSS            run
================================= ============== ============== ======
IR drop, top                      2.16%, 15.1 mV 1.74%, 12.2 mV s29
IR drop, slice                    0.27%, 1.9 mV  0.28%, 1.9 mV  s28
================================= ============== ============== ======

Both drops are static, of the 0.7 V supply, with ideal supplies at the
feed points. The top's worst point lies in ``u_slice_4``.

The unit draws 408.2 mW at TT on the bench's workload run (run s29), of
which 365.8 mW is the eight slices. The top's sign-off counts each slice at
the power of its own run (45.72 mW, s28), since the top sees the slice as a
macro. The slice's own run is the slice bench's workload run, which gives
one slice the top's workload (three back-to-back jobs of 1,024 positions)
at its ports. Within that, the slice's macro power of 28.6 mW is the sum of what
the fakeram Liberty gives for its five SRAMs (14.8 mW in the instance table
of the slice's run) and the figures of the slice's sign-off configuration (3.0 mW for
each ``fakeram_256x128`` and 1.8 mW for the ``fakeram_256x64``). The sign-off command adds both, so each SRAM counts
twice where the requirements count 3.0 and 1.8 mW a macro, and the power
and drop figures are pessimistic by 14.8 mW a slice (listed in the
sign-off's pending list). The activity comes from a simulation without cell
delays, so glitch power is left out. Power was not measured at SS or FF.

Clocks and timing
-----------------

``clk`` and ``reg_clk`` are asynchronous, and every crossing between them
lies inside the unit (specification, *Clocks and resets*). The table gives
each clock's mean arrival at the registers that it clocks, measured by
sign-off from the clock pin. The unit's port budgets count from this mean
arrival, so the cluster's clock tree should treat ``clk`` and ``reg_clk``
as sinks with this insertion delay at each corner. In the shift mode both
clocks run at 10 ns.

=========================== ======== ====== ====== ====== =====
clock                       period   SS     TT     FF     run
=========================== ======== ====== ====== ====== =====
``clk``                     952 ps   645 ps 476 ps 376 ps s29
``reg_clk``                 10 ns    248 ps 180 ps 141 ps s29
``clk`` inside the slice,   as above 274 ps 197 ps 154 ps s28
from its own pin
=========================== ======== ====== ====== ====== =====

============================ ============= ============= =====
margin                       setup (SS)    hold (FF)     run
============================ ============= ============= =====
top, functional mode         +46.2 ps      +9.9 ps       s29
top, shift mode              +3,282.4 ps   +9.9 ps       s29
slice, functional mode       +22.2 ps      +10.1 ps      s28
flat, functional mode        +8.3 ps       +9.6 ps       R17
flat, shift mode             +2,442.4 ps   +9.6 ps       R17
============================ ============= ============= =====

Flat timing reads both routed netlists with the slice's parasitics under
every copy. Its worst path is the output ``res_data[82]`` at +8.3 ps,
and the worst path of the top's own sign-off is the fill path's
``write_slot`` into its skid buffer at +46.2 ps. The two differ in their
reference: flat timing takes the mean clock arrival over
every register, the slices' included, while the top's own sign-off takes it
over the top's registers (specification, *Timing constraints*), so the
port budgets count from a different edge in each. The slice's
mean register latency from its clock pin is written beside each of its
timing views (``attn_slice_CORNER.latency``), since the Liberty view
carries no insertion delay.

Resets
------

``rst_n`` (core) and ``reg_rst_n`` (register port) are active low, assert
asynchronously and are released through two-stage synchronizers in the
unit. ``rst_n`` must last at least 32 ``clk`` cycles and ``reg_rst_n`` at
least 4 ``reg_clk`` cycles, and both clocks must run during either reset.
Either reset can be asserted alone at any time:

* ``rst_n`` alone clears the core. The job queue is empty afterwards,
  beats in flight are lost, and ``fill_ready`` and ``res_valid`` fall at
  once and stay low for at least 8 ``clk`` cycles after release. The fill
  stream must then start again with a new job after a new START. A register
  access in progress is acknowledged with read data 0 once the core has
  left reset.
* ``reg_rst_n`` alone clears the register side of the handshake. An access
  in progress is never acknowledged, a write takes effect whole or not at
  all, and jobs, streams and flags go on.

The interface, *Resets*, gives the full rules. In test mode ``test_mode``
bypasses the synchronizers, so ``rst_n`` and ``reg_rst_n`` reach the
registers behind them directly, as scan-controlled inputs (specification,
*Timing constraints*).

Scan
----

Scan shift runs with ``scan_en`` and ``test_mode`` at 1. Each core chain
enters on the west edge, passes chain k of every slice in turn, from
``u_slice_0`` to ``u_slice_7``, then its share of the top's ``clk`` flops,
and leaves on the east edge. The ``reg_clk`` flops have a ninth chain on
the north edge.

============ =========== ========== =========
chains       clock       scan flops polarity
============ =========== ========== =========
0, 2, 4, 6   ``clk``     17,161     inverting
1, 3, 5      ``clk``     17,162     true
7            ``clk``     17,170     true
8            ``reg_clk`` 82         true
============ =========== ========== =========

Within a slice, chains 0 to 6 hold 1,862 scan flops and chain 7 holds
1,863. Each slice chain ends in a lockup latch (``DLLx1_ASAP7_75t_R``)
that is transparent while ``clk`` is low, so the next slice or the top's
first flop of the chain may be clocked late. The top adds no lockup latch
of its own. The counts come from the stitching of the layout and agree
with the scan shift simulation of the routed netlists, which shifted
random bits through every chain of both levels and found every chain's
latency equal to its count of scan flops (R13, 137,382 scan flops at the
top). That simulation has no delays, so shift timing rests on the shift
mode's margins above.

The shift mode times ``scan_en``, ``test_mode``, ``rst_n`` and
``reg_rst_n`` against both clocks, each with 5 ns of input delay and with
hold, so the tester may drive them up to 5 ns after either clock's edge.
Two rules bind the test program:

* ``clk`` and ``reg_clk`` stay asynchronous in test mode. No chain crosses
  them, and paths between them have no hold check, so a pattern must mask
  every capture from one clock's registers into the other's.
* ``reg_rst_n`` drops ``reg_ack`` through one gate, and the shift mode gives
  that path two periods (specification, *Timing constraints*), so a pattern
  that changes ``reg_rst_n`` compares ``reg_ack`` no earlier than the next
  cycle.

Port budgets
------------

The unit's own port budgets are those of the interface (*Top ports*),
counted from the mean clock arrival at the unit's registers. The
constraints drive every input from a ``BUFx4_ASAP7_75t_R`` and load every
output with 5 fF, so the cluster should stay within that drive and load.

Inside the unit, each slice port group splits the core period between the
slice and the top according to where the top's end of the path lies. The
bank read port is driven by the scheduler near the die centre, up to about
450 um from the farthest slice, so the slice keeps about a third of the
period and leaves the rest to that wire. Every other group was planned
against a stage beside the slice and splits the period in half. The table
below shows where placement actually put those stages. The spine stages of
the link and the fill bus registers lie near the die centre, so those wires
are far longer than planned, and they still meet with the slack shown.

.. include:: port_budgets.rst

The slices' timing views are written in the functional mode, in which
``scan_en`` and ``test_mode`` are held at 0, so the top's own timing has
no check at those slice pins. Flat timing in the shift mode does time
them (R13). The constraints take as the reference of every port budget
the register nearest the mean clock arrival, chosen as they are read, so
a session must read them once its parasitics are known. Every stage of
the flow does so (R13); before, the flow chose on latencies without the
tree's wires and took 30 ps of slack that sign-off did not see (R12).

SRAM model
----------

The 40 SRAM macros (four ``fakeram_256x128`` and one ``fakeram_256x64`` in
each slice) come with a typical Liberty view only. The same view serves the
SS and FF corners with a derate of 10% either way on the macros' delays, in
place of the 5% that the cells get. Every figure that rests on those views
is an estimate: the slice's paths into and out of the macros (edges 1 to 3
of the bank access pipeline), the hold repair at the macro inputs, the
slice's timing views and with them the top's timing, and the SRAM share of
the power and the IR drop. The macros have only LEF views, so the GDS
holds them as cells without layout, and sign-off checked the slice's
layout around them as black boxes.

What was run
------------

=========================================== =====================================================
run                                         result
=========================================== =====================================================
s14, slice sign-off (R13, commit d9947ab)   SIGNOFF PASS, 28 checks
s15, top sign-off (R13, commit d9947ab)     SIGNOFF PASS, 29 checks
s16, slice release run (R13)                SIGNOFF FAIL on the mutant count alone, 24 of 30
                                            by the design's own bench (bar 26)
s17, top release run (R13)                  SIGNOFF FAIL on ``levels`` alone, which reads the
                                            slice's release verdict; 29 checks pass
R13's own checks                            flat timing in four sessions, the bank path report,
                                            the scan shift simulation of every chain, the
                                            four-state check, the survivor proofs, all passed
``make handoff`` (R13)                      every view above built, its check passed, and the
                                            check failed on a seven-instance GDS and a missing
                                            copy SPEF
port budget session (``make port-budgets``) the table above, on the routed layout of commit
                                            0c20b50 (R17)
s18, s19, sign-off by one ``make signoff``  SIGNOFF PASS at both levels, the same layouts and
(R14, commit 6ee866e)                       figures as R13, every own check passed
s20, slice release run (R14)                SIGNOFF FAIL on the mutant count alone, as s16
s21, slice sign-off (R15, commit 7c37e9d)   SIGNOFF PASS with the slice bench as the slice's
                                            own bench, 26 of 30 mutants, 44.81 mW
s23, slice release run (R15)                SIGNOFF PASS, 29 checks
s24, s25, sign-off by one ``make signoff``  SIGNOFF PASS at both levels, the same layouts as
(R16, commit ebb7730)                       R14, slice power from the top's workload at its
                                            ports (45.72 mW), every own check passed
s28, s29, sign-off by one ``make signoff``  SIGNOFF PASS at both levels, the slice's layout as
(R17, commit 0c20b50)                       before, the top laid out again for the shift
                                            mode's reset constraints, every own check passed
``make handoff`` (R17)                      every view above built again on R17's build, its
                                            check passed, and it failed on the same two bad
                                            inputs
s26, slice release run (R16)                SIGNOFF PASS, 29 checks
s27, top release run (R16)                  SIGNOFF PASS, 30 checks, record 18 of 18
=========================================== =====================================================

Not run or not measured:

* The hand-off views were checked for their contents (names, instances,
  a SPEF for each copy), not timed against each other or against flat
  timing. The top's timing views leave out path exceptions with
  ``-through`` or ``-to``, as the writer warns, so they may be tighter
  than the top's own timing.
* Power at SS and FF, glitch power, and any dynamic IR drop. The
  specification asks for static drop only, and no decap cells are placed.
* The SRAMs at any corner but typical, as above.
* Full DRC and LVS. The rule deck ran on a sample of windows (715 of the
  top's 3,572 in s29), and the kit has no LVS deck, so sign-off traced the
  metal to the cells' pins and extracted no devices.
* The release runs on R17's build. They last passed on R16's build of
  commit ebb7730, whose top had the earlier layout.
* The monitor's connections to the cluster.
