Yorkton-ATTN specification
==========================

Yorkton-ATTN computes grouped-query attention for one NPU cluster. Eight query
heads of 64 FP8 (E4M3) elements each run against one shared key/value head of
up to 1,024 positions. Each head's output is 64 BF16 elements. Every score and
every output is checked against checksums that are computed independently from
the keys and values as they are written, so a fault in a memory, in the spine
or in a lane's arithmetic is flagged per tile.

The unit is built in ASAP7 for a core clock of 1.05 GHz (0.952 ns) at the SS
corner, 0.63 V and 100 C. It has two levels:

* ``yorkton_attn``, the top, holds the fill path, the scheduler, the crossbar,
  result collection and the register port.
* ``attn_slice``, a hardened partition placed eight times (``u_slice_0`` to
  ``u_slice_7``). Slice n holds lane n, which computes head n, and bank n,
  which stores every eighth position.

Ports, registers and beat formats are in the interface document
(*Yorkton-ATTN interface*). This document describes how the unit works and
fixes every number that the reference model and the testbench rely on.

Sizing parameter
----------------

``LANE_WIDTH`` (W) is the number of elements a lane multiplies per cycle. The
RTL accepts 4, 8 and 16. A step, the time a lane spends on one position, is
S = 64/W cycles. The crossbar, the fill bus and the macros keep their widths at
every W.

The first synthesis at each width gives the counts in `Cell counts and the
choice of W`_; W = 4 is the setting that brings the whole unit nearest
290,000 placed cells.

Operation
---------

Software writes the context length L (1 to 1,024), the two tolerances, the
error-injection setting and the interrupt enables, then writes START. START
copies the staged job registers into a four-entry job queue, so up to four
jobs can be queued or running. The fill stream then carries each queued job in
order: 16 query beats (head h in beats 2h and 2h+1, dimensions 0 to 31 first),
then L positions of four beats each (key dimensions 0 to 31, key 32 to 63,
value 0 to 31, value 32 to 63).

Positions and tile groups
~~~~~~~~~~~~~~~~~~~~~~~~~

Position p of a job goes to bank p mod 8. Each bank holds 128 local entries,
arranged as eight tiles of 16 entries. A tile group is tile t of all eight
banks, which is 128 consecutive positions. The banks form a ring of eight
tile-group slots. Each job starts in the slot after the previous job's last
one, modulo 8, so a short job never overwrites entries that the job before it
is still reading. For a job whose first slot is B, position p is stored at

* bank ``b = p mod 8``
* local index ``i = (16*B + floor(p/8)) mod 128``, tile ``floor(i/16)``,
  entry ``i mod 16``.

The job-relative group of position p is ``floor(p/128)``; a job uses
``G = ceil(L/128)`` slots.

Streaming rule
~~~~~~~~~~~~~~

Fill and compute overlap. Slots are numbered globally (job after job), and the
fill path may write global group g only while ``g <= c + 2``, where c is the
global group that compute is working on (or will start next). c moves on as
the scheduler issues the group's last key step, so fill may write group c + 3
during that step. So fill runs at most two tile groups ahead of compute. A
beat is also held back, if it is a query beat, while the lanes still hold the
previous job's query in their second query register (the lanes take it at the
start of that job's compute). ``fill_ready`` is low while the job queue holds
no job that still needs fill data.

The fill path holds up to two accepted beats that it may not yet write, so
``fill_ready`` falls two beats after the first beat held back. With
``fill_valid`` always high at W = 4, for example, the first run of accepted
beats is 1,554: the 16 query beats, three groups of 512 and two beats of the
fourth group. Each later run ends two beats into a group, and two query beats
of the next job can be taken while the lanes still hold the previous job's
query.

Compute of a tile group starts when every position of the group has been
accepted, or when the job's last position has been accepted, and at least
12 cycles have passed since that beat was accepted. The margin covers the fill
bus and the banks' write buffers.

Schedule
~~~~~~~~

For a job, the scheduler runs ``128*G`` key steps, whole tile groups, so every
tile's checksums reach every lane. In key step s (0 to 128G - 1), bank b reads
its entry for job position ``8*floor(s/8) + b`` and the crossbar sends it to
lane ``(b + s) mod 8``. Every bank serves a different lane in every step, and
lane n sees positions 8k to 8k+7 in steps 8k to 8k+7. A position at or past L
is invalid: the lane holds its running state through it and leaves it out of
the tile's score sum.

After the job's last key step the scheduler inserts one empty step, the
normalization step, before the next job's first key step.

Value reads follow the key reads by exactly VLAG = 8 steps: the value stream is
the key stream, including its empty steps, delayed by 8 steps, with the same
(delayed) rotation. Since 8 is a multiple of the rotation period, a value and
the key of the same step come from the same bank to the same lane. The delay
gives the lane time to finish the score and the exponential before the values
of that position arrive, so the lane needs no value buffer.

Within a step, the link from a bank to a lane carries four beats. Beat k is in
cycle ``k*S/4`` of the step. It holds key word k (dimensions 16k to 16k+15) of
the key-step position, value word k of the value-step position, and 32 bits of
that key-step position's checksum word (see `Checksum tiles`_).

At W = 16 a step is 4 cycles and a full context is 4,096 key cycles plus the
normalization step, 4,100 cycles. The fill stream needs 16 + 4*1,024 = 4,112
beats a job, so in a sustained run the fill stream sets the rate at 4,112
cycles a job; compute waits for fill. Below W = 16 compute sets the rate and
``fill_ready`` falls for part of each job.

End of a job
~~~~~~~~~~~~

The value stream's normalization step comes eight steps after the key side's.
In it, each lane divides its 64 output accumulators by its running sum,
rounds them to BF16 and moves them into its output buffer, and clears its
accumulators for the next job. Result collection then gathers 32 bits from
each lane per beat. The result stream carries 32 beats per job, and beat k
holds dimensions 2k and 2k+1 of every head.

The scheduler does not issue the first key step of a job's last tile group
until every lane's output buffer is empty and no normalization step is on its
way to the lanes. Without this rule a stalled result stream would let the next
job overwrite outputs that have not been sent. The rule then stalls the fill
stream through the streaming rule.

A job is done when its 32nd result beat has been accepted. That sets
IRQ_STATUS.DONE and frees its job-queue entry.

Bank access pipeline
--------------------

Every bank reaches its consuming lane in exactly eight cycles, so the rotation
stays in lockstep. The farthest bank sets the stage placement, and the nearer
banks keep the same register count.

==== ============================================ =====
edge register                                     level
==== ============================================ =====
0    issue register in the scheduler              top
1    bank address port register                   slice
2    SRAM address capture                         macro
3    bank read-data port register                 slice
4    spine stage near the source slice            top
5    crossbar input register                      top
6    crossbar output register                     top
7    spine stage near the destination slice       top
8    lane input register                          slice
==== ============================================ =====

The lane control word (validity, bank, entry, job and group markers) leaves
the scheduler at edge 0 and reaches the lane input register at edge 8 through
its own pipeline. A top-level assertion tags each issued read and checks that
its data is in the right lane's input register exactly eight cycles later, in
every bank and lane.

Units
-----

Bank
~~~~

Two ``fakeram_256x128`` macros hold keys and two hold values. A position's 64
keys are four 128-bit words. Word w is stored in macro ``w mod 2`` of the pair
at address ``{i, floor(w/2)}`` (local index i in bits 7 to 1). A 256-bit fill
beat therefore writes one word into each macro of a pair in one cycle. The
``fakeram_256x64`` holds the checksum tiles.

Reads are issued by the scheduler. At W = 16 each macro of a pair is read
every other cycle. Fill writes arrive at the same time, so each macro has a
two-entry write buffer, and a buffered word is written in a cycle in which the
macro is not read. Fill never writes a slot that is being read, so a read never
needs data from the write buffer.

The macro's read data is undefined when its enable is low, so the bank's
read-data port register loads only in a cycle that follows a read, and holds
otherwise.

For error injection the bank flips one bit of its read data as it loads the
read-data port register, when the scheduler marks that read (see
*Error injection* in the interface document).

Checksum tiles
~~~~~~~~~~~~~~

For each tile the checksum generator stores 64 key sums and 16 value row sums,
computed from the write data as it arrives:

* ``KS[d] = sum of K_d`` over the tile's positions written in this job, as a
  24-bit two's-complement integer in units of 2^-9.
* ``VS_j = sum over d of V_d`` for entry j, as a 32-bit two's-complement
  integer in units of 2^-9. The sums need 25 bits, and the lane uses all
  32, so a flip of bits 25 to 31 is flagged too.

An E4M3 value is a multiple of 2^-9 below 2^9 in magnitude, so both sums are
exact. Entry j of the tile has a 128-bit checksum word at macro addresses
``{i, 0}`` (bits 63 to 0) and ``{i, 1}`` (bits 127 to 64):

============ ================
bits         field
============ ================
31 to 0      VS_j
55 to 32     KS[4j]
79 to 56     KS[4j+1]
103 to 80    KS[4j+2]
127 to 104   KS[4j+3]
============ ================

Link beat k carries bits 32k+31 to 32k of the word. So every visit of a lane
to entry j brings VS_j, which the value side needs, and four key sums, which
the score check needs at the end of the tile.

A tile is closed when its 16th entry is written, or when the fill path sends a
close at the end of a job whose last group is partial. A close writes all 32
words of the tile: key sums over the positions written (zero for an empty
tile) and VS_j of zero for entries not written. The key sums of a tile are
final only at its close, so the generator copies its sums into a 2,048-bit
write-out register at the close and writes the 32 words from there during
idle cycles of the checksum macro, in address order, while the next tile
accumulates. VS_j of the next tile goes straight into the write-out register,
whose word for entry j has always been written out by then.

Lane
~~~~

The lane holds its head's 64-element query in the active query register, and
the next job's query in the second query register, which the fill path loads.
At a job's first key step the lane copies the second register into the active
one.

Per cycle the lane multiplies W query elements by W key elements and adds the
products exactly. After S cycles it has the raw score of the position. The
update of the running state, once per position, is described in `Arithmetic`_.

The running maximum m needs only a compare per position. The exponential
depends on m but not on the accumulators, so it is computed in a feed-forward
pipeline, and the results p and alpha of each key step go into an eight-step
queue with the value row sum VS_j and the position's markers. The running sum
l is updated on the key side, since it does not need the value.

The output accumulators o[d] and the predicted output checksum c are updated
on the value side, when the position's value beats arrive. Each recurrence is
updated once per step, so the update is built as a pipeline of S stages whose
accumulators circulate through it: at W = 16 there are 16 update units, each
serving four accumulators, one per cycle. No multicycle path is needed.

In the value stream's normalization step each unit multiplies its
accumulators by the reciprocal of l (computed by a serial divider on the key
side while the value side finishes), rounds to BF16 and writes the output
buffer. The same multipliers serve the update and the normalization.

Checks
~~~~~~

The score check compares, for each tile of each bank, the exact sum of the
tile's valid scores with the exact product of the query and the tile's key
sums, and flags that lane, bank and job-relative group. A tile with no valid
position is not checked. The lane keeps one running difference for each of
the eight banks, since the tiles of a group are visited interleaved.

The output check compares, at the end of each tile group on the value side,
the sum over dimensions of o with c, and flags that lane and group. After each
output check c is loaded with the sum just formed, so each check covers only
its own group's increment, and a single fault is flagged once.

Flags are collected at the top into sticky bitmaps (interface document,
*Registers*).

Top
~~~

The fill path at the west end of the spine accepts the fill stream. It frames
jobs from the job queue, works out each position's bank and index, and
broadcasts query beats and bank writes on a 256-bit fill bus to every slice's
fill port, because the crossbar links are busy during compute. The fill bus
has a register at the middle of the spine and one beside each pair of slice
columns, so every slice sees a beat the same number of cycles after it was
accepted. It sends the
tile closes at the end of a job and tells the scheduler when each group is
complete.

The scheduler near the die centre issues bank reads, the crossbar select and
the lane control words, and tracks how far fill is ahead.

The crossbar is an 8 x 8 switch of 288 bits per bank (128 key, 128 value, 32
checksum), with registered inputs and outputs.

Result collection at the east end holds a 16-entry FIFO of 256-bit beats.
Each lane announces a loaded output buffer with a pulse, which grants the
collection 32 pulls. It asks all lanes for their next word with one pull, and
counts pulls in flight,
so the FIFO never overflows and ``res_ready`` can fall in any beat without
loss. Sixteen entries cover the round trip to the farthest lane (about eight
cycles) with margin.

The register block runs on ``reg_clk`` and reaches the core registers through
a four-phase handshake with held data (`Clocks and resets`_).

Arithmetic
----------

The reference model matches every rule in this section bit for bit.

Formats
~~~~~~~

E4M3: sign s, exponent e (4 bits, bias 7), mantissa m (3 bits), no
infinity. The codes 0x7F and 0xFF are NaN. Every datapath, including the
checksum generator, reads NaN as zero, and the fill path sets STATUS.NAN_SEEN.

Each E4M3 value x is used as the integer ``X = x * 2^9``:

* ``e >= 1``: ``X = (-1)^s * (8 + m) * 2^(e-1)``
* ``e = 0``: ``X = (-1)^s * m``

so ``|X| <= 229,376`` (448).

Score
~~~~~

The raw score of a position is ``R = sum over d of Q_d * K_d``, exact, in
units of 2^-18 (43-bit two's complement). The scaled score is
``x = R / 8``; in hardware this is R read in units of 2^-21, so no bits are
lost.

Exponential
~~~~~~~~~~~

``E(D)`` for a non-negative difference D in units of 2^-21 (the result is
``exp(-D * 2^-21)`` in units of 2^-15):

1. If ``D >= 16 * 2^21`` the result is 0.
2. ``Dq = floor(D / 2^11)`` (units of 2^-10, 14 bits).
3. ``Y = Dq * 1477`` (1477 is log2(e) in units of 2^-10).
4. ``n = floor(Y / 2^20)``, ``f = floor(Y / 2^10) mod 1024``,
   ``j = floor(f / 32)``, ``r = f mod 32``.
5. ``T[j] = round(65536 * 2^(-j/32))`` for j = 0 to 32 (T[0] = 65536,
   T[32] = 32768), rounding half up.
6. ``mant = T[j] - floor((T[j] - T[j+1]) * r / 32)``.
7. ``E = floor(mant / 2^(n+1))``.

E(0) is 32,768, which is 1.0.

Running state
~~~~~~~~~~~~~

Per lane and job: m (a 43-bit integer in units of 2^-21, or empty), l
(unsigned, units of 2^-15, 26 bits), o[0..63] (two's complement, units of
2^-16, 36 bits), c (two's complement, units of 2^-16, 42 bits). At the start
of a job m is empty and l, o and c are zero.

For each valid position, with x its scaled score, V_d its values and VS its
value row sum from the checksum tile:

* If m is empty: ``m = x``, ``alpha = 0``, ``p = 32768``.
* Else if ``x > m``: ``alpha = E(x - m)``, ``p = 32768``, ``m = x``.
* Else: ``alpha = 32768``, ``p = E(m - x)``.

Then

* ``l = floor(l * alpha / 2^15) + p``
* ``o[d] = floor(o[d] * alpha / 2^15) + floor(p * V_d / 2^8)``
* ``c = floor(c * alpha / 2^15) + floor(p * VS / 2^8)``

where floor rounds toward minus infinity (an arithmetic shift). An invalid
position changes nothing.

Checks
~~~~~~

Score check, per lane and per tile with at least one valid position:
``Dscore = sum over the tile's valid positions of R - sum over d of Q_d * KS[d]``
(units of 2^-18). The tile is flagged when ``|Dscore| > TOL_SCORE``.

Output check, per lane at the end of each tile group, after the group's last
update: ``Osum = sum over d of o[d]``. The group is flagged when
``|Osum - c| > TOL_OUT`` (units of 2^-16). Whether flagged or not, c is then
set to Osum. Both tolerances are unsigned.

The score check uses the key sums of every entry of a tile, valid or not,
since entry j's checksum word is the only carrier of KS[4j] to KS[4j+3]. A
corrupted key sum past L is therefore flagged in any tile that holds a valid
position.

The checks are exact for the score and bounded for the output: the
accumulators lose at most two units of 2^-16 per update and dimension, so a
group of 128 positions drifts by at most 2 * 65 * 128 = 16,640 units between
Osum and c. A TOL_OUT of 32,768 (0.5) therefore never flags a fault-free
group. A fault is seen only when its effect, scaled by the probability of its
position, exceeds the tolerance.

Normalization
~~~~~~~~~~~~~

With ``L_int = l`` (which is at least 32,768 because position 0 is valid):

1. ``k = floor(log2 L_int) - 15`` (0 to 10), ``Lm = floor(L_int / 2^k)``.
2. ``R = floor((2^31 - 1) / Lm)`` (16 bits).
3. ``P = o[d] * R``, and the output is ``P * 2^-(32+k)`` rounded to BF16,
   round to nearest, ties to even. P = 0 gives +0. No result is subnormal or
   overflows.

Clocks and resets
-----------------

``clk`` (core, 0.952 ns) and ``reg_clk`` (register port, 10 ns) are
asynchronous. Each crossing goes through a synchronizer wrapper or a
handshake whose data is held stable:

* Register accesses use a four-phase handshake. The register side raises a
  request with the address, the write flag and the write data in registers
  that hold still until the access ends. The core side synchronizes the
  request, performs the access, puts the read data into a holding register and
  raises an acknowledge, which the register side synchronizes.
* The data registers of the handshake have no reset, so a reset of one side
  never changes data that the other side may be capturing. Only the request
  and acknowledge are reset. After a reset the register side loads new data
  only once it sees the core's acknowledge low.
* Each reset clears both halves of the handshake: each domain takes the other
  domain's reset through a reset synchronizer of its own.
* The interrupt is a level in the core domain, synchronized to ``reg_clk``.

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain. Each slice takes ``rst_n`` through a
synchronizer of its own in the top, so no slice runs on power-up state while
the core is in reset. The synchronizers may release a cycle apart, which the
eight quiet cycles of the streams after a core reset cover.
Functional registers reset
synchronously (the ASAP7 scan flop has no asynchronous reset), so
``fill_ready``, ``res_valid`` and ``reg_ack`` are also gated by the raw reset of
their domain so that they fall at once.

What each reset does, and its minimum length, is in the interface document.

Timing constraints
------------------

Both levels are timed in two modes: ``func`` at the core period of 952 ps,
with ``scan_en`` and ``test_mode`` held at 0 by case analysis, and ``shift``,
with both clocks at 10 ns. Every port budget counts from the registers' mean
clock arrival, and a path that crosses the slice boundary gets the slice's
share of the period at the slice and the rest at the top. Paths inside one
clock are timed as single-cycle paths. We use an exception only where a path
has no single-cycle meaning, and the table lists every one.

=============================== ======= ============================================= ==============================================
exception                       mode    paths                                         reason
=============================== ======= ============================================= ==============================================
``rst_n``: 952 ps, no clock     func    the clears of the ten reset synchronizers     the reset is asynchronous, lasts at least 32
latency, no hold                        that take ``rst_n``, and the gates on         cycles and must close the streams in the cycle
                                        ``fill_ready`` and ``res_valid``              in which it arrives; its release is
                                                                                      synchronized
``reg_rst_n``: 5,952 ps, no     func    the clears of its two synchronizers and the   as for ``rst_n``; the bound also holds
clock latency, no hold                  gate on ``reg_ack``                           ``reg_ack``'s 5,000 ps output delay
``reg_rst_n`` to ``reg_ack``:   shift   the gate on ``reg_ack``                       the reset's input delay and ``reg_ack``'s
two periods (20,000 ps), no                                                           output delay take half the period each, so
clock latency; hold timed                                                             the test program compares ``reg_ack`` one
                                                                                      cycle after it changes ``reg_rst_n``
``clk`` to ``reg_clk`` and      both    the register handshake (request,              the clocks are asynchronous in both modes; in
back: one core period of the            acknowledge, address, write and read data)    ``func`` the data stays still until the far
mode, no clock latency, no              and the interrupt level; in ``shift`` also    side answers, so only its settling is bounded,
hold                                    the test controls and resets from their       and the level signals pass two-stage
                                        delays on the other clock                     synchronizers; in ``shift`` no chain crosses
                                                                                      the clocks, and each test control and reset
                                                                                      is timed with hold on its own clock as well
``scan_in``: one period, no     func    each chain's first scan input                 the scan flop checks its scan input whatever
hold                                                                                  its enable; functional operation never uses it
``scan_out``: one period, no    func    each chain's last register                    nothing captures ``scan_out`` in functional
hold                                                                                  operation
false through the slices'       func    a slice chain's end to the next slice or to a only scan shift uses these links, and it times
``scan_out`` pins (top)                 top register's scan input                     them at its own period; with ``scan_en`` at 0
                                                                                      no register selects them, and the equivalence
                                                                                      check at ``scan_en`` 0 covers the netlist
=============================== ======= ============================================= ==============================================

The top's sign-off counts 41,307 of its 102,576 timed endpoints under an
exception (R17), and the slice's 32 of 76,593. Most of the top's are the
shift mode's test controls and resets: ``scan_en``, ``test_mode``,
``rst_n`` and ``reg_rst_n`` carry an input delay on each clock, and their
paths into the registers of one clock from the delay on the other fall
under the bound between the clocks. That bound of one shift period is no
tighter than the input delay on the registers' own clock, which times the
same paths, hold included, so nothing is left untimed. The functional mode
contributes the few hundred endpoints of the resets, the register
handshake and the scan ports.

The mean clock arrival is taken over the top's own registers when the top is
timed with the slices' views, and over every register, the slices' included,
in flat timing. The two agree only if the slices' registers sit at the top's
mean, so the top's clock tree stage holds them there: each slice view comes
with its registers' mean latency from the clock pin (250.4 ps at SS), and
each slice's clock pin gets buffers until its registers lie within 10 ps of
the mean or later (R13). Each stage of the flow also reads the constraints
again once its parasitics are known, since the register that stands for the
mean is chosen as they are read (R13).

In test mode the synchronizers' bypass hands ``rst_n`` and ``reg_rst_n``
to the registers behind them, which lie on both clocks, so the ``shift`` mode
times both resets as scan-controlled inputs with an input delay of half the
period on each clock and with hold. Half the period is the share that the
slice's ``rst_n`` budget gives the slice, and the register port's. In
``func`` mode the bypass cell has no arc from either reset, and the slices
take their reset from a synchronizer register in the top, which is an
ordinary path inside ``clk``.

Test
----

Both levels have full scan and clock gating. Functional registers use
synchronous resets. Only the reset synchronizers keep asynchronous flops,
which ``test_mode`` bypasses. Clock gates are ICG cells behind a wrapper with
the test enable tied to ``scan_en``. Each slice has eight chains. At the top,
each of the eight core chains runs through the same chain of all eight slices
in turn, and the ``reg_clk`` registers have a ninth chain of their own. In the
``shift`` mode both clocks run at 10 ns.

Floorplan
---------

The die is a 2.5:1 rectangle of 939.2 x 375.6 um. The slices stand in two rows
of four with channels of 11.772 um between columns, the column pitch being
rounded down to the 0.432 um step that keeps every copy's pins on the top's
tracks, so no channel exceeds 12 um. The south row is mirrored (MX) so
that every slice's ports face a horizontal spine about 120 um tall along the
die's centre line, which holds all top logic. The fill path is at the spine's
west end, the scheduler, crossbar and register block near the die centre, and
result collection at the east end. The stages at edges 4 and 7 sit beside each
slice's port group. The register port enters on the north edge above the
centre and runs down the channel between columns 1 and 2.

The monitor keep-out is 40 x 40 um, centred on the horizontal centre line a
third of the width from the west edge, so it lies in the spine. It has a hard
placement blockage and routing blockages on M1 to M6. The top's horizontal
wires (M4 and M6, with M2 left to the spine's cells) pass it in the 40 um of
spine above and below it.

Spine height
~~~~~~~~~~~~

Each band beside the keep-out carries its row's west slice (576 link wires,
its result and address wires) and half the fill bus, about 760 wires. At the
die centre the spine carries 2,304 link wires, the 256-bit fill bus, the west
lanes' results and the bank addresses, about 2,850 wires. The horizontal
layers are M2, M4 and M6. In the platform's technology LEF M4 has a pitch of
0.048 um and M6 of 0.064 um, 36.5 tracks per um of height together. Net of
power straps (about 15%) and at 70% use, that is 21.7 wires per um, so the
2,850 wires need 131 um of M4 and M6. The spine is about 120 um tall and
leaves the rest to M2, which the spine's cells share. A 40 um band beside the
keep-out takes 40 * 21.7 = 868 wires on M4 and M6 for its 760.

Slice
~~~~~

A slice is 224.5 x 126.6 um, sized from its placed area at W = 4 (10,275 um2
of cells, 117 of taps and 6,320 of macros) plus 3% for the clock tree and
the hold buffers at the SRAM inputs, so that its standard cells and macros
fill 62% of its core once those are in. The floorplan scripts derive both
outlines from that one area: four columns and two rows of slices around the
120 um spine must fill the 2.5:1 die. Its five macros
stand at one end with their pin edges facing routing channels that open to
the lane logic. Its ports are on the spine-facing edge, grouped by link. The
slice routes on M1 to M6 with its supply pins on M6. The top routes on M1 to
M7, and M8 and M9 carry only power. Because the slices are identical, no slice
puts a port group in the strip that faces the keep-out on column 1.

Sizes, power and margins
------------------------

=========================== ==============================================
item                        estimate
=========================== ==============================================
slice, W = 4                about 52,000 cells synthesized, see
                            `Cell counts and the choice of W`_
top, placed                 about 70,000 cells, mostly spine registers and
                            repeaters
whole unit, placed          about 552,000 cells and 40 macros at W = 4
die                         0.353 mm2
=========================== ==============================================

Static IR drop must stay within 3% per rail: 0.5% in the slice (from its M6
pins to its cells) and 2.5% in the top (from the bumps to the slices' pins),
counting 3.0 mW per ``fakeram_256x128`` and 1.8 mW per ``fakeram_256x64``. The
top is fed from a bump array over M9, 16 um bumps at about 50 um per rail, each
modelled as feed points along every M9 strap of its rail under it.

The sign-off drop analysis takes each slice as one load of about 47 mW, fed at
the middle of its M6 pin straps, so the whole current of a slice climbs to the
bumps along its centre line. A mesh of 1.6 um M8 and M9 straps at 25 um read
5.2% for VDD there (run record R11). The top's mesh therefore runs at 8 um on
both layers, which carry nothing else, and M7 over the slices runs at 5.4 um
with a VSS strap on each slice's centre line and VDD straps 2.7 um to either
side.

SLVT cells are at most 35% of each level's cells. Timing carries 30 ps setup
and 8 ps hold uncertainty and 5% OCV, and the SRAM's typical-only Liberty gets
a 10% derate, so figures that rest on it are estimates.

Cell counts and the choice of W
-------------------------------

The first synthesis of the slice at each width, with the top synthesized
with its registers kept and the slices as black boxes, gave these counts
(SS corner, 0.952 ns):

======= ============ ============= =========================
W       slice cells  of them lane  whole unit (8 slices + top)
======= ============ ============= =========================
16      87,412       67,898        746,000
8       64,439       44,025        562,000
4       51,835       33,200        462,000
======= ============ ============= =========================

The top holds about 47,000 cells. The bank alone is about 19,000 cells at every
W, 5,100 of them registers: the key-sum accumulators, the checksum write-out
register and the write buffers. At W = 16 the sixteen update units of the
lane take about 38,700 cells, mostly their 36 x 16 multipliers and BF16
rounding. Placement adds buffers, hold buffers and scan (see *Runs*).

Every width lies above the 290,000 placed cells that the requirements expect,
because the checksum tiles, the circulating accumulators and the output
buffers cost more than the first estimate allowed. W = 4 brings the unit
nearest, so ``LANE_WIDTH`` is 4, set once in the package ``attn_config``. A
step is then 16 cycles, a full context takes 1,025 steps, 16,400 cycles, and
compute rather than fill sets the sustained rate. Scaled to W = 16 that is
4,100 cycles a job, within the goal of 4,200. Going below W = 4, which the
requirements allow, would save little, since the bank, the accumulators and
the output buffer do not shrink with W.

The slice therefore needs more room than the first cut of 193 x 102 um, and
the die grows with it; the floorplan scripts size both from the placed area.

RTL freeze
----------

The RTL is frozen at commit fcf61dc. Its last change gives each slice a
reset synchronizer of its own in place of a three-stage pipeline without
reset, because the gate-level simulations of sign-off start from random
power-up state and the slices ran on it for three cycles (run record R08). A later RTL change needs a reason from a report, a
review or a failing test, and is recorded in the run records with that
reason. One has been made since (commit 230f7b8): the reset synchronizer's
test-mode bypass is an instantiated AND-OR cell, because flat timing
showed the raw reset's arc through the mapped OR-AND cell, which case
analysis could not cut (run records R11 and R12).
