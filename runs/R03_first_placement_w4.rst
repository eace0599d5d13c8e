R03: both levels placed at W = 4
================================

Commit b5e5f99; synthesis, floorplan, power grid, scan swap, global
placement, scan stitching, timing repair and detailed placement at both
levels, 4 threads; ``make all`` took about five minutes.

============= ========= ======== ====== ====== ========= ======== ==========
level         synth     placed   growth util   WNS (ps)  TNS (ps) overflow
============= ========= ======== ====== ====== ========= ======== ==========
attn_slice    56,816    60,227   +6.0%  60.3%  +16.5     0        none
yorkton_attn  45,099    69,761   +54.7% 68.4%  +40.1     0        none
============= ========= ======== ====== ====== ========= ======== ==========

Slack is setup at the SS corner with ideal clocks, 5% derates and 30 ps
uncertainty, before the clock tree. SLVT is 5.7% of the slice's placed
cells and 3.8% of the top's. The slice is 224.5 x 126.6 um, the die
939.2 x 375.6 um (2.500:1, 0.353 mm2), with eight scan chains of 1,862 to
1,863 flops in each slice and top chains of 2,267 to 2,268 own flops running
through all eight slices.

The first W = 4 run (commit ac7c413) reused the outline sized for W = 16 and
placed the slice at 49.5%, which the floorplan check failed against its
62 +- 3% target. The slice is now sized from the W = 4 placed area plus 3%
for the clock tree and hold buffers still to come.

Before the placement the slice had missed 0.952 ns by 95 ps in synthesis on
the BF16 rounding and the bank's row sums (R01). After they were pipelined
(commit ac7c413) synthesis met the clock by 6 ps at 56,821 cells (+9.6%), and
placement repair left +16.5 ps.

The fill-bus column stages of commit a687298 removed the top's 54 ps miss
of R02; the top now meets setup by 40.1 ps at placement.

Equivalence: both placed netlists, with scan and repair buffers, were proved
equal to the RTL (scan_en and test_mode held at 0).

Not run: clock trees, routing, hold, parasitics, the full sign-off run.
