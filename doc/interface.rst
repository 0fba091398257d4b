Rufiji-DPA interface
====================

Rufiji-DPA is seen from outside through four port groups: the operand input, the
result output, the register port and the test ports. Every port of the operand and
result groups is timed to ``clk``, the register port to ``reg_clk``. This note
gives what is seen at these ports and in the registers, cycle by cycle where it
matters, and the internal tile interface that the top level and the tile share.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 889 ps
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, asynchronous assertion
   * - ``reg_clk``
     - in
     - 1
     -
     - register port clock, 5 ns, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     -
     - register port reset, active low, asynchronous assertion
   * - ``op_valid``
     - in
     - 1
     - clk
     - operand beat valid
   * - ``op_ready``
     - out
     - 1
     - clk
     - operand beat accepted when ``op_valid`` and ``op_ready`` are both high
   * - ``op_data``
     - in
     - 64
     - clk
     - eight INT8 elements, element 0 in bits 7:0
   * - ``op_exp``
     - in
     - 8
     - clk
     - exponent of the beat, biased by 127
   * - ``op_par``
     - in
     - 9
     - clk
     - odd parity, bit i over ``op_data[8i+7:8i]`` for i = 0 to 7, bit 8 over ``op_exp``
   * - ``res_valid``
     - out
     - 1
     - clk
     - result block valid
   * - ``res_ready``
     - in
     - 1
     - clk
     - result block taken when ``res_valid`` and ``res_ready`` are both high
   * - ``res_data``
     - out
     - 256
     - clk
     - 32 INT8 elements, element j in bits 8j+7:8j
   * - ``res_exp``
     - out
     - 8
     - clk
     - shared exponent of the block, biased by 127
   * - ``reg_req``
     - in
     - 1
     - reg_clk
     - access request, four-phase
   * - ``reg_we``
     - in
     - 1
     - reg_clk
     - 1 for a write
   * - ``reg_addr``
     - in
     - 8
     - reg_clk
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - reg_clk
     - write data
   * - ``reg_ack``
     - out
     - 1
     - reg_clk
     - access done, held until ``reg_req`` falls
   * - ``reg_rdata``
     - out
     - 32
     - reg_clk
     - read data, valid while ``reg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable
   * - ``scan_in``
     - in
     - 20
     - both
     - chain inputs, bits 18:0 in ``clk``, bit 19 in ``reg_clk``
   * - ``scan_out``
     - out
     - 20
     - both
     - chain outputs, stitched after placement, inverted by a chain of odd length

``scan_en`` must be low in functional operation.

Operand and result transfers
----------------------------

Both streams use valid/ready. A transfer happens on a rising edge of ``clk`` at
which valid and ready are both high. Once ``res_valid`` is high it stays high
with ``res_data`` and ``res_exp`` unchanged until the block is taken.
``op_valid`` may be raised and dropped freely. ``op_ready`` does not depend
combinationally on ``op_valid``. ``op_ready`` and ``res_valid`` come from
registers, and ``op_*`` and ``res_ready`` are captured in registers.

``op_ready`` is high only while a job is active and has beats left to take, the
array is not held for a replay, not frozen by output back-pressure, and no fatal
error is pending. It is low during reset and rises no earlier than the fourth
rising edge of ``clk`` after ``rst_n`` is released.

A beat with a parity error at ``op_par`` is taken, logged with kind
``PORT_PARITY`` and makes the array fatal. It is not forwarded to the tiles,
and at most one more beat is taken after it. Where a tile has already turned
fatal, the hold keeps such a beat in the input register, and only the tile's
error is logged.

Jobs
----

Work is issued as jobs through the ``JOB`` register. The register file holds
one active and one queued job.

* A LOAD job takes exactly 96 beats (32 x LANES at LANES = 3). Beat i is word
  i mod 4 of lane (i div 4) mod 3 of tile i div 12. Each lane's 32 weights stay
  in the tile until the next LOAD. The lane's weight exponent is ``op_exp`` of
  word 0. ``op_exp`` of words 1 to 3 is checked for parity and otherwise
  ignored.
* A RUN job with ``blocks`` = B takes 4B beats. Beat 4b + w is word w of
  activation block b. Every lane of every tile multiplies the beat's eight
  elements with word w of its own weights. Each beat carries its own exponent.
* A RUN job with ``carry`` set does not read out its last block. Its
  accumulators stay open, and the first block of the next RUN job adds to them
  instead of starting from zero. A LOAD job may run in between. The open
  accumulators are not rescaled, so every job that adds to one block must have
  the same ``ref_exp``.
* A RUN job reads out R = B - carry blocks. Result r = 24b + 3t + l is the sum
  of block b for tile t and lane l, for b < R. Output block k holds results 32k
  to 32k + 31, element j being result 32k + j. A job gives ceil(24R / 32)
  output blocks, and the last one is padded with zero results. Output blocks
  leave in order of k. The results of one job never share an output block
  with another job.
* A RUN job with B = 0 takes no beat and gives no output.
* Before the first beat of every job the array drains: every beat taken has
  been verified in every tile and its results have reached the quantizer.
  ``op_ready`` is low meanwhile. A beat with a parity error at ``op_par``
  counts as drained.

Arithmetic
----------

Element values are two's complement. With ea the beat's exponent, ew the lane's
weight exponent and E the job's ``ref_exp``, lane l of a tile forms for each
beat the 19-bit partial sum P of its eight products and the shift s = ea + ew -
E.

* For s >= 0 the aligned value is P x 2^s. Where it lies outside -(2^47 - 1) to
  2^47 - 1 the lane saturates toward the sign of P.
* For s < 0 the aligned value is floor(P / 2^-s).
* The 48-bit accumulator adds the aligned value and clamps the sum to -(2^47 -
  1) to 2^47 - 1. A lane that saturated, by alignment or by the sum, sets its
  saturation flag, which is cleared at the start of each block and reported in
  ``SAT``. A saturated accumulator goes on adding from the rail.
* The first beat of a block that does not continue a carried block starts from
  zero.

A readout is the accumulator value A scaled by 2^(E - 254), rounded to FP32 by
round to nearest, ties to even. Zero gives +0. A result whose biased FP32
exponent would be below 1 gives +0, and one whose exponent would be above 254
gives the infinity of its sign.

The quantizer takes the 32 results of an output block. Let emax be the largest
biased FP32 exponent among them (zero results count as 0, infinities as 255).
The shared exponent is X = max(emax - 6, 0), given in ``res_exp``. Element j is
result j divided by 2^(X - 127), rounded to nearest with ties to even and
clamped to -127 to 127. An infinity gives -127 or 127.

The reference model in ``model/dpa_ref.py`` is the executable form of these
rules.

Registers
---------

Registers are 32 bits wide at word addresses. Unused bits read 0, writes to
unused bits and addresses are ignored, unmapped addresses read 0. No read has
a side effect.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ``ID``
     - RO
     - 0x5244_0803
     - [31:16] 0x5244, [15:8] tiles (8), [7:0] LANES
   * - 0x01
     - ``JOB``
     - RW
     - 0
     - [0] kind (0 RUN, 1 LOAD), [1] carry, [10:2] ``ref_exp``, [31:16] blocks
   * - 0x02
     - ``STATUS``
     - RO
     - 0
     - [0] active, [1] queued, [2] fatal, [3] hold, [4] freeze, [15:8]
       ``rpl_req`` of tile 0 to 7, [23:16] ``fatal`` of tile 0 to 7
   * - 0x03
     - ``ERR``
     - W1C
     - 0
     - [0] an error of any kind was logged, [1] fatal, [2] job overrun, [3]
       saturation seen
   * - 0x04
     - ``ERR_FIRST``
     - RO
     - 0
     - [31] valid, [11:8] kind, [6:4] tile, [1:0] lane of the first error
   * - 0x05
     - ``ERR_LAST``
     - RO
     - 0
     - as ``ERR_FIRST``, of the latest error
   * - 0x06
     - ``INJECT``
     - RW
     - 0
     - [0] arm, [1] persistent, [6:4] tile, [9:8] lane, [15:12] site
   * - 0x07
     - ``SAT``
     - W1C
     - 0
     - [7:0] tile t had a saturated lane in a readout
   * - 0x08 + t
     - ``RPL_COUNT``\ t
     - RO, write clears
     - 0
     - [15:0] errors reported by tile t, saturating at 0xFFFF
   * - 0x10
     - ``JOBS_DONE``
     - RO
     - 0
     - [15:0] jobs completed, wrapping

Writing ``JOB`` queues the written job. Where a job is already queued the write
is dropped and ``ERR`` bit 2 is set. The queued job becomes active when no job
is active, and its first beat is taken after the array has drained. Reading
``JOB`` returns the last value written, also a write that was dropped.
``STATUS`` bit 0 is high from the moment a job becomes active until it has
drained, bit 1 while a job waits in the queue. A job is completed, and
``JOBS_DONE`` counts it, when it has drained. Its output blocks may still be in
the quantizer or the output FIFO.

``RPL_COUNT`` counts every error a tile reports: each failed verdict, and each
fatal cause. Injection site 14 therefore counts twice, once for the forced
failure and once for the parity error on reissue.

Writing 1 to ``ERR`` bit 0 also clears ``ERR_FIRST`` and ``ERR_LAST``. An error
logged in the same cycle as such a write is kept. Writing 1 to bit 1 clears it,
while ``STATUS`` bit 2 (fatal) stays set. Where several tiles report in one
cycle, the lower tile number is taken as the earlier error.

``INJECT`` corrupts one site of one lane of one tile. With ``persistent`` low,
the next RUN beat broadcast to the tile after ``arm`` was written, and after
the tile holds no earlier marked beat, carries the fault, and ``arm`` then
clears itself. A replay of that beat runs clean. With
``persistent`` high, every RUN beat carries the fault while ``arm`` is set,
replays included, so the tile reaches its replay limit and turns fatal. A write
to ``INJECT`` while a replay runs takes effect on the first beat broadcast
after the hold ends. A marked beat keeps the fault of the ``INJECT`` value it
was marked under until its verdict passes, also when ``INJECT`` is written
meanwhile, and each arm makes its own site's fault. A lane of ``LANES`` or above makes no fault at sites 0 to
13. Sites 14 and 15 ignore the lane.

.. list-table::
   :header-rows: 1

   * - Site
     - Fault
     - Expected response
   * - 0
     - bit 0 of product 0 of the lane inverted ahead of the compression tree
     - ``TREE`` error, replay
   * - 1
     - bit 4 of the partial sum P inverted after the carry-propagate adder
     - ``TREE`` error, replay
   * - 2 to 7
     - select of aligner stage k = site - 2 (shift by 2^k) inverted at its driver
     - ``SHIFT`` error and, where the value changes, ``ALIGN3`` or ``ALIGN7``; replay
   * - 8
     - first copy of the shift amount incremented
     - ``SHIFT`` error, replay
   * - 9
     - bit 3 of the unsaturated 49-bit sum inverted
     - ``ADD`` error, replay
   * - 10
     - bit 40 of the clamped value written to the accumulator inverted
     - ``CLAMP`` error, replay
   * - 11
     - second overflow decision inverted
     - ``OVERFLOW`` error, replay
   * - 12
     - bit 0 of the activation exponent inverted after its parity check at the port
     - ``EXP_PARITY`` error, replay
   * - 13
     - one stored bit of the lane's weight word inverted
     - ``WEIGHT_PARITY``, fatal
   * - 14
     - one stored bit of the beat's replay-buffer entry inverted, and its verdict failed
     - forced failure logged as ``REPLAY_PARITY`` on lane 0, then
       ``REPLAY_PARITY`` on reissue, fatal
   * - 15
     - bit 0 of ``bc_data`` inverted at the tile's port register
     - ``PORT_PARITY``, fatal

Error kinds, as logged in ``ERR_FIRST`` and ``ERR_LAST``. Where several checks
fail on one beat, the lowest kind and the lowest lane are logged.
``PORT_PARITY``, ``SIDEBAND`` and ``REPLAY_PARITY`` are logged with lane 0, and
``REPLAY_LIMIT`` with the failing lane. A parity error at ``op_par`` is logged
with tile 0 and lane 0 and is not counted in ``RPL_COUNT``.

.. list-table::
   :header-rows: 1

   * - Kind
     - Name
     - Check
     - Outcome
   * - 1
     - ``TREE``
     - mod-3 residue of P against the sum of operand residue products
     - replay
   * - 2
     - ``ALIGN3``
     - mod-3 residue of the aligned value against its prediction
     - replay
   * - 3
     - ``ALIGN7``
     - mod-7 residue of the aligned value against its prediction
     - replay
   * - 4
     - ``SHIFT``
     - the two shift amounts, and each stage's select against the second one
     - replay
   * - 5
     - ``ADD``
     - mod-3 residue of the unsaturated 49-bit sum
     - replay
   * - 6
     - ``CLAMP``
     - mod-3 residue of the value written to the accumulator against the sum's
       or the rail's
     - replay
   * - 7
     - ``OVERFLOW``
     - the two overflow decisions
     - replay
   * - 8
     - ``EXP_PARITY``
     - exponent parity at the aligner
     - replay
   * - 9
     - ``WEIGHT_PARITY``
     - weight buffer byte parity on read
     - fatal
   * - 10
     - ``REPLAY_PARITY``
     - replay buffer parity on reissue
     - fatal
   * - 11
     - ``PORT_PARITY``
     - byte parity at the tile port or at ``op_par``
     - fatal
   * - 12
     - ``REPLAY_LIMIT``
     - third consecutive failure of one beat, reported in place of the check's
       kind
     - fatal
   * - 13
     - ``SIDEBAND``
     - parity of the broadcast sideband at the tile port
     - fatal

A fatal error stops the array: the fatal tile keeps ``rpl_req`` high, so the
hold never ends, ``op_ready`` stays low and no further output block is formed.
Output blocks already in the FIFO can still be taken. ``STATUS`` and the error
log can be read. Only ``rst_n`` clears the fatal state.

Register port handshake
-----------------------

The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``
stable, waits for ``reg_ack``, drops ``reg_req`` and waits for ``reg_ack`` to
fall before the next access. ``reg_rdata`` is valid while ``reg_ack`` is high.
Inside, the front end passes the access to the core over a level handshake of
its own, which completes independently of ``reg_req``. ``reg_ack`` rises on
the fifth ``reg_clk`` edge after the one on which ``reg_req`` rises (25 ns), so
the host sees it on the sixth (30 ns), and the whole four-phase sequence takes
about 40 ns. The first
access that starts within five ``reg_clk`` cycles of the end of either reset
takes longer, because the front end first waits for the core to leave reset.

Resets
------

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``rst_n`` low
     - The core returns to its reset state: no job, empty queue, cleared error
       log, counters and ``INJECT``, empty broadcast, tiles, quantizer and
       output FIFO. ``op_ready`` and ``res_valid`` are low until the second
       edge after the release has passed the reset synchronizer. Output blocks
       not yet taken are lost.
   * - ``rst_n`` low during a register access not yet acknowledged
     - No ``reg_ack`` is given during the reset. The access is performed once,
       on the reset state, after the reset ends, and then acknowledged.
   * - ``rst_n`` low after ``reg_ack`` rose
     - The access is not repeated. ``reg_ack`` stays high until ``reg_req``
       falls.
   * - ``reg_rst_n`` low
     - The front end returns to idle and ``reg_ack`` falls. The core is not
       affected. An access in progress is performed once with its own
       address and data, or not at all. ``reg_rdata`` keeps its value. Requests
       are ignored until the reset ends, and a request still high then is
       performed.

An access may start in the first ``reg_clk`` cycle after ``reg_rst_n`` is
released, and an operand beat can be taken from the first cycle in which
``op_ready`` is high after ``rst_n`` is released.

Tile interface
--------------

The top level drives each ``dpa_tile`` from its ``dpa_notch``. Every tile input
is captured in a register inside the tile except ``freeze``, and every output
comes from a register.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst``
     - in
     - 1
     - clock, synchronous reset (active high) from the notch
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - scan
   * - ``bc_valid``
     - in
     - 1
     - a beat for this tile
   * - ``bc_data``, ``bc_exp``, ``bc_par``
     - in
     - 64, 8, 9
     - the beat as at the operand port
   * - ``bc_load``
     - in
     - 1
     - LOAD beat for this tile (1) or RUN beat (0)
   * - ``bc_lane``, ``bc_word``
     - in
     - 2, 2
     - target lane of a LOAD beat, word of the beat
   * - ``bc_first``
     - in
     - 1
     - RUN: first beat of a block that starts from zero
   * - ``bc_last``
     - in
     - 1
     - RUN: last beat of a block that is read out
   * - ``bc_inject``
     - in
     - 1
     - the beat carries the injected fault
   * - ``bc_spar``
     - in
     - 1
     - odd parity over ``bc_load``, ``bc_lane``, ``bc_word``, ``bc_first``,
       ``bc_last``, ``bc_inject``
   * - ``cfg_ref_exp``
     - in
     - 9
     - E of the active job
   * - ``cfg_inj_site``, ``cfg_inj_lane``, ``cfg_inj_persist``
     - in
     - 4, 2, 1
     - injection site, lane and mode
   * - ``freeze``
     - in
     - 1
     - stops the tile's clocks from the next edge
   * - ``rpl_req``
     - out
     - 1
     - replay in progress
   * - ``fatal``
     - out
     - 1
     - fatal error, held until reset
   * - ``busy``
     - out
     - 1
     - a beat is unverified, in flight or not yet read out
   * - ``inj_held``
     - out
     - 1
     - registered: at the edge before, a beat in the replay buffer carried the
       injection mark
   * - ``err_valid``, ``err_kind``, ``err_lane``
     - out
     - 1, 4, 2
     - one unfrozen cycle per failed verdict
   * - ``rs_valid``, ``rs_lane``, ``rs_data``, ``rs_sat``
     - out
     - 1, 2, 32, 1
     - one FP32 result and the lane's saturation flag for its block

The tile registers ``rst`` before it uses it, so the tile enters and leaves
reset one edge after ``rst``. Its outputs take their reset values at the second
edge after ``rst`` rises, and a beat can be captured from the second edge after
``rst`` falls. The first RUN beat after ``rst`` has ``bc_first`` high.

The tile registers ``cfg_*`` on the ungated ``clk``. They must be stable from
at least two ``clk`` edges before the edge at which the port register takes the
first beat that uses them, and frozen edges count. ``cfg_ref_exp`` changes only
while ``busy`` is low. The tile takes ``cfg_inj_site``, ``cfg_inj_lane`` and
``cfg_inj_persist`` only at an edge at which no beat in its replay buffer
carries the mark, and ``inj_held`` registers that condition one edge later, so
a marked beat keeps its fault until its verdict passes, through a freeze and
every reissue. A beat may be marked on ``bc_inject`` only after an edge at
which ``inj_held`` was low, ``cfg_inj_*`` had held the arm's fields for two
edges and the arm was set, and while the same arm stays set. The notch
registers the ``INJECT`` fields one edge after the write and the arm one edge
later, and marks no beat until such an edge has passed, so
``INJECT`` may be written at any time, also during a freeze.

The weight buffer has no reset, so a RUN job before the first LOAD after reset
gives undefined results. ``rs_valid`` is high for one unfrozen cycle per
result. Within a block the results leave in lane order, and blocks leave in
order, so the notch numbers them.

Hold and freeze
---------------

Edge 0 is the edge at which a tile's port register captures beat n. A failed
verdict raises ``rpl_req`` at edge 7. At edge 8 the hold registers of T0, T1
and every notch take the OR of the eight ``rpl_req``. Each notch presents
``bc_valid`` masked by its hold register and by its broadcast freeze register,
so from edge 9 no tile captures a beat. The failing tile holds beats n to n+8
and reissues them. The hold ends one edge after every ``rpl_req`` is low. The
stage registers T0, T1 and T2 keep their beats while held or frozen, and all of
them change on the same edges, so no beat is lost or repeated.

A parity error of beat n at the tile port, in the sideband or in the weight
buffer raises ``fatal``, ``rpl_req`` and ``err_valid`` at edge 2. A replay-buffer
parity error raises them at the second edge after its entry is read for
reissue. Where another beat's verdict fails at edge 1, that failure is reported
on its own at edge 1, so the tile reports twice. A tile reports nothing after
its fatal error, not even the verdicts of beats already in its pipeline.

The quantizer raises a freeze when a result that can reach it before the freeze
takes effect would belong to an output block that has no buffer. The freeze
stops the broadcast, every tile that is not replaying, and the notch
collectors. A replaying tile follows a freeze of its own instead, raised when
its next result would need an output block that has no buffer. Its older
results can still leave, so the oldest output block always completes.
