R02: first placement of both levels, W = 16
===========================================

Commit 49854f8; flow to placement with scan swapped and stitched, timing
repair at the SS corner; 4 threads.

============= ========= ======== ====== ====== ========= ============= ==========
level         synth     placed   growth util   WNS (ps)  TNS (ps)      overflow
============= ========= ======== ====== ====== ========= ============= ==========
attn_slice    87,407    95,488   +9.2%  61.3%  +34.7     0             none (peak 129%)
yorkton_attn  43,958    68,098   +55%   70.4%  -53.8     -153.8        none (peak 118%)
============= ========= ======== ====== ====== ========= ============= ==========

The slice needed a 243.8 x 142.0 um die at 62% instead of the plan's
193 x 102, and the top grew to 1016.1 x 406.4 um (2.500:1). The growth of the
top is repeaters on the long spine wires.

The top's failing paths ran from the single mid-spine fill-bus register
(``u_fill_stage.fill_data``) to the east slices (``u_slice_3``, ``u_slice_4``)
over about 800 um. Fix: a second fill-bus register beside each pair of slice
columns (commit a687298), which keeps every slice at the same fill latency.

Both levels passed the floorplan check (utilization, outline, keep-out, pin
sides and strip, macro orientation, routing layers, supply pins, eight
balanced chains per slice and the top's chains through all slices). The check
failed, as it must, on a copy of the top with ``fill_data[0]`` moved to the
east edge.

With slices of 95,000 placed cells the unit would be about 830,000 placed
cells, which confirmed the move to W = 4.
