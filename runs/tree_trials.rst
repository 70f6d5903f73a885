Clock tree trials for release 1.1
=================================

These trials ran the tree stage (``flow/cts.tcl``) on the placed database of the release 1.0
rebuild (:doc:`release1_0`), which is byte for byte the placement of route5 and route6, each
with OpenROAD on 3 threads beside that rebuild and in a build folder of its own. They stop at
the tree stage, so every figure is a placement estimate (wires estimated on M5 with the kit's
resistance and capacitance). They were not globally routed, so the detours that decide the
routed tree are not yet judged by them. Times are in ps at SS.

Cause
-----

Route6 met the clock targets only after the ECO had split 6 branches and 6 leaves on its
extraction (:doc:`route6`). Its latest flop hung on ``eco_1_branch_4``, a copy of a level-4
buffer at the east edge, fed across the register-file columns with 125.6 ps of slew. The
columns leave five channels closed on three sides, two between the history memories and three
between the facing register files, all open to the south. The tree builder clusters sinks
within 40 um, and the channels are 28.6 um apart at the east edge, so its branch and leaf nets
took loads in two channels, and the router took them round the south end of the columns
(120 to 207 um of wire for loads within 33 to 59 um in route5).

The constraints now limit the slew on every clock path to 74 ps (doc/floorplan.rst, Clock-path
slew limit), and ``make clock-slew`` measures it at every pin of the trees. On the release 1.0
layout with its extracted parasitics, 14 pins are over 74 ps at SS and at TT and 15 at FF, the
worst the inputs of the ECO's two copies at the east edge (``eco_2_branch_1/A`` at 125.3 ps at
SS, 126.9 at FF) and then leaf buffer inputs at 105 to 109 ps (:doc:`release1_0`). On the same
tree at the tree stage, with placement estimates, 6 to 9 pins were over 75 ps at the three
corners, all of them buffer inputs at the end of long branch wires or on the trunk's last net,
which the tree builder's repair had buffered with buffers up to 88 um apart.

Trials
------

.. list-table:: Tree stage, placement estimates, clock arrival over all ``clk`` sinks at SS
   :header-rows: 1

   * - Trial
     - Change from the one before
     - Latest
     - Skew
     - Setup WNS
     - Verdict
   * - Release 1.0 tree
     - none
     - 337.8
     - 43.6
     - -15.5
     - reference
   * - 1
     - channel registers taken off the clock net and hung after the tree on subtrees of
       their own, each fed from the net above the nearest leaf
     - 385.7
     - 93.8
     - -56.9
     - rejected: each channel root was moved up one or two levels, which hung a long wire on
       a central net, and the register files came at 376.0
   * - 2
     - a root buffer in each channel's open end takes the channel's register clock pins
       before the tree is built, so that the tree builder gives each channel a tree of its
       own
     - 351.1
     - 54.7
     - -22.2
     - kept. The channel trees came 8.8 to 15.9 ps early, with no move needed
   * - 3
     - the tree builder's repair of long clock wires moved after the trunks, which now reach
       the tree roots, with a buffer every 60 um
     - 362.8
     - 55.7
     - -31.7
     - trunk kept: the repair had left a 125 um wire with 82.4 ps of slew, and the trunk's
       five buffers now take 155.4 ps to the root's input
   * - 4
     - a trunk buffer at the end as well
     - not reached
     -
     -
     - stopped: the ``clk`` registers that talk to ``axi_clk`` came at 342.2 ps, against
       332.7 in trial 3
   * - 5
     - trunk buffers every 100 um, none at the end; the ECO's branch and leaf splits also
       run at the tree stage on the placement estimates
     - not reached
     -
     -
     - the trunk's last net read 79.7 ps at its two loads. The run ended with a Tcl error,
       because the stage script was edited while the trial ran from it
   * - 6
     - trunk buffers every 100 um with one at the end, horizontal first where less of the
       path lies over the memories; a branch whose loads are all slow but whose input is not
       is halved
     - 353.7
     - 66.0
     - -20.7
     - kept. One pin over 74 ps, ``channel_root_0/A`` at 82.9 ps (78.8 at FF), on the tree
       that the tree builder gives the clock gates and channel roots, whose nets the splits
       left because clock gates are among their loads. The next pin reads 72.1 ps
   * - 7
     - the splits also take nets whose loads include clock gates
     - 359.8
     - 66.0
     - -7.8
     - kept. The tree of the clock gates and channel roots was split at 5 nets. One pin
       over 74 ps, ``tree_2_branch_3/A`` at 88.6 ps (86.9 at FF): the input of a copy made
       in the second pass, whose wire from the net above runs to the centre of the loads it
       took, and which no later pass judged
   * - 8 (tree stage of run route7)
     - each copy placed halfway from its buffer toward the loads it takes, up to four split
       passes with a judging pass after the last, and the stage stops on a tree pin over
       74 ps; run on the placement of the release 1.1 constraints
     - 346.2
     - 54.8
     - -3.6
     - kept. No pin over 74 ps, worst ``clkbuf_leaf_310_clk_regs/A`` at 62.8 ps

Trial 6's tree stage split 12 branches in its first pass and 2 in its second, each a level-5
net of 13 to 21 leaf buffers that read 60.4 to 84.4 ps at its loads::

    Tree pass 1: 12 clock branches over 60.0 ps and 0 clock leaves over 48.0 ps
    Branch clknet_5_6__leaf_clk_regs: 84.4 ps at its loads; 17 of its 18 loads moved to tree_1_branch_11
    Tree pass 2: 2 clock branches over 60.0 ps and 0 clock leaves over 48.0 ps

Against the release 1.0 tree at the same stage, trial 6 is 15.9 ps later at its latest sink
and its skew over all ``clk`` sinks is 22.4 ps wider, most of it from the history memories,
which now come at 287.8 to 329.8 ps. The trunk takes four buffers, east first with 27 um of its
path over the context memories, and the channel trees come 13.6 to 20.7 ps before the free
registers.

Trial 7 split 14 branches in its first pass, among them two nets of the clock gates' and channel
roots' tree, and 4 in its second::

    Tree pass 2: 4 clock branches over 60.0 ps and 0 clock leaves over 48.0 ps
    Branch delaynet_2_clk: 62.3 ps at its loads; 1 of its 2 loads moved to tree_2_branch_3
    Branch clknet_0_clk: 99.1 ps at its loads; 2 of its 3 loads moved to tree_2_branch_4

A copy was placed at the centre of the loads that it takes, so the net above it gained the wire
to the copy, and a split in the last pass was not judged again.

Trial 8 is the tree stage of run route7, the first release 1.1 run past the tree stage. It ran
in the project's build folder with OpenROAD on 12 threads, from a placement redone with the
clock-path limit in the constraints (the placement key follows the constraints). Its figures
come from ``make clock-report`` on the stage's database (placement estimates, after the stage's
setup and hold repairs). It split 14 branches in its first pass and 2 in its second, and its
third pass found nothing to split::

    Tree pass 2: 2 clock branches over 60.0 ps and 0 clock leaves over 48.0 ps
    Branch tree_1_branch_net_11: 67.4 ps at its loads; 8 of its 17 loads moved to tree_2_branch_2
    Tree pass 3: 0 clock branches over 60.0 ps and 0 clock leaves over 48.0 ps
    tree: 17145 clock pins, worst 62.8 ps, 0 over the 74 ps clock-path limit

.. list-table:: Trial 8, clock arrival by group at SS, ps
   :header-rows: 1

   * - Group
     - Earliest
     - Latest
     - Skew
   * - ``clk`` flops
     - 301.9
     - 346.2
     - 44.3
   * - history memories
     - 291.4
     - 329.8
     - 38.5
   * - register files
     - 325.2
     - 335.4
     - 10.2
   * - all ``clk`` sinks
     - 291.4
     - 346.2
     - 54.8

At FF the latest ``clk`` sink comes at 251.5 ps with 44.7 ps of skew. The history memories
still set the earliest sink and most of the skew.
