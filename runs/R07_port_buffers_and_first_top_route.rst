R07: port buffers, SRAM clock buffers and the first routed top
==============================================================

Commit 2606bdd, ``make -j 3 PNR_THREADS=8 all`` from the synthesized
netlists, so both levels went through the whole flow to GDS.

Slice
-----

R06 left two electrical misses in the slice. The port rule failed because
the flow never buffered the slice's ports. ``flow/place.tcl`` now runs
``buffer_ports`` on every input but the clock and on every output. Repair
removed two of those buffers again in the first try (``rd_val_index[1]`` and
``[2]`` met an AND2 straight from the pin), so the port nets are now set
``dont_touch`` right after ``buffer_ports``.

The clock slew miss was not where R06 put it. With TT libraries and
extracted wires, the 19 clock pins over 55 ps all sat on two leaf nets that
also carried SRAM clock pins: a BUFx3 leaf with eight flops and two SRAMs
(25 fF each) gave 160 ps, the other one 87 ps. The SRAM pins were hung on
the nearest ungated leaf in R05, which loaded those leaves with about 50 fF
more than the tree builder had sized them for. Each SRAM now gets a BUFx6f
of its own beside its pin, driven from the net that feeds the nearest leaf
buffer, so it sits at the leaves' depth. Hold repair in the slice now keeps
10 ps in hand, since flat timing costs a block 4 to 6 ps of hold.

======================= ================== ==================
slice, routed           R06                R07
======================= ================== ==================
setup SS / FF           +15.2 / +157.5 ps  +29.2 / +185.6 ps
hold SS / FF            +3.0 / +4.5 ps     +21.3 / +6.8 ps
cells after the tree    73,476             72,825
hold buffers            8,855              7,299
wire                    418,281 um         414,250 um
router violations       0                  0
======================= ================== ==================

The sign-off run of this slice (R08) passes ``electrical``, and both
pending rows were removed.

Top
---

The top routed for the first time in the flow, with the slice views written
from this slice one corner a session. No overflow and no router violation,
but setup missed at SS:

======================= ============ ============ ============
top                     CTS          global route routed
======================= ============ ============ ============
setup SS                -63.0 ps     -44.3 ps     -39.2 ps
setup FF                -0.0 ps      -0.0 ps      +8.8 ps
hold SS / FF            +19.7 / +6.6 +16.4 / +6.2 +14.6 / +4.3 ps
shift mode, setup SS    +3,327 ps    +3,252 ps    +3,466 ps
======================= ============ ============ ============

The shift mode now passes: R06's top trial had missed by 5 ns because the
test controls' 5,000 ps input delays counted into a 952 ps crossing bound,
and the crossing and reset bounds now take the mode's core period.

All the failing paths ran from ``fill_valid`` into the fill path's
registers (``u_fill.skid_count``, ``fill_ready``, ``write_slot``,
``accepted``):

::

  clock network delay (propagated)   770.2   launch, the reference pin's late arrival
  input external delay               430.0
  eight repeaters from the west pin  ~270
  capture clock network delay        646.7   early arrival, no CRPR against a port
  slack                              -63.0

The port budgets count from the registers' mean arrival (770 ps at the top,
where the tree is balanced against the slices' insertion). Against a port
there is no common path, so the 5% derate on that insertion costs about
124 ps of the 522 ps that the input delay leaves. The fill path's registers
had been placed at x = 420 um, in the middle of the die, 420 um from their
pins. A placement region now holds the registers named ``u_fill.*`` (904)
at the west end of the spine, 40 um wide; their outputs reach the fill bus
stage in a whole register-to-register cycle. The next run (R08) shows the
effect.

The top's databases of this run are kept aside as the first routed top;
their figures are the ones above.
