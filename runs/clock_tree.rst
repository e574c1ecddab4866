Clock tree and the memory clocks
================================

These runs built the clock tree on the placed design (``make cts``) and repaired setup at SS and
hold at SS and FF behind it. Figures are at SS with placement estimates, the late arrival of the
rising edge and the 5% derate included. They decided how the 20 memory clock pins join the tree.

Memories on the nearest register leaf
-------------------------------------

The memory clock pins were taken off the clock net before the tree was built, as planned, and each
was then connected to the register leaf net whose driver stood nearest. The registers came out at
242 to 280 ps, but the memories at up to 564 ps:

.. code-block:: text

   clock tree: u_bank0.g_group\[0\].u_group.u_cv_sram.u_macro/clk on clknet_leaf_37_clk, 98.1 um from its driver
   clock tree: u_bank1.g_group\[1\].u_group.u_cv_sram.u_macro/clk on clknet_leaf_175_clk, 125.6 um from its driver
          564.3 network latency u_bank1.g_group[1].u_group.u_cv_sram.u_macro/clk

Every tag and core-valid clock pin lies at the outer end of its channel, at the die's north or south
edge. The registers there sit behind clock gates (the registered L words), so no ungated leaf comes
near, and each pin hung on 50 to 125 um of leaf wire. Hold at the memory inputs then missed by 275 ps,
hold repair stopped at its buffer limit after 18,179 buffers, and setup ended at -32 ps.

Two other tries were judged from the same placement. Left on the clock net, the memories reached
284 to 399 ps against 237 to 294 ps for the registers, because the tree builder gives them a tree of
their own and does not balance it with the registers. A buffer per channel end fed from the tree net
whose arrival fitted best came out at 315 to 390 ps, since only trunk nets lay within 60 um and the
wire up the channel is long.

Memory buffers as leaf gates
----------------------------

The fix puts a buffer beside the clock pins of each channel end (both macros of a way group) and of
each LRU macro before the tree is built, ten in all, and hands them to the tree builder as leaf gates.
It then balances the macro branches with the registers, as it does for clock gates.

The first such run left the memories at 297 to 304 ps with slews up to 446 ps: the buffers stood in
the channels' placement regions without being members of them, so legalization moved them to the
centre column. Made members of their way group's region, they stay within 2 um of their pins. The
tree also went to SLVT buffers, since with LVT ones the corner branches set the depth and the latest
sink reached 357 ps.

=============================  ==============  ===============  ============  ==============
run                            registers (ps)  memories (ps)    hold buffers  setup after
=============================  ==============  ===============  ============  ==============
memories on nearest leaf       242 to 280      up to 564        18,179        -31.7 ps
memory buffers out of region   274 to 311      297 to 304       4,634         +5.8 ps
memory buffers in region       244 to 279      235 to 264       1,512         +13.4 ps
with a sink slew aim of 75 ps  225 to 268      223 to 260       1,468         +61.2 ps
=============================  ==============  ===============  ============  ==============

The last row is the flow as it stands (``clock_sink_slew`` 75 ps at SS, so that the typical corner
stays under sign-off's 60 ps). Setup is after repair, which also took the hold figures to the 10 ps
margin at both corners. Utilization stayed at 56%.

Shape of the tree
-----------------

The tree builder makes the trunk and branches itself, from the pin; the flow does not place them.
On the last routed layout (``reports/cts/tree_top.rpt``) its first levels follow the plan's shape
only in part: the root buffer stands at the pin (149, 214) and one BUFx16f at (151, 134) in the centre
column, north of the band and west of the keep-out, feeds the branches. The next level has a BUFx16f
in each arm, at (97, 99) and (201, 105), and two single buffers toward the north-west and the east, and
the level after it reaches the quads, the centre column and the memory buffers. The trunk thus ends
about 28 um north of the band's middle rather than at it, and the branches are not symmetric.
Insertion and skew stay within their limits at every corner (routing record), so the builder's
tree was kept.

Early memory clocks
-------------------

The plan lets memory clocks come early within the skew, which helps hold at their inputs and the
read paths. The flow aims at 20 ps before the registers' mean (``macro_clock_lead``) by moving a
memory buffer up one stage where the stage above drives nothing else. The tree builder mostly feeds
the memory buffers from leaf nets shared with registers, so the move applied only to LRU1, which
came 20 ps early; the other memories sit within 10 ps of the mean. The measured offset of each run
is in ``check_clocks`` (column ``macro_ps``) and in the routed record.

Not checked
-----------

These figures are estimates from placement; the routed and extracted figures are in the routing
record. Clock-pin slew at the typical corner was not read here, since the flow loads SS and FF only.
