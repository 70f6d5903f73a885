Clock tree trials for release 1.2
=================================

Release 1.2 gates the clocks of the memories, of the memory capture registers and of the
register banks that load on events. Synthesis of the release 1.2 RTL gives 30 memory gates
(``ICGx8DC``), 22 gates of the RTL on ``ICGx1`` (the four of release 1.1 and 18 capture gates)
and 113 bank gates on ``ICGx1``, 165 in all, and 89,934 cells. The placed database of the first
run of the release 1.2 flow (run route8, 96,680 cells, worst setup slack -24.7 ps on placement
estimates) feeds every trial below. Trials 1 to 13 ran the tree stage (``flow/cts.tcl``) up to its
slew check with OpenROAD on 8 threads, and trials 15 and 16 on 4; trials 14 and 17 to 19 ran a
script of their own on a saved tree-stage database, and trial 20 ran the committed stage on 1
thread. Every figure is a placement estimate at SS. Release
1.1's tree stage, on its own placement, had 9 sinks on the gates' tree, 12,655 on the register
tree, its crossing registers at 333.0 ps and no pin over the 74 ps clock-path limit.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 6 40 54

   * - Trial
     - Change
     - Result
   * - 1
     - The release 1.1 tree stage, with the memory gates taken off the clock net in the place
       of the memory pins (the stage of run route8)
     - The tree builder put the 135 register gates and the five channel roots on a tree of
       their own (124 sinks, 373 um of wire a sink on average) and balanced it against the
       register tree (5,987 sinks) with 131 delay buffers, ten ``BUFx16f`` stages of about
       230 ps ahead of the register tree's root. ``clk`` sinks 247.3 to 528.9 ps, 281.7 ps of
       skew; ``axi_clk`` 228.6 ps of skew; crossing registers at 454.8 ps; 68 pins over the
       limit, worst 157.6 ps at the output of the ``ICGx1`` capture gate of history bank 3.
       The stage stopped on its slew check
   * - 2
     - Each register gate placed at the centre of its registers, ``-delay_buffer_derate 0``
     - 121 delay buffers, so the option did not stop the balancing. 257.9 to 551.1 ps, 293.1
       ps of skew, 67 pins over, worst 150.6 ps
   * - 3
     - Register gates on ``ICGx3``, the tree builder's delay buffers removed, and each gate's
       clock input moved up its tree one buffer at a time, with an estimate of the parasitics
       for each move
     - Stopped after 30 minutes in the moves, a tenth of the gates done
   * - 4
     - As trial 3, with the moves made in rounds, one estimate a round
     - Gated groups from 43.7 ps early to 146.0 ps late against the free registers, median
       19.2 ps late. 16 gates moved. Groups with a tree of their own (192 to 512 registers)
       stayed 84 to 146 ps late, since a move to the next net up did not bring them closer
   * - 5
     - As trial 4, with each register gate taken off the gates' tree after the tree was built
       and hung on the net that feeds its nearest leaf buffer, the gates' tree removed
     - Gated groups 70.6 ps early to 108.9 ps late, median 12.1 ps late, 92 gates moved.
       The moves loaded the branch nets (up to 14 loads and 49.6 fF), and the crossing
       registers came at 414.6 ps. ``clk`` sinks 173.5 to 437.8 ps, 42 pins over, worst
       121.9 ps on leaves below the bank gates
   * - 6, 7
     - Each register gate split into copies that clock at most 16 registers within 40 um, no
       copy across a channel edge, placed at the centre of their registers and taken off the
       clock net before the tree is built; each copy hung on the net that feeds its nearest
       leaf buffer. Trial 7 measures all groups of a round before it moves any, since trial 6
       retimed the design after every move
     - 782 register gates, 647 of them copies. Trial 6 was stopped in its moves. In trial 7
       the gated groups read 154.7 ps early to 176.5 ps late, median 70.5 ps late, after the
       moves: the copies loaded the nets above the leaves, which the tree builder had sized
       without them. Stopped before its slew check
   * - 8
     - As trial 7, with a flop standing in for each gate at its place while the tree is built,
       so that the tree builder clusters the gates with the registers around them. Each gate
       then takes its stand-in's leaf net
     - The tree builder took 6,644 register sinks and left only the five channel roots on a
       tree of their own. The gated groups read 73.9 ps early to 93.8 ps late, median 32.7 ps
       late: 242 gates that did not move averaged 57.9 ps late, 253 moved one buffer up
       31.7 ps, 283 moved two 11.7 ps. The moves loaded the nets above, and the crossing
       registers came at 384.6 ps
   * - 9
     - As trial 8 on ``ICGx5p33DC``, each gate hung on the net above its stand-in's leaf, in
       the place of the leaf buffer
     - Worse: median 59.9 ps late, up to 165.7 ps, crossing registers at 426.4 ps. A leaf
       net of stand-ins put its gates on the net above, sized for one buffer
   * - 10
     - As trial 8, on SLVT ``ICGx8DC`` (22 ps into 12 fF at SS), with gate copies moved up only
       when more than 40 ps late and the channel roots still at 15 ps
     - The channel roots moved up 0 to 3 buffers and ended 9.6 to 24.2 ps late. The gated
       groups read 9.2 ps early to 102.1 ps late, median 32.8 ps late (686 copies unmoved at
       41.0 ps late on average, 80 moved one buffer, 16 two). The run ended after its moves,
       when its script file was replaced under it, so its slew and skew were not read
   * - 11
     - As trial 10, with 13 flops standing in for each gate copy, since a copy's clock pin
       loads its leaf as 13 flops do (5.94 fF against 0.46 fF)
     - The crossing registers came back to 336.3 ps. The gated groups read 26.2 ps early to
       68.1 ps late, median 14.7 ps late, none moved. The memory gates ended 17.8 ps early to
       20.0 ps late. The project's clock report on the trial's database with placement
       estimates: ``clk`` flops 274.0 to 381.8 ps at SS, 107.8 ps of skew, against 80 and
       350; 70.9 ps of skew at FF; the memory groups within 38.2 ps. 5 tree pins over the
       limit, worst 91.0 ps at a branch copy and 74.3 to 75.8 ps at four register-file gates
   * - 12
     - As trial 11, with gate copies moved up when more than 25 ps late, and up to six rounds
       of moves
     - The first channel root moved up six buffers, to 12.9 ps late. 58 gate copies moved;
       the groups read 26.8 ps early to 49.6 ps late, median 13.7 ps late. The clock report:
       ``clk`` flops 270.8 to 364.1 ps at SS, 93.3 ps of skew; ``axi_clk`` flops 340.4 to
       358.4 ps, over the insertion target since that tree is delayed to meet the crossing
       registers; 62.2 ps of skew at FF; the memory groups within 33.0 ps. 11 tree pins over
       the limit, worst 92.1 ps at the clock pins of two history memory gates that moved up
       onto nets above their leaves
   * - 13
     - As trial 12, with gate copies moved up when more than 20 ps late, and up to eight
       passes of the tree-stage splits
     - The splits converged in nine passes, and no tree pin is over the limit (worst 58.9 ps).
       The gated groups read 27.7 ps early to 51.5 ps late, median 11.8 ps late. The clock
       report: ``clk`` flops 278.9 to 368.7 ps at SS, 89.7 ps of skew, and 97.3 ps over all
       ``clk`` sinks with a history memory at 271.4 ps; ``axi_clk`` flops 315.4 to 333.4 ps;
       62.2 ps of skew over the flops at FF; register files within 19.1 ps

   * - 14
     - Trial 13's database, with a pass after the splits that moves each register gate copy
       and each leaf buffer whose latest register comes after 345 ps up one buffer, keeps a
       move only where that latest register comes earlier, in up to five rounds, and then runs
       the splits again (a script of its own on the tree-stage database, not in the flow)
     - Worse. The first round moved 219 inputs and kept 63; each later round found more
       groups over 345 ps (265, 325, 334, 472), since the kept moves loaded the nets above
       them and made the other groups on those nets later. ``clk`` sinks ended 271.4 to
       433.9 ps, and the splits after it met branches of 385.7 ps. Not taken into the flow

   * - 15
     - As trial 13, with each channel root judged by all the registers that it clocks,
       through its gate copies, instead of by the gates' clock pins. In trial 13 the fifth
       channel root read 11.8 ps late by its gates' clock pins while the register-file capture
       registers behind those gates came 50.7 to 51.5 ps after the free registers, and the
       channel reached them through three of the tree builder's delay buffers
     - The channel roots moved up 6, 5, 5, 0 and 2 buffers (378, 438, 262, 454 and 410
       registers). ``clk`` flops 268.3 to 358.3 ps at SS, 89.9 ps of skew over all ``clk``
       sinks, against 271.4 to 368.7 ps in trial 13; 63.5 ps at FF; worst tree pin 57.8 ps.
       The late end is now gate copies of the register tree under one level-4 buffer
       (context memory A's capture registers, the register window, the filter's live and next
       banks, 355 to 358 ps), and the early end free registers of the sequencer and the
       history capture registers under the second channel root (268 to 284 ps)
   * - 16
     - As trial 15, with the trunk's buffer at the roots' end left out, so that the trunk's
       last buffer drives the roots, 76 um away (three stages instead of four), and a
       delay buffer ahead of each channel root, gate copy or leaf more than 30 ps before the
       free registers, before the splits
     - The trunk shift moved every ``clk`` sink earlier: flops 259.4 to 343.1 ps, so the
       insertion target is met, but 95.5 ps of skew over all ``clk`` sinks, with the history
       memories at 247.6 ps. The delays found no early group before the splits, since the
       groups became early through the splits' copies, and put two on ``axi_clk`` leaves,
       which are balanced against their own crossing registers. Worst tree pin 73.6 ps, at the
       ``axi_clk`` root's input behind a ``BUFx4`` balance stage that now drives the 76 um from
       the last trunk buffer
   * - 17
     - Trial 16's database, with a ``BUFx4`` delay ahead of each leaf, gate copy or memory gate
       whose ``clk`` sinks are clocked more than 35 ps before the mean of all ``clk``
       registers, after the splits, kept only where it brings the group closer to the mean,
       in up to three rounds (a script of its own, not in the flow)
     - 38, 8 and 2 delays kept in three rounds. 70.2 ps of skew over all ``clk`` sinks, the
       history memories 293.0 to 302.6 ps, but the latest sink at 351.6 ps: a delay ahead of
       a gate copy moved its registers by up to 50 ps (35.9 ps early to 14.0 ps late), past
       the latest sink
   * - 18
     - As trial 17, with a delay kept only where its group's latest sink stays no later than
       the latest ``clk`` sink before the round
     - The first round kept 38 delays with the latest sink still at 343.1 ps, but the second
       round's 8 delays made other groups later, to 350.8 ps
   * - 19
     - As trial 18, one round
     - 38 delays (14 leaves and 16 gate copies under the second and fourth channel roots,
       and 8 other gates, among them both history memory gates of the second channel).
       ``clk`` flops 276.2 to 343.1 ps at SS, 66.9 ps of skew; all ``clk`` sinks 271.0 to
       343.1 ps, 72.1 ps of skew, with the history memories 271.0 to 293.6, the register
       files 286.1 to 321.8 and the context memories 285.4 to 325.2 ps; 51.6 ps of skew over
       the flops at FF; ``axi_clk`` flops 327.7 to 342.4 ps. Both targets are met at the tree
       stage on placement estimates. No tree pin over 74 ps; worst 73.6 ps, as in trial 16
   * - 20
     - The tree stage as committed, in one script on 1 thread: trials 15, 16 and 19 together,
       the delays after the splits followed by the splits again, and the ``axi_clk`` balance
       stages beside the root that they feed
     - 50 of 50 early groups delayed (history capture and memory gates, sequencer and
       predictor bank gates, and leaves under the second and fourth channel roots), against a
       mean of 315.4 ps and a latest sink at 344.6 ps. ``clk`` sinks 274.9 to 343.1 ps at SS,
       68.2 ps of skew over all of them, the history memories 278.1 to 302.8, the register
       files 286.1 to 321.8 and the context memories 285.4 to 325.2 ps; 52.2 ps of skew over
       the flops at FF; ``axi_clk`` flops 299.0 to 317.0 ps. Worst tree pin 57.6 ps, none
       over 74 ps. Both targets met at the tree stage on placement estimates

Trial 13's tree meets the clock-path limit, so the stage no longer stops, but it misses the
skew target at SS by 17.3 ps over all ``clk`` sinks and the insertion target by 18.7 ps at its
latest flops. What it left, the late tail of gate copies (up to 51.5 ps after the free
registers), the early history memory gate, the early fourth channel root (35.4 ps early in
trials 11 and 12) and the early end of the free registers, is what trials 15 to 19 take up.

The tree stage in the flow now is that of trials 15, 16 and 19 together: channel roots judged
through their gates, the trunk without a buffer at the roots' end, and one round of delays
after the splits, followed by the splits again. The ``axi_clk`` balance stages now stand
beside the tree root that they feed, for the 73.6 ps pin of trials 16 and 19. Trial 20 ran it
as committed. It has not yet been carried to a routed layout, so its figures are placement
estimates; release 1.1's tree read 54.8 ps of skew on them and 59.0 ps routed.

Run route9, the first gated layout taken past the tree stage, ran on trial 13's stage
(commit ``9352892``), since it started before these trials (:doc:`route9`).
