R01: first synthesis at full size, W = 16
=========================================

RTL of commit afb64b0 (the lane as first committed, W = 16); synthesis at the
SS corner, 0.952 ns, LVT, RVT and SLVT, registers kept, both levels at full
size.

================ ======== ========= ======== ===================================
level            cells    registers SLVT     synthesis estimate
================ ======== ========= ======== ===================================
attn_slice       87,412   15,017    29.4%    met by 2 ps
yorkton_attn     43,966   17,683    0.3%     met by 6 ps (slices as black boxes)
================ ======== ========= ======== ===================================

The slice is about three times the plan's estimate of 27,000. The report
splits it as the lane's sixteen update units (37,600 cells, mostly 36 x 16
multipliers and BF16 rounding), the bank's checksum generator (14,000), the
output check (5,800), the score datapath (4,900) and the output buffer
(3,200). The bank alone holds 5,145 registers: the key-sum accumulators, the
2,048-bit write-out register and the write buffers.

The same RTL synthesized at the other widths gave 64,439 cells (W = 8) and
51,835 (W = 4) for the slice. With the top the unit comes to 746,000,
562,000 or 462,000 cells. This run decided W = 4 (commit bf738a3), the width
nearest the expected 290,000 placed cells.

At W = 4 the slice missed 0.952 ns by 95 ps in the synthesis estimate, on the
BF16 rounding of the update units (27 levels with a 51-fanout decode) and on
the bank's row-sum adder. Both were pipelined in the RTL afterwards (R03).
