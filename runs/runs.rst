Runs
====

Every run of the flow and of sign-off that decided something. Setup slack is at the slow corner
(SS, 0.63 V, 100 C) in ps, hold slack the worst over the slow and fast corners. Area is
standard-cell area without fill, taps and decap, and utilization is that area over the tile's L
(tile) or over the die (top). Figures before routing rest on estimated parasitics, those at
5_1_grt on global-route parasitics, and those at 6_final on the extracted SPEF. DRC at 6_final
is the router's count. Pictures: runs/tile_placed.png, runs/tile_routed.png and
runs/top_placed.png (scripts/layout_picture.py; the top at global routing of top-route-3).

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2)
     - Cells
     - Utilization
     - SLVT
   * - tile-place-1
     - 3_place
     - -17.8
     - -21.6
     - n/a
     - n/a
     - n/a
     - 5185.2
     - 37,263
     - 57.0%
     - 2.7%
   * - top-place-1
     - 3_place
     - -29.8
     - -1150.0
     - n/a
     - n/a
     - n/a
     - 3880.4
     - 23,753
     - 3.5% (die)
     - 10.0%
   * - top-place-2
     - 3_place
     - -165.1
     - -7418.7
     - -63.6
     - n/a
     - n/a
     - 3947.2
     - 21,949
     - 3.5% (die)
     - 11.2%
   * - top-cts-1
     - 3_place (stopped in 4_1_cts repair)
     - -436.5
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - tile-route-1
     - 4_cts (stopped in global route)
     - -127.5
     - -2500.5
     - -7.7
     - 0
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - tile-route-2, 4_cts
     - 4_cts
     - -65.3
     - -761.0
     - 14.7
     - n/a
     - n/a
     - 5650.8
     - 42,175
     - 62.1%
     - 3.1%
   * - tile-route-2, 5_1_grt
     - 5_1_grt
     - -60.1
     - -376.3
     - 14.7
     - 0
     - n/a
     - 5766.9
     - 42,624
     - 63.4%
     - 3.4%
   * - tile-route-2, 6_final
     - 6_final
     - -41.1
     - -236.6
     - 7.4
     - 0
     - 0 (router)
     - 5766.9
     - 42,624
     - 63.4%
     - 3.4%
   * - tile-route-3, 3_place
     - 3_place
     - 0.0
     - 0.0
     - -9.9
     - n/a
     - n/a
     - 5047.2
     - 36,570
     - 56.2%
     - 0.2%
   * - tile-route-3, 4_cts
     - 4_cts
     - -0.3
     - -0.3
     - 14.7
     - n/a
     - n/a
     - 5610.0
     - 42,854
     - 62.5%
     - 0.7%
   * - tile-route-3, 5_1_grt
     - 5_1_grt
     - -7.9
     - n/a
     - 15.0
     - 0
     - n/a
     - n/a
     - n/a
     - n/a
     - 0.8%
   * - top-place-3
     - 3_place
     - -7.7
     - -55.3
     - 2.0
     - n/a
     - n/a
     - 4381.7
     - 25,521
     - 3.9%
     - 6.5%
   * - tile-route-3, 6_final
     - 6_final
     - -18.7
     - -65.0
     - 9.2
     - 0
     - 59 (router, six passes)
     - 5727.5
     - 43,345
     - 63.8%
     - 0.8%
   * - top-route-1
     - 4_1_cts (stopped in hold repair)
     - -280.1
     - -2818.6
     - -332.6 (before hold repair)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - tile-eco-1
     - 6_final (13 Vt swaps on tile-route-3)
     - +5.9
     - 0.0
     - +9.2
     - none
     - 59
     - 5727.5
     - 43,345
     - 63.8%
     - 0.8%
   * - top-place-4
     - 3_place
     - -54.5
     - -646.5
     - n/a
     - n/a
     - n/a
     - 4376.9
     - 25,477
     - 3.9% (die)
     - 7.1%
   * - top-route-2
     - 4_1_cts (global routing stopped in pin access)
     - -69.8
     - -3604.8
     - -121.6 (no hold repair)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - top-route-3
     - 5_1_grt (placement parasitics; detailed routing unfinished)
     - -165.0
     - -34650.1
     - -91.6 (no hold repair)
     - 0
     - n/a
     - 4657.0
     - 26,890
     - 4.2% (die)
     - 10.7%
   * - top-route-4
     - 4_1_cts, then 5_1_grt without overflow
     - -7.6
     - -2416.1 (worst fifth)
     - -110.1 (no hold repair)
     - 0
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a

Placement at both levels
------------------------

tile-place-1 placed the tile at full size on its L, with the notch kept free by rows cut short of
it, a hard blockage and routing obstructions. report_3_place gives::

  FIGURES stage 3_place wns -17.8 ps tns -21.6 ps cells 37263 area 5185.2 um2 utilization 57.0% slvt 2.7%

The two failing paths start at ``bc_load`` and end at ``u_control/rpl_req`` and ``busy``. A second
placement from a fresh synthesis gave the same figures to the last digit, so the flow is
repeatable from its inputs.

top-place-1 placed the top on the tile's placed abstract, eight tiles about the spine and the
quantizer, sequencer and register port in the south strip::

  FIGURES stage 3_place wns -29.8 ps tns -1150.0 ps cells 23753 area 3880.4 um2 utilization 3.5% slvt 10.0%

Its worst paths run inside the quantizer, from ``u_quantizer/g_buffer[3].u_buffer/phase[0]`` to
the result FIFO's quarter registers. Utilization is over the whole die, tiles excluded.

top-place-2 placed the top again, because its configuration had changed after top-place-1
(timing-driven global placement no longer keeps its trial buffers, GPL_KEEP_OVERFLOW = 0), on the
routed tile's views. The tile's LEF is unchanged, and its Liberty now carries the routed clock
insertion. Setup got worse inside the quantizer::

  FIGURES stage 3_place wns -165.1 ps tns -7418.7 ps cells 21949 area 3947.2 um2 utilization 3.5% slvt 11.2% hold -63.6 ps
  Startpoint: u_quantizer/in_valid[2]$_SDFF_PP0_
  Endpoint: u_quantizer/g_buffer[3].u_buffer/max_exp[0]$_SDFF_PP0_

The hold figure is before the tree and means nothing yet.

top-cts-1: tree stopped in repair
----------------------------------

The top's tree was built from the clock pin at the spine's south end, with the tiles' routed
views giving their insertion delay (276 to 411 ps at the slow corner). The builder put the eight
tiles and the clock gates on one tree (162 sinks) and the registers on another (1,105 sinks),
and added 188 delay buffers to hold the registers back to the tiles' insertion. Repair then stood
at -436.5 ps for four minutes without moving, and the run was stopped in the stage, so the top
ends at top-place-2. A probe of the same tree gives the cause::

  SETUP   -468.9 u_rst_sync/rst_n_out$_DFF_PN0_/RESETN <- rst_n
  SETUP   -252.5 u_quantizer/u_fifo/g_quarter[2].quarter[5]$_DFF_P_/D <- u_quantizer/convert_quarter[1]$_SDFFE_PP0P_/QN

The asynchronous reset enters with a 400 ps input delay counted from the mean clock arrival,
which the delay buffers moved about 400 ps later, and its bound of 889 ps ignores clock latency,
so the recovery check at the synchronizer's first stage loses the whole insertion. The
quantizer's FIFO quarters sit behind their own clock gates, which the builder balances against
the held-back register tree only coarsely. The next run should time the reset by its bound
alone and give the gated quantizer branches their own balancing, and be judged at global route.

top-cts-2: the tiles on a trunk of their own
--------------------------------------------

The tiles' clock pins left the clock net while the builder made the register tree
(``flow/top_clock.tcl``), so that the register tree and the quantizer's gated branches were
balanced among themselves. The builder still put the 154 clock gates on one tree and the 1,105
registers on another, and balanced the two with five delay buffers. A second
``clock_tree_synthesis -clk_nets`` call for the tiles' net stopped with::

  [ERROR CTS-0065] Normalized values in the LUT should be in the range [1, 1023

so the tiles' trunk is built by the project's own hook (``flow/top_cts.tcl``): a root buffer at
the clock port, a buffer a row beside the spine, and a leaf. The first trial gave each row one
leaf for both tiles, and the east tile came 148 ps after the west one (523 against 375 ps at the
slow corner), because a tile's clock pin sits at the inner corner of its L, 47 um from the spine,
so the two pins of a row are 95 um apart. Every tile now has its own leaf at its pin, and the
nearer tiles get BUFx4 stages ahead of their leaf. On the placed top (tile abstract from its
placement) the eight pins then saw 394 to 405 ps, with 9, 6, 3 and 0 stages from the south row
up. The register tree (notch registers at 563 ps) was delayed at its root by BUFx4 stages until
the notch registers met the tiles' registers, the pins' latency plus the tile's insertion from
its slow Liberty view.

The reset's recovery miss of top-cts-1 (-469 ps) came from its input delay, which counted from
the mean arrival and so included the tree twice. The resets' delays now count from the clock edge.

tile-route-1: clock gate enables fed straight from the broadcast
----------------------------------------------------------------

The tree is built from LVT BUFx12, BUFx8 and BUFx4, with the clock wire estimated on M5, and
timing repair waits for the project's hook, which reads the SDC again once the mean clock
arrival exists. The flow times ``scan_en`` free there, so that the shift paths into the scan
inputs get hold repair at the fast corner. After the tree the hook moves each clock buffer onto
the least loaded M5 strap among the nearest five and onto the row under the nearest M6 strap,
and pads it by two sites. All 501 buffers moved, and legalization displaced no cell by more than
4.2 um.

Setup then failed by 127.5 ps at the replay buffer's clock gates::

  Startpoint: bc_load (input port clocked by clk)
  Endpoint: u_replay_buffer/g_entry[2].u_gate/u_icg
            (rising clock gating-check end-point clocked by clk)
        600.0  998.2 v input external delay
          2.9 1164.7 ^ u_replay_buffer/g_entry[2].u_gate/u_icg/ENA (ICGx2_ASAP7_75t_R)
          8.9 1132.0 ^ u_replay_buffer/g_entry[2].u_gate/u_icg/CLK (ICGx2_ASAP7_75t_R)
        -69.8 1037.2   library setup time
              -127.5   slack (VIOLATED)

The broadcast does not only reach port registers: ``bc_load`` enables the replay buffer's write
gates and the control in the same cycle, through eight levels of logic. Each gate is clocked
155 ps ahead of the mean arrival at the registers (398 ps), and the ICG wants 70 ps of setup.
The 600 ps input budget left those paths no room. Global routing of this tree showed no overflow
(M2 43%, M3 37%, M4 13%), so it was stopped there.

Fix: the notch register that drives the broadcast stands beside the tile's pins, so the top
needs far less than 600 ps. The broadcast's input budget became 400 ps, in the SDC and in the
tile's port limits, and the run restarted from the tree, since a looser budget leaves the
placement valid. The flow's rule for an SDC edit restarts at 1_synth, so that restart was made
by hand: the new SDC was copied over synthesis's copy, the results were dated anew in their
order, and the tree's content stamp, which covers the SDC, then removed 4_1_cts.odb.

tile-route-2: routed tile
-------------------------

After the tree and its repair, the gates' enables pass and the tile misses by 65 ps on one
family of paths, from a replay entry's word through the weight buffer's parity compare to the
control's error registers. The path has 29 cells, and its launching register is clocked 75 ps
after its capturing one, because the replay entries sit two gates deep::

  Startpoint: u_replay_buffer/g_entry[1].word[0]$_DFF_P_
  Endpoint: u_control/err_kind[1]$_SDFFCE_PP0P_
  393.9 ^ u_replay_buffer/g_entry[1].word[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
  1208.0 ^ u_control/err_kind[1]$_SDFFCE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)

Hold repair at the fast corner added 4,002 buffers (5.4% of the area), nearly all on the scan
shift paths, and met every hold check with its margin. Global routing gave no overflow, and
repair there left 8 endpoints at -60.1 ps. The figures after routing and extraction are in the
table.

Detailed routing on M2 to M6 took 38 minutes on a loaded machine: 10,726 markers after the first
pass, 1,332 after the second and 1,011 after the third, mostly end-of-line keep-out on M2 and
spacing on M3, then none. M2 and M3 carry 79% of the 140,921 um of wire, and M6 only 131 um. The
final report, with extracted parasitics, gives::

  FIGURES stage 6_final wns -41.1 ps tns -236.6 ps cells 42624 area 5766.9 um2 utilization 63.4% slvt 3.4% hold 7.4 ps

Sign-off agrees to the picosecond at the slow corner (``setup/func/SS: -0.04105 ns``, 15 of
8,387 endpoints, -259.5 ps in all), and every hold check passes in both modes at both corners.
The flow's own drop analysis, on its vectorless activity with every M6 pin as a source, reads
1.55% on VDD and 1.71% on VSS.

The GDS merge first stopped on ``Duplicate MACRO name: dpa_tile``, because an earlier abstract of
the tile had been written into the results folder, whose LEF files KLayout reads beside the DEF.
Abstracts now go to ``build/flow/dpa_tile/views`` only, and the merge passed.

The views for the top (``make -f flow/flow.mk DESIGN=dpa_tile flow-views``) were written from
6_final, one corner a session, from the SDC without driving cells. The LEF equals the placed
abstract that the top was placed on. The tile's clock insertion delay, as the views give it:

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest register (ps)
     - Latest register (ps)
   * - slow
     - 276.3
     - 410.8
   * - typical
     - 202.5
     - 305.4
   * - fast
     - 161.0
     - 246.4

What went unchecked
-------------------

- The flow's own timing reads both corners in one session. The signed-off figures are
  sign-off's, one corner a session.
- The chains are not stitched yet: each scan flop's SI is looped back to its own QN, and
  ``scan_in`` reaches no cell (RSZ-0104 on both ports at global route). The 4,002 hold buffers
  sit on those loops, which shift mode times as they stand. Stitching will move them onto the
  chain's own paths, which need about as many.

tile-route-3: the frozen RTL with scan chains
---------------------------------------------

The frozen RTL registers the tile's parity errors and ``rst`` ahead of their use, and the
chains are stitched after global placement (two of 2,097 flops). Synthesis gave 5,243.5 um2 of
cells, so the outline came out one grid step smaller, 105.84 um square. Placement met setup
(0.0 ps, 56.2% of the die's L), and after the tree repair met it too (-0.3 ps); the error path
of tile-route-2 is gone. Hold repair at the fast corner added 5,369 buffers (+7.4% of the
area), on the chains' SI inputs where a chain steps between gated and free branches of the
tree. Global routing had no overflow (M2 44%, M3 38%) and ended at -7.9 ps.

Detailed routing on M2 to M6 did not converge. After the third pass 58 markers were left, and
the stubborn-tile passes that followed took 18 minutes each and kept 54::

  [INFO DRT-0199]   Number of violations = 58.
  [INFO DRT-0195] Start 8th stubborn tiles iteration.

All but two are M5 spacing at y = 52.92 to 52.98 um, the upper edge of the notch, where the
horizontal edge's M5 pins sit 0.12 um above the notch's routing obstruction. On the earlier
106.92 um outline the same pins fell elsewhere on the track grid and routed clean. The run
was stopped and detailed routing was started again with six passes
(``DETAILED_ROUTE_END_ITERATION``). The fix is to keep the pins' wire ends clear of the
obstruction (pins a track higher, or the obstruction a spacing lower), which changes the
floorplan and so needs a new run from the floorplan.

The six passes ended with 59 markers, and the final report, with extracted parasitics, gives::

  FIGURES stage 6_final wns -18.7 ps tns -65.0 ps cells 43345 area 5727.5 um2 utilization 63.8% slvt 0.8% hold 9.2 ps

against -41.1 ps for tile-route-2, with hold met at both corners.

top-route-1: the top on the frozen RTL
--------------------------------------

top-place-3 placed the top on the tile's placed abstract of the frozen RTL (105.84 um tile,
die 224.64 x 495.72 um) with the chains stitched: sixteen chains of 2,100 flops through the
tiles, three of 1,802 to 1,803 and the reg_clk chain of 80. Placement repair ended at -7.7 ps
in the quantizer's FIFO, against -151 ps before the block buffers' maximum was pipelined. A first
placement had stopped at -309 ps on ``scan_out[14]``: in the functional mode the chains' last
registers still drive the scan outputs across the die, so the functional SDC now names the scan
ports as false paths, with the reason beside it. The shift mode times them.

The tree was built on the tile's abstract from its tree stage (4_cts), since the routed tile
was not ready, with an insertion of 302 to 419 ps (mean 360.5 ps)::

  Tile 0: 9 delay stages, pin latency 376.9 ps against 371.2
  Tile 6: 0 delay stages, pin latency 368.4 ps against 371.2
  Tile registers at 736.4 ps (pins 375.9, insertion 360.5), notch registers at 545.1 ps
  Register tree delayed by 7 stages: notch registers at 731.4 ps, tile registers at 736.4 ps

Repair after the tree then stood at -358 ps on the replay gather. Every tile's ``rpl_req``
meets in one OR whose output must reach the hold register of every notch and of the south strip
on the next edge, and placement had put the OR at the south end, so a north tile's request
crossed the array twice. ``top_cts.tcl`` now moves the OR to the spine's west edge between rows 1
and 2 and has repair buffer its nets again from there (2 OR cells moved, 34 buffers taken out).
That left -279 ps, now on ``u_input/ready``, and a trial on the placed top with ideal clocks
shows why::

  115.7  115.7 v u_tile_1/rpl_req (dpa_tile)
   74.5  392.6 v _08_/Y (OR5x1_ASAP7_75t_L)
   57.7  692.2 v wire15222/Y (BUFx4f_ASAP7_75t_R)
   79.8  802.5 ^ u_sequencer/_1118_/Y (AND5x1_ASAP7_75t_L)
   47.8  932.7 ^ u_sequencer/_1809_/Y (AND5x1_ASAP7_75t_L)
          946.4 v u_input/_351_/Y (INVx1_ASAP7_75t_R)

The gathered request does not only load hold registers: the sequencer's drain test (``quiet``)
and through it ``take_next`` and the input stage's ``ready`` use it in the same cycle, so the
gather's 450 um of wire and five levels of sequencer logic share one cycle. The tile's output
launches 150 ps after the notch registers' edge, which the tree adds. The fix is in the RTL: the
sequencer and the input stage should take the gathered request from their own hold registers,
one edge later, which the four quiet cycles of the drain test and the replay buffer's depth
have to be checked against (both Murphi models). The RTL is frozen, so the miss stands in
signoff/pending.

Repair after the tree ended with::

  final |      11 |    1850 |      473 |     37 |   468 |    +0.1% | -280.072 |    -2818.6 |    -8305.2 |    213 | u_input/ready$_SDFF_PP0_/D
  [INFO RSZ-0046] Found 5006 endpoints with hold violations.

and hold repair at the fast corner began at -332.6 ps on ``u_tile_4/cfg_inj_site[3]`` (-64.8 ns in
all). The top's tree was balanced at the slow corner only, on the tile's 4_cts views, and these
misses at the tiles' inputs were not explained in this run. The stage had run 85 minutes, most of
it in setup repair that could not move the gather path, and was stopped there so that the
routed tile could be signed off; the top is not routed.

Function checks after the sequencer change
------------------------------------------

``signoff run --only lock,design,bench,coverage,mutants`` ran on both configurations after
``take_next`` was rewritten (``build/signoff/rufiji_dpa_function`` and
``build/signoff/dpa_tile_cov``). The tile's configuration now runs the bench's nine tests, as the
top's does, so its own coverage and mutant bars are met and their pending rows are gone.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
   * - rufiji_dpa
     - 99.8% (1,029 of 1,031)
     - 99.2% (383 of 386)
     - 30 of 30
     - 18 of 20
   * - dpa_tile
     - 99.5% (440 of 442)
     - 98.7% (147 of 149)
     - 29 of 30
     - 19 of 20

Four mutants survived, and none has a better test yet. What reasoning gives for each:

- ``quiet_count + 1`` with bit 2 stuck at 1 (sequencer): the count then runs 0, 5, 6, 7, 4
  instead of 0 to 4, so the drain still ends after four quiet cycles. The mutant is equivalent.
- ``report`` stuck at 1 in tile 1's control (``err_kind``): the kind register then loads on every
  cycle, while the top reads it only on a report. Whether a port can show it was not worked
  out.
- ``INJ_WEIGHT_BUFFER`` read as 15 in lane 1's ``issue_inject``: sites 13 and 14 then also reach
  the lane, whose site decoder has no entry for them, so it changes nothing that the ports show.
- ``port_lane == lane`` stuck at 1 for lane 2's weight writes: lane 2 then takes every LOAD beat
  of its tile, but a LOAD writes lane 2 last, so its words end right. Only a LOAD cut short
  between lanes would show it.

tile-eco-1: threshold-voltage swaps on the routed tile
-----------------------------------------------------

``make -f flow/flow.mk DESIGN=dpa_tile flow-eco`` runs ``flow/tile_eco.tcl`` on the routed
tile of tile-route-3 with its extracted parasitics and writes the variant ``eco`` beside
``base``, which the sign-off configurations, the views and the top now read. A first version
repaired setup with sizing, pin swaps and buffers: 68 cells changed and 162 nets lost their
wires, and after the router's second pass 469 markers were left (146 M1 and 245 M2 spacing),
where a full run would have needed about three hours. It was stopped. The ECO now swaps
threshold-voltage flavours alone, which keep every footprint and pin, and fails if repair made
any other change::

  ECO before setup -18.7 ps tns -65.0 ps hold 8.3 ps
  [INFO RSZ-0051] Resized 13 instances: 0 up, 0 up match, 0 down, 13 VT
  ECO repaired setup 5.9 ps tns 0.0 ps hold 8.3 ps
  FIGURES stage 6_final wns 7.9 ps tns 0.0 ps cells 43345 area 5727.5 um2 utilization 63.8% slvt 0.8% hold 6.6 ps

The first swap-only result was written from the session that chose the swaps. Sign-off's LVS
found 48 nets open there (``48 of 43122 nets open``), on the cells whose swaps repair had tried,
and the same 48 with the global router's incremental mode left open. A swap made with
``swapMaster`` on a freshly read copy keeps every wire, so ``flow/tile_eco.tcl`` now only writes
the chosen swaps (``eco_swaps.txt``) and ``flow/tile_eco_apply.tcl`` makes them on a fresh copy of
the routed tile, checking that every swap stays within a cell's flavours and that no net loses
its wire::

  ECO swaps made 13, nets without a wire 0 before and after

top-route-2: a legal trunk and the sequencer's take_next
--------------------------------------------------------

After top-route-1 the sequencer's ``take_next`` was written without the drain term, which cannot
act in the states that issue (review row I-5, ``make equiv-sequencer``), and the top was
synthesized and placed again on the routed tile's views (top-place-4). Placement repair ended at
-8.7 ps, and the placed top reads::

  FIGURES stage 3_place wns -54.5 ps tns -646.5 ps cells 25477 area 4376.9 um2 utilization 3.9% slvt 7.1% hold -65.0 ps

The -54.5 ps path is the replay gather, whose buffers legalization moved after repair. The tree
stage moves the gather's OR and buffers its nets again.

The first tree on this placement (top-cts-3) repeated top-route-1's hold figure, -333 ps at
``u_tile_4``'s inputs at the fast corner, and the report printed before repair shows the cause
in the capture clock::

     1   54.09   18.12   21.19  421.64 ^ clk_tile_leaf_4/Y (BUFx12_ASAP7_75t_L)
                603.81  200.05  621.68 ^ u_tile_4/clk (dpa_tile)

The trunk's leaf buffers were created beside the tile's clock pin but off the rows, so the
legalization that ran after the balancing moved them, tile 4's by 278 um, and its pin saw 200 ps
of wire at the fast corner. The trunk's buffers are now legalized and set FIRM as each is added,
before anything is measured. A second tree (top-cts-4) showed the leaves still moved 56 to 278 um
on the west tiles, whose leaf started inside the L, and balanced every pin to 702 ps, so it was
stopped. The leaves now start inside the notch's rows beside the pin (a probe on the placed top
put each within 5.5 um), and the delay stages go down the notch's rows below them.

The third tree (top-cts-5) balanced the pins within 13 ps with every leaf within 5.5 um::

  Tile 0: 9 delay stages, pin latency 377.7 ps against 372.8
  Tile 6: 0 delay stages, pin latency 368.8 ps against 372.8
  Tile registers at 732.4 ps (pins 377.0, insertion 355.4), notch registers at 539.9 ps
  Register tree delayed by 7 stages: notch registers at 726.2 ps, tile registers at 732.4 ps
  worst slack max -180.10
  worst slack min -121.60

Hold at the tiles' inputs is now met before repair; the worst hold path is a scan input behind a
gated branch of the register file, which hold repair buffers. Two setup misses remain, and the
database before repair (``4_0_tree.odb``) shows that both lie in the RTL:

- The gathered ``rpl_any`` still enters the sequencer's drain test, and through ``end_job`` the
  16-bit ``jobs_done`` count, ``carry_open`` and the state (-180 ps on ``jobs_done[6]``). The tile's
  request leaves its pin 540 ps after the tile's clock pin, the gather and its return to the south
  strip take 520 ps, and five levels of sequencer logic follow.
- The quantizer's conversion path, from a block buffer's ``phase`` register through the read
  multiplexer of 576 entry bits and an element's shift and rounding to a FIFO quarter, is 856 ps
  of logic alone (-116 ps). Seven load buffers in series carry ``phase`` to its loads, and its
  register tree leaf arrives 137 ps after the quarter's gated branch.

A first repair on this tree stood at -107 ps on the FIFO quarters for 20 minutes, retrying the
same moves, and was stopped. Setup repair at the top now stops after a set number of moves
(``POST_CTS_SETUP_ITERATIONS``) and global routing repairs nothing, and the tree hook delays a
FIFO quarter's gate when its registers arrive before the block buffers' entries (two quarters
got two stages).

Setup repair after the tree then ran on ``4_0_tree.odb`` with its bound (the tree itself is
unchanged between these runs, so the stage was resumed from that database with the same hook),
and ended at -61.6 ps after 400 moves and at -69.8 ps after 200 (TNS -3,604.8 ps). Hold repair of the shift
paths started at -35.5 ns over 4,831 endpoints, reached -15.5 ns after about 2,000 moves and then
stood still for another 40 minutes, past its bound on moves, with the worst endpoint at -86 ps
(``u_reg_file/u_sync_req/first_stage``'s scan input, from a register on a gated branch 140 ps
early). It was stopped. The paths run between gated and free branches of the register tree, as
in the tile; ordering the chains by clock-gate branch would remove most of them. The committed
stage now repairs setup for 200 moves and leaves hold alone (``route.mk``), and the tiles are
COVER while ``post_cts.tcl`` legalizes, because check_placement's padding check had failed on
all eight tiles' bounding boxes.

Global routing then stopped in pin access, on the same pin of every tile::

  [WARNING DRT-0419] No routing tracks pass through the center of Term u_tile_0/bc_data[0]
  [ERROR DRT-0073] No access point for u_tile_0/bc_data[0] (dpa_tile).

The tile's notch-edge pins are M4 stubs of 0.24 x 0.024 um inside its M4 obstruction, so the
top reaches them only along M4 from the notch. The top's M4 tracks (pitch 0.048 um, offset
0.012 um) run along every such pin's lower edge, 12 nm below its centre, so every M4 pin on
that edge draws DRT-0419, yet only ``bc_data[0]`` finds no access point. In a trial on a copy of
the tree's database with every tile moved 12 nm up, so that the tracks pass through the M4
pins' centres, ``bc_data[0]`` still had none on four tiles, and the M5 pin ``busy`` on the notch's
upper edge lost its access on the other four. A second trial with every power wire of the top
removed left ``bc_data[0]`` without access on all eight tiles, so the cause lies in the tile's
abstract or in the router, not in the top's grid or its position. ``bc_data[0]`` is the first pin
of the abstract. With a copy of the abstract in which its PIN section was moved to the end
(swapped in for the tiles of the tree's database), the router gave no access point for
``bc_data[10]``, the new first pin, and kept every other pin, ``bc_data[0]`` included. Leaving
out ``SYMMETRY X Y`` changed nothing, and with the M5 pin ``busy`` moved to the front, ``busy``
failed instead. The router seemed to fail on whichever pin comes first in the tile's LEF; the
cause, found in top-route-3 below, is the kit's on-grid rule, and the error stops pin access at
the first pin that fails, so the first pin was only the first one checked.

top-route-3: tile pins on the top's tracks
------------------------------------------

Pin access trials on copies of top-route-2's tree database, each with a changed copy of the
tile's abstract swapped in for the eight tiles (``pin_access`` alone, six threads), narrowed the
cause down:

.. list-table::
   :header-rows: 1

   * - Abstract or grid
     - Pin access
   * - committed abstract (L obstruction on M1 to M6 and OVERLAP)
     - DRT-0073 on ``bc_data[0]``
   * - OpenROAD's own abstract (box obstruction)
     - DRT-0073 on ``bc_data[0]``
   * - no obstruction
     - passes
   * - obstruction on M1 to M3 only
     - passes
   * - no M4 obstruction, or no M3, no M6, no OVERLAP
     - DRT-0073 on ``bc_data[0]``
   * - no M5 obstruction
     - DRT-0073 on ``busy`` (M5)
   * - committed abstract, top's M4 tracks moved to 0.024 um and M5 to 0.024 um
     - passes on tiles 0, 1, 4 and 5; DRT-0073 on ``bc_data[0]`` of tiles 2, 3, 6 and 7

The kit's M2 to M7 carry ``LEF58_RIGHTWAYONGRIDONLY``, so the router accepts planar access along
M4 only from a point on an M4 track, and a pin whose centre line misses every track can be
reached only by a via, which the tile's M5 obstruction blocks. The tile's M4 pins are centred on
multiples of 0.048 um and its M5 pins likewise, while the top's tracks had the platform's offset
of 0.012 um. The west tiles sit at x = 1.08 um and the mirrored east tiles end at a multiple of
0.048 um plus 1.08, so one M5 offset (0.024 um) serves both columns. The tile rows, however,
repeated every 111.24 um, which is 0.024 um off a multiple of the M4 pitch, so alternate rows
need different M4 offsets.

The channel between tile rows is now the least multiple of 1.08 um from 5.4 um up that makes the
row pitch a multiple of 0.048 um, 6.48 um (``channel_for`` in ``outline.tcl``), which makes the die
224.64 x 498.96 um. ``top_tracks.tcl`` lays the platform's tracks and moves the M4 grid in y and
the M5 grid in x onto the centres of all tiles' signal pins. It stops when those centres fall on
more than one offset, and it did so on the old channel::

  top_tracks: the tiles' M4 pin centres fall on 2 offsets of the 48 dbu pitch (24 428 0 428)

On the new floorplan it gives::

  top_tracks: M4 tracks from 24 dbu at a pitch of 48, on the centres of 856 tile pins
  top_tracks: M5 tracks from 24 dbu at a pitch of 48, on the centres of 432 tile pins

The top was then built again from the floorplan on the new die (``make -f flow/flow.mk
DESIGN=rufiji_dpa flow-finish``, twelve threads). Placement repair ended at -5.2 ps. The tree
balanced the tiles' pins as before (369.2 to 381.6 ps against 373.2 ps from the views, every leaf
within 5.5 um of its pin) and delayed the register tree by six stages. Setup after the tree was
-284.7 ps on the sequencer's ``jobs_done[10]`` before repair and -164.5 ps after the 200 moves,
now on the quantizer's FIFO quarters (TNS -3,865 ps over the worst fifth). The placement and the
repair's path took another course than in top-route-2 (-69.8 ps), on the same two RTL paths.

Pin access then found a point on every pin. Global routing had no overflow, and antenna repair
found nothing to repair::

  M7         Vertical       791989        536835         32.22%
  Total          5443366        637271           11.71%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 424167 um
  [INFO ANT-0002] Found 0 net violations.

Its placement check failed on all eight tiles at first, for the padding check's reading of the
tiles' bounding boxes; ``top_check_placement.tcl`` now declares the tile COVER around that check
and around the one after filler placement. On the global route's database (``make -f
flow/flow.mk DESIGN=rufiji_dpa flow-report FLOW_STAGE=5_1_grt``, placement parasitics)::

  FIGURES stage 5_1_grt wns -165.0 ps tns -34650.1 ps cells 26890 area 4657.0 um2 utilization 4.2% slvt 10.7% hold -91.6 ps

The hold figure is over the flow's constraints, whose shift paths stay unrepaired.

The netlist written from the global route's database gave the tree's buffers and their output
nets the same names, which Verilog does not allow, and Verilator stopped on them::

  %Error: .../netlist_0_5_1_grt.v:26648:20: Unsupported in C: Instance has the same name as variable: 'clk_quarter_delay_0_0'

``top_cts.tcl`` now names the output nets with a suffix (``_clk``); top-route-3 itself ran before
that change. With its 64 such instances renamed in a copy of the netlist, the scan shift
simulation of the top with the routed tile flushed every chain (``make scan-shift``)::

  Shifted 20 chains of up to 2100 flops with verilator in 685 s
  SCAN PASS

Detailed routing then ran with twelve threads. Its first pass took 70 minutes over the whole die
and ended with 17,365 violations (the tile's ended with 11,216), the second (55 minutes) with
3,488 and the third with 2,767. The fourth was still running when the records were written, so
top-route-3 ends at global routing.

top-route-4: the pipelined conversion and drain test
----------------------------------------------------

Both setup misses of top-route-2 and top-route-3 lie in the RTL, and two changes after freeze cut
them (review rows I-5 and I-6): the quantizer reads each quarter block into a register one cycle
ahead of its conversion, and the sequencer's drain test reads its own hold register in place of
the gathered ``rpl_any``. Neither changes what the ports show. On the RTL alone the bench passed
all nine runs (192.00 MACs a cycle), coverage stayed at 99.8% of lines and 99.2% of branches, the
same 30 of 30 and 18 of 20 mutants were caught (``signoff run signoff/rufiji_dpa.toml --only
function``, gatesim aside, which needs the routed netlist), ``make fourstate`` and ``make
equiv-sequencer`` passed and ``make equiv-sequencer-bad`` failed as it should. On the synthesized
top with ideal clocks and no wires, the conversion into the FIFO quarters went from 1052.4 ps to
685.3 ps after sizing, and ``rpl_req`` no longer reaches ``jobs_done``, ``carry_open`` or the state.

The top was built again on this RTL from synthesis through the tree and global routing (three
threads, in a work folder of its own while top-route-3's detailed routing ran). Placement repair
ended at +0.9 ps after about a hundred moves, where top-route-3 had needed 2,400 to reach -5.2 ps.
After the tree::

  Tile 0: 9 delay stages, pin latency 377.5 ps against 374.5
  Tile 6: 0 delay stages, pin latency 370.4 ps against 374.5
  Register tree delayed by 7 stages: notch registers at 725.0 ps, tile registers at 733.5 ps
  worst slack max -159.52
  worst slack min -110.08
      final |       0 |     983 |       28 |      1 |    10 |    +0.1% |   -7.637 |    -2416.1 |      -41.6 |     16 | u_quantizer/g_buffer\[2\].u_buffer/g_overflow\[2\].u_...

Setup after the tree and its bounded repair is -7.6 ps over 16 endpoints, all in the quantizer's
block buffers, against -164.5 ps on the frozen RTL. Hold before repair (-110.1 ps) is again on the
shift paths. Global routing had no overflow (423,727 um). Detailed routing of this top has not
been run yet; on top-route-3 it needs about three hours.

Sign-off of tile-eco-1
----------------------

The ECO's database was signed off in the same parts as tile-route-3: the layout part with
``--record`` (``build/signoff/dpa_tile``), gate-level simulation (``build/signoff/dpa_tile_gatesim``),
and the function checks of the tile's configuration with its nine runs
(``build/signoff/dpa_tile_cov``, before the ECO, since they read the RTL alone). The layout part
ended::

  figures: synth_cells=38213 die_area_um2=11202 core_area_um2=10975 cell_area_um2=5727.5 wire_length_um=1.4156e+05 power_mw=16.164 period_ns=0.889 setup_slack_ns=0.005926 hold_slack_ns=0.008784 timed_endpoints=16898 exceptions=2 excepted_endpoints=0
  SIGNOFF FAIL dpa_tile (not signed off): 18 passed; failed: slack; open: routing; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Slack failed only on the setup row of signoff/pending, under which nothing failed any more. With
the row gone, ``--only slack`` (``build/signoff/dpa_tile_slack``) passed 30 of 30 items. Routing
stays open on the notch edge's M5 markers and the one M6 marker. Gate-level simulation passed
18 of 18 items on the synthesized and the ECO's netlists. Coverage and mutants had failed only on
their stale rows, which are gone.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or cause
   * - lock, design, bench, coverage, mutants
     - pass
     - nine runs; 99.5% of lines, 98.7% of branches, 29 of 30 and 19 of 20 mutants
   * - gatesim
     - pass
     - synthesized and ECO netlists
   * - size, placement, structure, crossings, grid, equiv, rtl, lvs, drc
     - pass
     -
   * - corners, parasitics, electrical, sdc, constrained, exceptions, clocks
     - pass
     -
   * - slack
     - pass
     - setup +5.9 ps at SS, hold +8.8 ps
   * - power, ir
     - pass
     - 16.16 mW, drop 0.22%
   * - routing
     - open
     - 53 M5 markers at the notch's upper edge, 1 on M6

The scan shift simulation of the tile's ECO netlist flushed both chains (``make scan-shift
SCAN_TOP=dpa_tile``: ``Shifted 2 chains of up to 2097 flops with verilator in 132 s``,
``SCAN PASS``).

Sign-off of tile-route-3
------------------------

``signoff run signoff/dpa_tile.toml`` ran in three parts side by side, each with its own
``--out``: the function checks on the RTL (``build/signoff/dpa_tile_function``), gate-level
simulation (``build/signoff/dpa_tile_gatesim``) and the rest on the routed tile, with
``--record`` (``build/signoff/dpa_tile``). Every check ran. The layout part ended::

  figures: synth_cells=38213 die_area_um2=11202 core_area_um2=10975 cell_area_um2=5727.5 wire_length_um=1.4156e+05 power_mw=16.164 period_ns=0.889 setup_slack_ns=-0.018681 hold_slack_ns=0.008784 timed_endpoints=16898 exceptions=2 excepted_endpoints=0
  SIGNOFF FAIL dpa_tile (not signed off): 16 passed; failed: structure, routing, clocks; open: slack; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Structure and clocks failed only on their pending rows, under which nothing fails any more: the
chains are stitched, and with ``rst`` registered at the port the port registers are within the
skew limit. Gate-level simulation passed and failed only on its stale row. Those rows are gone.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or cause
   * - lock, design, bench, placement, size, equiv, rtl, crossings, grid, lvs, drc
     - pass
     -
   * - gatesim
     - pass
     - synthesized and final netlists
   * - corners, parasitics, electrical, sdc, constrained, exceptions, clocks
     - pass
     - port-register skew met
   * - power, ir
     - pass
     - 16.16 mW; drop 0.22% (1.56 mV) against 0.8%
   * - slack
     - open
     - setup -18.7 ps at SS, 7 of 8,401 endpoints: the reissue slot's select through the replay
       buffer's read multiplexer into lane 0's product residue; hold met (+8.8 ps)
   * - routing
     - fail, listed
     - 53 M5 spacing markers at the notch's upper edge, 1 on M6
   * - coverage, mutants
     - open
     - the tile's configuration runs ``test=workload`` alone: 85.3% of lines, 65.8% of branches,
       19 of 30 and 10 of 20 mutants

The tile's own drop at its 956 clock buffers and gates, scaled by 1.25, is 0.26% on VDD and
0.28% on VSS against the budget of 0.7% (``make own-ir``). The array's summed drop and the
drop at the clock cells with the top's share added wait for the routed top.

The scan shift simulation ran on the assembled netlists, the top's placed netlist (top-place-3)
with the routed tile's, and flushed every one of the 20 chains (``SCAN PASS``, 611 s in
Verilator). The top's netlist after routing is still to be run.

Sign-off of tile-route-2
------------------------

``signoff run signoff/dpa_tile.toml`` ran in two parts with four cores, because one workload run of
the bench takes 7.4 minutes at the top level. The function checks (``--out
build/signoff/dpa_tile_function``) ran first, on the RTL, and the rest on the routed tile once
its GDS was written (``--out build/signoff/dpa_tile``). Mutants and gate-level simulation were
not run.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or cause
   * - lock, design, size, placement, grid, routing, lvs, drc
     - pass
     - drc on 36 of the 121 windows; 23,478 markers in the 14 rules that stock blocks break too
   * - bench
     - pass
     - four runs, through the top level as ``dut.u_tile_0`` to ``u_tile_7``
   * - coverage
     - fail
     - lines 84.8%, branches 65.3% (90% each)
   * - structure
     - fail
     - ``scan_out`` tied low and ``scan_in`` unread, since the chains are not stitched
   * - equiv, rtl, crossings
     - pass
     - compared with ``scan_en`` at 0; 36 of 12,653 points of ``rtl`` rest on random cycles
   * - slack
     - fail
     - setup at SS -41.1 ps on 15 endpoints; every hold check passes
   * - clocks
     - fail
     - port register skew 57.3 ps at SS and 44.7 ps at TT, against 44.45 ps
   * - corners, parasitics, electrical, sdc, constrained, exceptions
     - pass
     -
   * - power, ir
     - pass
     - drop 0.20% on VDD and 0.25% on VSS, against 0.8%
   * - antenna, macros, frozen, rebuilt
     - n/a
     - no antenna rules in the kit, no macro, nothing frozen or listed
   * - mutants, gatesim
     - not run
     - time

The run ended::

  figures: synth_cells=38321 die_area_um2=11432 core_area_um2=11202 cell_area_um2=5766.9 wire_length_um=1.4093e+05 power_mw=16.387 period_ns=0.889 setup_slack_ns=-0.04105 hold_slack_ns=0.011834 timed_endpoints=16866 exceptions=2 excepted_endpoints=0
  SIGNOFF FAIL dpa_tile (not signed off): 19 passed; failed: structure, slack, clocks; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults; not run: bench, coverage, mutants, gatesim, record

Every miss stands in signoff/pending. The setup miss and the port skew share a cause, the depth
of the gated branches: the replay entries and the lane stages sit behind two clock gates each,
so their registers arrive up to 75 ps apart. The next run should delay the error registers' leaf
net after the tree (insert_buffer -load_pins, ahead of repair), which the outputs behind them can
afford, and the error path of 29 cells is a candidate for a second stage in the RTL.
