Yorkton-ATTN interface
======================

This document gives everything that can be seen at the ports of
``yorkton_attn`` and ``attn_slice``: the ports, the stream formats, the
registers, and the outcome wherever requests meet. The operation behind it is
in the *Yorkton-ATTN specification*.

Top ports
---------

================== === ===== ========== ==============================================
port               dir width clock      meaning
================== === ===== ========== ==============================================
clk                in  1                core clock, 0.952 ns
rst_n              in  1                core reset, active low, asynchronous
reg_clk            in  1                register-port clock, 10 ns
reg_rst_n          in  1                register-port reset, active low, asynchronous
fill_valid         in  1     clk        fill beat valid
fill_ready         out 1     clk        fill beat accepted when both are high
fill_data          in  256   clk        fill beat
res_valid          out 1     clk        result beat valid
res_ready          in  1     clk        result beat taken when both are high
res_data           out 256   clk        result beat
reg_req            in  1     reg_clk    access request
reg_we             in  1     reg_clk    1 for a write
reg_addr           in  8     reg_clk    byte address
reg_wdata          in  32    reg_clk    write data
reg_ack            out 1     reg_clk    access done, one cycle
reg_rdata          out 32    reg_clk    read data, valid with reg_ack
reg_irq            out 1     reg_clk    interrupt, active high level
scan_en            in  1                scan shift enable
test_mode          in  1                test mode (reset synchronizers bypassed)
scan_in            in  9                chains 0 to 7 on clk, chain 8 on reg_clk
scan_out           out 9
================== === ===== ========== ==============================================

Both streams use the usual valid/ready rule: a beat moves at a rising edge of
``clk`` at which valid and ready are both high. ``fill_ready`` and
``res_valid`` come straight from registers (gated only by the reset), and a
valid, once high, must stay high with its data unchanged until the beat moves.
Gaps are allowed anywhere on either stream.

Port budgets: 430 ps on the fill stream and 380 ps on the result stream, in
each direction, counted from the mean clock arrival at the registers; 5 ns in
each direction on the register port. In ``func`` the scan enable and test mode
are held at 0. In ``shift`` both clocks run at 10 ns, the scan ports take 5 ns
in each direction against their chain's clock, and ``scan_en``,
``test_mode``, ``rst_n`` and ``reg_rst_n`` take 5 ns against each clock.

Fill stream
~~~~~~~~~~~

Each queued job takes, in order:

* 16 query beats. Beat 2h holds dimensions 0 to 31 of head h, beat 2h+1
  dimensions 32 to 63. Element e of a beat is bits 8e+7 to 8e.
* L positions of four beats each, position 0 first: key dimensions 0 to 31,
  key 32 to 63, value 0 to 31, value 32 to 63, element e in bits 8e+7 to 8e.

The fill stream has no framing bits. The fill path counts beats against the
length of the job at the head of the fill side of the queue. With no job
queued for fill, ``fill_ready`` is low.

Result stream
~~~~~~~~~~~~~

Each job gives 32 beats, in job order. Beat k holds dimensions 2k and 2k+1 of
every head: head h in bits 32h+31 to 32h, dimension 2k in the low 16 bits and
2k+1 in the high 16 bits, each a BF16 value.

Register port
~~~~~~~~~~~~~

An access starts at a rising edge of ``reg_clk`` at which ``reg_req`` is high,
with ``reg_we``, ``reg_addr`` and ``reg_wdata`` valid. These must stay stable
until ``reg_ack`` has been high. ``reg_ack`` is high for exactly one cycle;
``reg_rdata`` is valid in that cycle (zero for a write). The master lowers
``reg_req`` after ``reg_ack``; a new access starts only after ``reg_req`` has
been low for at least one cycle. An access takes five ``reg_clk`` cycles from
the edge that takes the request to the cycle of ``reg_ack``, and back-to-back
accesses start every seven. Right after a reset it takes longer, because the
register side leaves reset through its two-stage synchronizers: an access that
starts at the first ``reg_clk`` edge after ``reg_rst_n`` or ``rst_n`` is
released takes seven cycles, one that starts at the second edge takes six, and
from the third edge on an access takes five. Addresses with bits 1 to 0 not
zero, and unlisted addresses, read as zero and ignore writes.

Registers
---------

All registers live in the core domain and are cleared by the core reset.

======== ============ ===== ====================================================
address  name         kind  fields
======== ============ ===== ====================================================
0x00     ID           RO    0x5941_0001
0x04     CTRL         WO    bit 0 START, bit 1 CLEAR_FLAGS, bit 2 CLEAR_STATUS;
                            reads as zero
0x08     STATUS       RO    bit 0 BUSY, bits 3 to 1 QUEUED (0 to 4),
                            bit 4 NAN_SEEN, bit 5 START_DROPPED, bit 6 LEN_ERROR
0x0C     LEN          RW    bits 10 to 0, context length L for the next START
0x10     TOL_SCORE    RW    score tolerance, units of 2^-18
0x14     TOL_OUT      RW    output tolerance, units of 2^-16
0x18     INJ_CTRL     RW    bit 0 ARM, bits 2 to 1 FIELD (0 key, 1 value,
                            2 checksum), bits 4 to 3 BEAT, bits 11 to 5 BIT
0x1C     INJ_POS      RW    bits 9 to 0, job position to corrupt
0x20     IRQ_EN       RW    bit 0 DONE, bit 1 SCORE, bit 2 OUTPUT, bit 3 ERROR
0x24     IRQ_STATUS   W1C   bit 0 DONE, bit 1 SCORE, bit 2 OUTPUT, bit 3 ERROR
0x28     JOBS_DONE    RO    bits 15 to 0, jobs completed since reset (wraps)
0x2C     OUT_FLAGS0   RO    bit 8n+g: lane n (0 to 3) flagged job group g
0x30     OUT_FLAGS1   RO    bit 8(n-4)+g: lane n (4 to 7)
0x34     CONFIG       RO    bits 4 to 0 LANE_WIDTH
0x40+8n  SCORE_FLAGSn RO    bit 8b+g: lane n, bank b (0 to 3), group g
0x44+8n  SCORE_FLAGSn RO    bit 8(b-4)+g: lane n, bank b (4 to 7), group g
======== ============ ===== ====================================================

* START copies LEN, TOL_SCORE, TOL_OUT and, if INJ_CTRL.ARM is set, the
  injection setting into the job queue, then clears ARM. A START with LEN of 0
  or above 1,024 is dropped and sets LEN_ERROR. A START with four jobs in the
  queue is dropped and sets START_DROPPED. Both set IRQ_STATUS.ERROR. A
  dropped START copies nothing and leaves ARM set.
* BUSY is high while any job is queued, filling, computing or sending results.
  QUEUED counts the jobs that hold a queue entry, from START to the DONE that
  frees it, whether they are waiting, filling, computing or sending results.
* NAN_SEEN is set when a query or position beat that holds a NaN code is
  written to the lanes or banks. The fill path can hold an accepted beat for
  thousands of cycles (specification, *Streaming rule*), so a CLEAR_STATUS
  between its acceptance and its write leaves NAN_SEEN set.
* CLEAR_STATUS clears NAN_SEEN, START_DROPPED and LEN_ERROR. CLEAR_FLAGS
  clears the flag bitmaps. A flag set in the same cycle as a clear stays set.
  The clears act one cycle after START, so a CTRL write with START and
  CLEAR_STATUS also clears the LEN_ERROR or START_DROPPED of that START,
  while its IRQ_STATUS.ERROR stays set.
* The flag bitmaps are sticky: a bit is set when lane n flags the tile of
  bank b in job-relative group g (score) or the group g (output). Every flag
  sets IRQ_STATUS.SCORE or IRQ_STATUS.OUTPUT, also when its bit is already
  set. The bitmaps collect the flags of every job since the last CLEAR_FLAGS.
  The next job computes while a job's results drain, so at a job's DONE they
  can already hold flags of the next job (at W = 16, its score flags), and a
  CLEAR_FLAGS written at that DONE erases those too.
* ``reg_irq`` is high while ``IRQ_STATUS & IRQ_EN`` is not zero, seen through
  a synchronizer, so it follows a change by two or three ``reg_clk`` cycles.

Writes to LEN, the tolerances and the injection setting while jobs run affect
only jobs started later; each job keeps what START copied.

Error injection
~~~~~~~~~~~~~~~

With ARM set at START, the job's bank ``INJ_POS mod 8`` flips bit BIT of the
read data of the entry of position INJ_POS, in the field FIELD and link beat
BEAT, every time it reads that entry for the job (eight times, once for each
lane). For a key or value, bit BIT of link beat BEAT is bit ``BIT mod 8`` of
dimension ``16*BEAT + floor(BIT/8)``. For the checksum field BIT must be below
32 (bit BIT of link beat BEAT, that is bit 32*BEAT + BIT of the entry's
checksum word). The stored data is not changed. A flipped key bit shows as a
score flag of that tile in each lane whose score changes by more than
TOL_SCORE; a flipped value bit or row-sum bit shows as an output flag of that
group. Any other effect is a fault.

Outcomes where requests meet
----------------------------

* START while jobs run: the job is queued and runs after them, with no gap on
  the fill stream beyond the streaming rule.
* Register writes while a job runs: no effect on queued or running jobs.
* Reads of STATUS, flags and counters while a job runs give the value at one
  core cycle during the access.
* A fill gap of any length: compute waits for the data; results are the same.
* ``res_ready`` low in any beat for any time: no result is lost or repeated;
  compute of the next job stops at the start of its last tile group until the
  lanes' output buffers are empty.
* A flag set and CLEAR_FLAGS in the same cycle: the flag stays set.
* Two flags in the same cycle: both are recorded.
* A START that meets the DONE which frees an entry of a full queue: the START
  is either queued or dropped with START_DROPPED; the order is free, since the
  core cycle at which a START acts is not visible at the ports.

Resets
------

============ ================== ==========================================================
reset        minimum length     effect
============ ================== ==========================================================
rst_n        32 clk cycles      clears the core: job queue, fill path, scheduler, slices,
                                result FIFO, every register; fill_ready and res_valid
                                fall at once and stay low for at least 8 clk cycles
                                after release
reg_rst_n    4 reg_clk cycles   clears the register-port side of the handshake;
                                reg_ack falls at once; reg_irq falls at the first
                                reg_clk edge of the reset, stays low, and follows
                                IRQ_STATUS & IRQ_EN again from the fourth reg_clk
                                edge after release; registers keep their values
both         the longer of both everything
============ ================== ==========================================================

Both clocks run during a reset. The streams and the register port accept no
transfer while their domain is in reset: ``fill_ready`` and ``res_valid`` are
low while ``rst_n`` is low, and ``reg_ack`` is low while ``reg_rst_n`` is low.

An access that a reset interrupts:

* ``reg_rst_n`` alone during an access: the access is never acknowledged. A
  write either takes effect whole or not at all; it is never partly written.
  The core keeps running. The first access after the reset is served normally.
* ``rst_n`` alone during an access: the core is cleared, and the access is
  acknowledged once the core has left reset, with read data 0 and no effect.
  An access that starts while the core is in reset waits and is then served
  normally. No access is performed twice.
* ``rst_n`` during traffic: beats in flight are lost, and the job queue is
  empty after the reset. The fill stream must start again with the queries of
  a new job, after a new START.
* ``reg_rst_n`` alone during traffic: jobs, streams and flags are not
  affected.

An access in the first ``reg_clk`` cycle after ``reg_rst_n`` is released is
served, in seven cycles (*Register port*). A START written in the first cycles
after ``rst_n`` is released takes effect once the register-side handshake sees
the core out of reset.

Slice ports
-----------

``attn_slice`` is hardened, so its ports are an internal interface of the
unit. Every input is registered at the slice boundary except the clock, the
scan inputs and the static per-job inputs, and every output comes from a
register.

================== === ===== ====================================================
port               dir width meaning
================== === ===== ====================================================
clk                in  1     core clock
rst_n              in  1     synchronous reset from its own synchronizer in the top
scan_en            in  1     scan enable
test_mode          in  1     test mode
scan_in            in  8     chains
scan_out           out 8
fill_we            in  1     bank write of beat fill_beat of entry fill_index
fill_qwe           in  1     query beat for this lane, half fill_beat[0]
fill_close         in  1     close the open tile fill_index[6:4] (end of job)
fill_beat          in  2
fill_index         in  7
fill_data          in  256
rd_key             in  1     key and checksum read of entry rd_key_index (edge 1)
rd_val             in  1     value read of entry rd_val_index
rd_beat            in  2     link beat of this read
rd_key_index       in  7
rd_val_index       in  7
rd_inject          in  1     flip the injection bit in this read
inj_field          in  2     static per job: 0 key, 1 value, 2 checksum
inj_bit            in  7     static per job
bank_rdata         out 288   edge 3: key [127:0], value [255:128], checksum [287:256]
lane_data          in  288   edge 8, same layout
lane_key_valid     in  1     a key beat of a key step
lane_val_valid     in  1     a value beat of a value step
lane_beat          in  2     link beat
lane_pos_valid     in  1     the key-step position is below L
lane_bank          in  3     bank of the key-step position
lane_entry         in  4     entry within the tile (j)
lane_job_first     in  1     first key step of a job: take the second query
lane_job_last      in  1     last key step of a job
lane_group_last    in  1     last key step of a tile group
lane_group         in  3     job-relative group of the key step
tol_score          in  32    per job, see `Job settings`_
tol_out            in  32    per job, see `Job settings`_
score_flag         out 1     one-cycle flag of a score check
score_flag_bank    out 3
score_flag_group   out 3
out_flag           out 1     one-cycle flag of an output check
out_flag_group     out 3
res_pull           in  1     send the next output word
res_word_valid     out 1     two cycles after a res_pull that finds a word
res_word           out 32    dimensions 2k (low half) and 2k+1 of this lane
out_loaded         out 1     one-cycle pulse: the output buffer now holds 32 new words
out_busy           out 1     output buffer holds unsent words or is being loaded
================== === ===== ====================================================

Steps and link beats
~~~~~~~~~~~~~~~~~~~~

The top runs a step every S = 64/W cycles (16 at the W = 4 of this build, see
CONFIG) and gives it four link beats, one every S/4 cycles. A beat cycle is a
cycle in which a beat is at the slice ports. The read of a beat and its lane
control inputs leave the scheduler at edge 0, and the beat and its control are
at the ports seven cycles later, so the lane takes them at edge 8. Cycle counts
in this section are between the cycles in which the signals are at the slice
ports.

================= ==============================================================
input             at the slice ports
================= ==============================================================
lane_key_valid    high in the four beat cycles of a key step, low otherwise
lane_val_valid    high in the four beat cycles of a value step, low otherwise
lane_pos_valid    high with lane_key_valid when the position is below L
lane_job_first    high with lane_key_valid in the job's first key step
lane_job_last     high with lane_key_valid in the job's last key step
lane_group_last   high with lane_key_valid in the last key step of a group
lane_beat         k from the cycle of beat k for S/4 cycles, in empty steps too
lane_bank         held for S cycles from the step's first beat cycle, and n in
                  an empty step (slice n holds lane n)
lane_entry        held like lane_bank, and 0 in an empty step
lane_group        held like lane_bank, and 0 in an empty step
lane_data         changes only in beat cycles (see below)
================= ==============================================================

The lane looks at these inputs only in cycles with ``lane_key_valid`` or
``lane_val_valid``. The top keeps the markers the same in the four beats of a
step. The lane takes ``lane_job_first`` and ``lane_entry`` of beat 0 for the
query copy and the checksum query, and the markers of beat 3 for the rest of
the step.

A value step comes exactly eight steps (8S cycles) after its key step, so its
beats fall in the beat cycles of the key step, or empty step, that is at the
ports by then. The value side needs no control beyond ``lane_val_valid`` and
``lane_beat``. The lane's eight-step queue, which carries each key step's
markers to its value step, relies on this lag. The step after a job's last value
step is its normalization step.

The key and checksum fields of ``lane_data`` come from the read-data port
register of the bank that ``lane_bank`` names, and the value field from that of
the value step's bank. All banks read in the same beats, so ``lane_data``
changes only in beat cycles and holds between them. In a beat without a read of
a field, the field shows its bank's last read data. Within a step that is the
previous beat's value, but not in the first beat of a step, when a change of
rotation moves the source to another bank (an empty step has rotation 0).
The lane loads the key and checksum fields only with ``lane_key_valid`` and the
value field only with ``lane_val_valid``, so it depends on neither property.

A position at or past L has ``lane_pos_valid`` low. The banks read its entry
all the same, so the link carries what the entry holds: the key and value words
left by an earlier job (undefined if the entry was never written), and the
tile's checksum word for the entry, with VS_j of zero and the tile's key sums in
beats 1 to 3. The lane leaves the score and the value of such a position out of
m, l, o, c and the tile's score sum. It still uses the key sums, because the
score check needs those of every entry of the tile.

Job settings
~~~~~~~~~~~~

``tol_score``, ``tol_out``, ``inj_field`` and ``inj_bit`` change at edge 0 of a
job's first key beat, eight edges before the lane takes that beat, so they are
at the ports seven cycles before it. The top holds them until the same edge of
the next job's first key beat, which comes at least 129 steps later. An unarmed
job leaves ``inj_field`` and ``inj_bit`` as they were, because value reads of
the job before may still carry a flip. The slice samples the settings as
follows.

==================== ============================================================
input                sampled by the slice
==================== ============================================================
tol_score            once per job, S + 4 cycles (20 at W = 4) after the job's
                     first key beat, as that step's score enters the score check
tol_out              once per job, one cycle after the job's first value beat,
                     8S + 1 cycles after its first key beat. The output check
                     of each group keeps that value from the group's last value
                     step on.
inj_field, inj_bit   in each read with ``rd_inject``, two cycles after
                     ``rd_inject`` is at the ports (edge 3)
==================== ============================================================

Both tolerance samples fall inside the hold window, and the lane keeps copies.
A job's checks can therefore end after the next job's settings have arrived and
still use the tolerances of their job. This happens to the output check of
a job's last group, which ends in the normalization pass. The top starts an
armed job only after every injected read of the job before has loaded its
read-data register, so a value flip eight steps after its key step still sees
the setting of its job.

Query
~~~~~

A job's query reaches the lane as two beats on the fill port (``fill_qwe``
with ``fill_beat[0]`` at 0 for the low half and at 1 for the high half), which
load a second query register. The lane copies that register when the job's
first key beat arrives, and reads the start of the low half directly in that
cycle. Both halves must therefore reach the slice at least one cycle before the
job's first key beat (``lane_key_valid`` with ``lane_job_first`` and
``lane_beat`` at 0). A half that arrives in the cycle of the first key beat
comes too late for its job.

The next job's halves may arrive from the cycle of that first key beat on. Such
a half is loaded at the edge at which the lane copies the register, and the
copy takes the old contents. The top keeps a wider gap. The fill path holds the
next job's query beats back for 12 cycles after the scheduler reports the first
key step, so they reach the slices at least 10 cycles after its first key beat.

Tile groups
~~~~~~~~~~~

The top issues the first key read (``rd_key``) of a tile group at least 10
cycles after the group's last ``fill_we`` at the slice ports, or after its
``fill_close`` for a partial last group. This is the 12-cycle fill margin of
the *Yorkton-ATTN specification* (Streaming rule), counted there from the
acceptance of the last beat on the fill stream.

The bank needs less. At a close it copies the tile's key sums once the last
value beat has left its row-sum pipeline, and writes the tile's first checksum
word in the next cycle without a checksum read. With the checksum macro
otherwise idle, the first key read may therefore come 5 cycles after the last
``fill_we`` of a full tile, or 4 cycles after a ``fill_close``, and each
checksum read in between adds a cycle.

The copy also waits until the bank has written out the previous tile (32 words,
in cycles without a checksum read), and it must happen before the bank's next
key beat is written. The fill path keeps the closes of a bank at least 80
cycles apart for this.

Flags
~~~~~

A lane checks the tile of bank b at its last visit, the key step with
``lane_entry`` at 15 and ``lane_bank`` at b. It checks a tile group in the pass
that reads the accumulators after the group's last value step. That pass is the
next value step, or the normalization for a job's last group.

========== =====================================================================
flag       at the slice ports
========== =====================================================================
score_flag S/4 + 7 cycles (11 at W = 4) after the last key beat of the tile's
           last visit
out_flag   S + 3 cycles after the pass starts. The pass starts S/4 + 1 cycles
           after the group's last value beat when the next value step follows
           at once, and always for a job's last group, so the flag comes
           S/4 + S + 4 cycles (24 at W = 4) after that beat. Otherwise it
           starts one cycle after the next value step's first beat.
========== =====================================================================

Note that the output flag of a group whose successor waits for fill comes only
when the successor's values arrive.

Output buffer
~~~~~~~~~~~~~

============== ================================================================
event          at the slice ports
============== ================================================================
out_busy rises S/4 + 1 cycles after a job's last value beat, as the
               normalization starts
out_loaded     S + 5 cycles after ``out_busy`` rises
res_word_valid two cycles after each ``res_pull`` that finds a word
out_busy falls in the cycle of the 32nd ``res_word_valid``
============== ================================================================

A ``res_pull`` finds a word if it comes in or after the cycle before
``out_loaded`` and fewer than 32 pulls of that load came before it. A pull that
finds no word is ignored. It gives no ``res_word_valid`` and changes nothing,
and the top never raises one. The top sends one ``res_pull`` to all slices and
counts 32 pulls for each ``out_loaded`` of slice 0, so every slice must load
and send in the same cycles, which they do because they see the same steps.
The top's first pull reaches the slices 5 cycles after ``out_loaded``. It pulls
in consecutive cycles while its result FIFO has room, and leaves gaps when
``res_ready`` holds the FIFO full.

The top issues the first key step of a job's last tile group only when no
normalization is in flight and ``out_busy`` is low in every slice. It sees
``out_busy`` through two registers and decides in the last cycle of a slot, so
the group's first key beat reaches the slices at least 12 cycles after the last
cycle in which any ``out_busy`` was high. It counts a normalization as in
flight from the empty step after the job's last key step until two cycles after
``out_busy`` rises for it.

The slice needs less. All words of a job must have been pulled before the next
job's normalization loads the buffer, so the last ``res_pull`` of a job may come
as late as S/4 + 4 cycles after the next job's last value beat. The top checks
only at group starts, so its rule keeps the buffer empty for the whole last
group.
