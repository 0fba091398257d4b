Rufiji-DPA design review
========================

The architecture plan was reviewed before design work started, against the
requirements alone, by working concrete cases through it: ordinary operation,
limits with errors and mode changes, and the budgets. Each finding was shown
with a failing case, and the plan was fixed before it was frozen. A second
review covered the tile control, freeze and register port as they were refined
afterwards (R2-1 to R2-5). Row I-1 was found while the lane was implemented, rows
I-2 to I-4 with the last RTL changes before freeze, and I-5 and I-6 in the top's first
clock tree. No requirement was eased.

The last column names the testbench runs (``test=...``), the Murphi models and
the flow records in ``runs/`` that cover each finding.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - At one result per block, a block's last beat passes at edge e+7 and the
       next block's first beat at e+8. Lanes 1 and 2 were read from the
       checkpoint after the next block had started, so they gave partial sums.
     - serious
     - A readout register per lane, loaded when the last beat passes and
       drained by the converter within four cycles.
     - ``test=workload``, ``test=random``, ``model/dpa_pipeline.m``
   * - DR-2
     - With two quantizer buffers, a failure on word 3 of a block leaves three
       to four output blocks open. A freeze from a count of free slots either
       loses results or stops the replay that would complete the oldest block,
       and the array hangs.
     - serious
     - Four block buffers, freeze decided from block indices, and no freeze of
       a replaying tile from the array's freeze.
     - ``model/dpa_messages.m``, ``test=replay`` (word 3, ``res_ready`` high and
       toggling), ``test=workload``
   * - DR-3
     - The quantizer's storage alone took most of a south notch, both south
       notches sat near 65% before routing growth, and the top came to about
       17,000 cells.
     - serious
     - A south strip of about 20 um for the input stage, sequencer, register
       port and quantizer, 18-bit buffer entries, and the top recounted at the
       first synthesis.
     - cell count per level and placed utilization by region in ``runs/``;
       entry equivalence in the reference model self-test
   * - DR-4
     - RUN job A (E = 254) is followed at once by RUN job B (E = 244). A tile
       that fails A's beat after B's configuration arrived reissues it shifted
       10 places too far, and every check agrees with the wrong value.
     - serious
     - The array drains before the first beat of every job, and ``cfg_*``
       changes only while the tiles are idle.
     - ``test=jobs`` (failure on the last beat of a job with the next job
       queued)
   * - DR-5
     - 2^2 is 1 mod 3, so P = 1000 at s = 5 with a stuck stage-2 select gives
       128000 instead of 32000, and both have residue 2.
     - serious
     - The aligner is also checked mod 7.
     - ``test=replay`` (injection at each aligner stage), ``test=arith``
   * - DR-6
     - A sum of 2^47 - 100 and 1000 legally saturates to residue 1 while the
       unsaturated prediction gives 2, so a legal saturation replayed to fatal.
       A saturation flag set after a failed beat also survived the replay.
     - serious
     - The adder is checked on its unsaturated 49-bit sum and the clamp by a
       duplicated overflow decision, and the flag is checkpointed and restored.
     - ``test=saturate``, ``test=arith`` (every s = 29 to 47 on both sides of
       the rail), ``test=fatal``
   * - DR-7
     - A layout that meets 1.0% in the tile and 2.0% in the top can put 2.4% on
       a clock gate in a multiplier band midway between bumps.
     - serious
     - Separate limits at clock cells (1.3% from the top, 0.7% in the tile, at
       1.25 times the load) and a script that adds both levels at every clock
       cell.
     - clock-cell drop of both levels on the power-virus IR results, ``runs/``
   * - DR-8
     - Read as one array, the 50 um bump pitch gives each rail half the bumps,
       and the top's drop about doubles to some 2.6%.
     - serious
     - VDD and VSS alternate on one 50 um checkerboard, and each rail is fed
       only at its own bumps.
     - the top's sign-off IR per rail with the bump map as sources, ``runs/``
   * - DR-9
     - P = 5 at s = -2 gives 1 (residue 1), where the planned right-shift
       formula predicted 0.
     - minor
     - r(A) = (r(P) - r(D)) x 2^-k mod m, with D the dropped bits.
     - reference model self-test, ``test=arith`` (every k = 1 to 21 and past
       256)
   * - DR-10
     - A tile that gated its own port register with a registered copy of hold
       would capture beat n+9, ten beats for nine entries.
     - minor
     - Each notch register T2 masks ``bc_valid`` with its own hold register.
       The tile has no hold input.
     - ``test=replay`` with the tile's assertion that the replay buffer never
       holds more than 9 unverified beats, ``model/dpa_pipeline.m``
   * - DR-11
     - A ``reg_clk`` reset 2 ns after ``reg_req`` rose cleared the held address
       and data while the core sampled them, which wrote zero to address 0.
     - minor
     - The held address, write data and read data have no reset, and the
       interface gives the outcome of an access that meets either reset.
     - ``test=reset`` (each reset alone mid-access, access in the first cycle
       after each reset)
   * - DR-12
     - With one weight block per lane, summing several blocks in one job gives
       w times the sum of activations, not a longer dot product.
     - minor
     - A RUN block gives one 32-element dot product per lane, and ``carry``
       continues the accumulators across a LOAD. 192 MACs a cycle are stated
       for a RUN job.
     - ``test=arith`` (carry over two RUN jobs with a LOAD between),
       ``test=jobs``
   * - R2-1
     - A replaying tile, exempt from the array's freeze, ran ahead and sent
       results for an output block that had no buffer yet.
     - serious
     - A replaying tile follows a freeze of its own, raised from the block
       index of its next result.
     - ``model/dpa_messages.m``, ``test=replay`` with ``res_ready`` toggling
   * - R2-2
     - A freeze and a failed verdict that start on one edge left T2 presenting
       its frozen beat to the failing tile, which a freeze does not stop. The
       tile captured the beat during the freeze and again when the broadcast
       resumed, so it was accumulated twice.
     - serious
     - T2 masks ``bc_valid`` with its freeze register as well as with its hold
       register.
     - ``model/dpa_messages.m``, ``model/dpa_pipeline.m``, ``test=replay``
   * - R2-3
     - The clamped value written to the accumulator had no check of its own,
       so a fault between the clamp and the register went through.
     - serious
     - A mod-3 check of the written value against the sum's residue, or the
       rail's after a clamp, in the verdict (kind ``CLAMP``).
     - ``test=replay`` (injection site 10), ``test=saturate``
   * - R2-4
     - With P a multiple of 7, a stage select that is wrong by an even
       distance passes both aligner residues.
     - serious
     - Each stage's select, taken where it drives its multiplexers, is
       compared with the second shift amount (kind ``SHIFT``).
     - ``test=replay`` (injection sites 2 to 7), ``test=arith``
   * - R2-5
     - A core-only reset right after an acknowledged write restarted the
       internal handshake while ``reg_req`` was still high, and the write was
       executed a second time.
     - serious
     - The internal handshake completes independently of ``reg_req``,
       ``reg_ack`` is held until ``reg_req`` falls, and an acknowledged access
       is never issued again.
     - ``test=reset``
   * - I-1
     - The aligner decided saturation once. A fault that saturated a partial
       sum which fits, or passed one that does not, changed the prediction to
       the rail's as well, so no residue saw it.
     - serious
     - A second saturation decision from the length of abs(P) and the second
       shift amount, compared under ``OVERFLOW``.
     - lane unit bench (``tb/unit/dpa_lane_tb.sv``), ``test=saturate``, mutants
   * - I-2
     - After the shortest ``rst_n`` pulse the top sampled the tiles' outputs
       one cycle before the tiles' own registered reset had cleared them, so
       a stale ``fatal`` or ``rs_valid`` could reach the error log or a block
       buffer.
     - serious
     - The core reset is held one edge past the synchronizer, to match the
       tile's registered ``rst``.
     - ``test=reset``, four-state check
   * - I-3
     - Registering the parity errors ahead of the error report moves ``fatal``
       for a bad beat to edge 2, when another beat's failed verdict can meet
       it at edge 1.
     - minor
     - Each is reported on its own and ``RPL_COUNT`` counts both, as the
       interface states. The bad beat's verdict at edge 7 can never pass.
     - ``test=fatal``, ``test=replay``
   * - I-4
     - With the block buffers' running maximum split over two edges, a
       conversion that started on the completing edge missed the last
       exponent.
     - serious
     - Completion is registered too, so a conversion starts one edge later,
       and the messages model holds each buffer one cycle longer.
     - ``make model-messages``, ``test=workload``, ``test=random``
   * - I-5
     - The gathered ``rpl_any`` loads the sequencer's drain test and, through
       ``take_next``, the input stage's ``ready`` in the same cycle as the hold
       registers. A north tile's request then crosses 450 um of the array and
       five levels of sequencer logic in one cycle (-280 ps after the tree).
     - serious
     - The next state can be ISSUE only from WAIT or ISSUE, and the drain
       test acts in FINISH alone, so ``take_next`` is written from the state,
       the job's length and the last beat, without the drain term. The
       function is unchanged (Yosys proved the sequencer equal to the frozen
       one with its drain term replaced as below, until commit ea02881 added
       the ``inject_free`` input, at which the proof now stops), and ``rpl_any`` now reaches
       ``op_ready``'s register through one gate. The drain test itself took ``rpl_any`` in the cycle that ends a
       job (``jobs_done``, ``carry_open``, the state; -180 ps after the tree
       before repair), and now reads the sequencer's own hold register. The
       edge by which that register lags is covered by the relayed busy flags,
       because a failing beat keeps its tile busy from capture to verdict, so
       every job still ends on the same edge. Neither Murphi model holds the
       drain test yet, so neither has confirmed it.
     - top-route-1 (the tree stage's repair), ``make equiv-sequencer`` and
       ``make equiv-sequencer-bad``, top-route-2, ``test=replay``,
       ``test=jobs``
   * - I-6
     - The quantizer converted a quarter block in one cycle, from a block
       buffer's ``phase`` and the conversion counter through the 576-bit read
       multiplexer and an element's shift and rounding into a FIFO quarter:
       856 ps of logic alone (-116 ps after the tree before repair).
     - serious
     - Each quarter is read into a read register one cycle ahead of its
       conversion, the first in the cycle that starts the block. The FIFO is
       still written in the four cycles after the start and the buffer is
       released on the same edge as before, so nothing changes at the ports.
     - ``test=arith``, ``test=random``, ``test=workload``
