Pujili-DIR integration notes
============================

The directory slice ``dir_slice`` is a flat hard block in ASAP7 with 18 SRAM macros inside.
It connects to the mesh stop on the south edge, the memory side on the west edge, the data bank on the east edge and the tile's control and test signals on the north edge.
The ECO revision ``dir_slice_eco`` is identical except for its mesh-stop budgets, the data-bank command pins, which move to the north edge, and the few buffers and cell sizes that its repair changes (section ECO revision script).
Messages, credits and registers are defined in the interface specification.

Outline
-------

Both revisions have the same outline, which the tile reserves for the slice.

* Die: 300.348 x 216.000 um (64,875 um2), origin at its south-west corner.
* Core: 296.028 x 211.680 um (5,482 sites by 784 rows), 2.16 um inside the die on every side.
* Keep-out for the tile's process and thermal monitor: 20 x 20 um from (152.16, 137.16) to (172.16, 157.16) in die coordinates.
  It holds no cell and no signal wire on M1 to M7; the M8 and M9 supply straps pass over it.
* Signal routing uses M2 to M7. M8 and M9 carry only the supply straps, so the tile can route over the slice on its own layers above M9 only.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 10 60 10 20

   * - edge
     - signals
     - pins
     - link partner
   * - south
     - ``req_valid``, ``req_data[71:0]``, ``req_credit``, ``rsp_valid``, ``rsp_data[39:0]``, ``rsp_credit``, ``inv_valid``, ``inv_data[79:0]``, ``inv_credit``, ``ack_valid``, ``ack_data[11:0]``, ``ack_credit``
     - 212
     - mesh stop
   * - west
     - ``mem_req_valid``, ``mem_req_data[55:0]``, ``mem_req_credit``, ``mem_cpl_valid``, ``mem_cpl_data[15:0]``, ``mem_cpl_credit``
     - 76
     - memory side
   * - east (base), north (ECO)
     - ``dbk_cmd_valid``, ``dbk_cmd_data[23:0]``
     - 25
     - data bank
   * - north
     - ``clk``, ``rst_core_n``, ``rst_ctrl_n``
     - 3
     - tile clock and resets
   * - north
     - ``csr_aw*``, ``csr_w*``, ``csr_b*``, ``csr_ar*``, ``csr_r*``, ``csr_phase``, ``csr_irq``
     - 108
     - tile AXI4-Lite master
   * - north
     - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 18
     - tile test controller

The mesh pins are placed along the south end of the centre column, the memory pins on the west arm and the base revision's data-bank pins on the east arm.
In the ECO revision the data-bank pins are on the north edge east of the centre column, in the data bank's pin order.
Every pin of each revision, by edge and in order along it, with its layer and position, is listed in ``doc/pins_dir_slice.rst`` and ``doc/pins_dir_slice_eco.rst``, which ``make pin-tables`` generates from the routed layouts.
The signal pins are on M4 (west and east edges) and M5 (south and north edges).
Each mesh-stop and memory-side pin has a flip-flop next to it and no logic in front of it.

A WB_ACK can leave on ``rsp_`` in the same cycle as the ``WR_CORE`` of its pass leaves on ``dbk_cmd_``. The data bank must therefore take the line from the core's writeback buffer no later than the core can free that buffer on the WB_ACK, which reaches the core through the mesh stop.

Data-bank pins in the ECO revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We place the 25 pins in the data bank's order, west to east: ``dbk_cmd_valid`` first, then ``dbk_cmd_data[23]`` down to ``dbk_cmd_data[0]``.
They are on M5 with the shape of the other north pins (0.024 x 0.084 um), at a pitch of 0.096 um, which is two M5 tracks and the pitch of most other north pins.
The first pin starts 1 um east of the centre column, whose east edge is the west edge of bank 1's quads.

.. list-table::
   :header-rows: 1

   * - pin
     - centre in the die (um)
   * - ``dbk_cmd_valid``
     - x = 194.316, y = 215.958
   * - ``dbk_cmd_data[23 - n]``
     - x = 194.412 + 0.096 n
   * - ``dbk_cmd_data[0]``
     - x = 196.620

The pins lie over the north-west corner of the NE quad, about 110 um north of the data-bank command registers.
Their output buffers stay where the base revision placed them, on the east arm, so each pin wire runs up to 200 um.

Clocks
------

The slice has one clock pin, ``clk``.
It carries ``clk_core`` (900 MHz) in the functional mode and ``clk_scan`` (100 MHz) in scan shift.

``clk_ctrl`` (450 MHz) is derived inside by gating ``clk_core`` in alternate cycles, and is synchronous to it.
The AXI4-Lite port is timed to ``clk_ctrl``.
``csr_phase`` is high in the core cycle that ends on a ``clk_ctrl`` edge, so the tile's AXI master can launch and sample the bus on the same edges as the slice.
It comes straight from the phase flip-flop placed at the pin.
``csr_phase`` is low while the control domain is in reset, when ``clk_ctrl`` runs at the core rate.

Inside the slice the clock insertion delay is at most 350 ps (420 ps for ``clk_ctrl``) and the skew at most 80 ps.
The port budgets below assume that the link partners' registers are clocked with the same insertion delay.

Resets
------

``rst_core_n`` and ``rst_ctrl_n`` are active low and asynchronous.
Each is synchronized inside by two flip-flop stages on ``clk``, so ``clk`` must run while a reset is asserted and for three cycles after it is released.
Each reset must be held low for at least three cycles of ``clk``.

``rst_core_n`` is the tile's core reset.
The mesh stop and the memory side must clear their credit counts and transaction state toward the slice with it, so that no credit, ack or completion from before the reset reaches the slice afterwards.

After ``rst_core_n`` is released, each bank walks its 256 rows to invalid.
Only then does the slice return its initial credits (16 request, 4 ack, 4 completion), one per cycle.
A partner sends requests, acks and completions only against credits, so it needs no other wait.
The slice sends nothing until its walk is done.
The mesh stop and the memory side must grant their first credit (response, invalidate, memory request) only after they have received the slice's first credit on their own link (``req_credit`` and ``mem_cpl_credit``), because a credit granted before the slice's internal reset has ended is lost.

``rst_ctrl_n`` resets only the register block and bus interface.
Traffic continues while it is held, and all ready and valid outputs of the bus are low.
The two resets may be asserted and released in any order.
The behaviour of each reset is stated in the interface specification, section Resets.

Scan
----

The slice has 8 scan chains between ``scan_in[7:0]`` and ``scan_out[7:0]``, of 1,676 or 1,677 flip-flops each (13,415 in all in both revisions, in the release 1.5 run's layouts).
In shift, ``scan_en`` and ``test_mode`` are both 1 and ``clk`` carries the 100 MHz shift clock.
``test_mode`` opens all clock gates, including the one that makes ``clk_ctrl``, so all flip-flops shift on the one clock.
Both resets should be held inactive while shifting.

ASAP7's scan flip-flop has only an inverted output, so every stage of a chain inverts.
A chain with an odd number of stages returns its input inverted at ``scan_out``, and one with an even number returns it as shifted in.
The chain order and lengths are taken from the netlist of each revision.

Supply
------

The supply nets are VDD and VSS.
The tile's grid must connect to the slice only at the M9 connection points listed in the Pujili-DIR specification, section Supply connection points.
Those points are the sources of our drop analysis, which holds the slice to 3% per rail below them.
The drop in the tile's grid above the points is the tile's own share and adds to ours.

Port timing
-----------

Input and output delays are external delays measured from the mean clock arrival at our port registers.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - base in / out (ps)
     - ECO in / out (ps)
   * - mesh stop (``req_*``, ``rsp_*``, ``inv_*``, ``ack_*``)
     - ``clk_core``
     - 400 / 420
     - 560 / 580
   * - memory side (``mem_*``)
     - ``clk_core``
     - 560 / 560
     - 560 / 560
   * - data-bank command (``dbk_*``)
     - ``clk_core``
     - output only, 390
     - output only, 390
   * - registers (``csr_*``)
     - ``clk_ctrl``
     - 890 / 890
     - 890 / 890

Each revision is signed off against these budgets: the sign-off limits of ``dir_slice_eco`` give the mesh-stop links 560 ps in and 580 ps out, and those of ``dir_slice`` 400 ps and 420 ps.

The scan pins are timed only in the shift mode.
In the functional mode they are held static, and inside the slice both revisions time them with the base's 400 / 420 ps, because the tile's test controller is not re-budgeted with the mesh stop.
The reset inputs are asynchronous and carry no budget.

Hand-off views
--------------

Both ``dir_slice`` and ``dir_slice_eco`` are delivered with the same set of views.
``make handoff`` builds them from each revision's final layout into ``build/handoff/LEVEL/`` and checks that every view exists and is not empty, that the abstract's signal pins are exactly the netlist's ports, and that the abstract leaves the keep-out open on every layer that the layout keeps free there (M1 to M7).
The cell name is ``dir_slice`` in every view of both revisions, so either revision drops into the same place in the tile.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - file
     - contents
     - made by
   * - ``LEVEL.gds``
     - full layout with the standard cells merged in; the memories are left as empty cells
     - the GDS merge of the flow (``scripts/merge_gds.py``), copied
   * - ``LEVEL.lef``
     - abstract with the signal pin shapes, the supply pins, and obstructions on M1 to M8 over the whole die except the keep-out, which is open on M1 to M7 and closed on M8 only along the three supply straps that cross it
     - the router's abstract writer (``flow/handoff_abstract.tcl``), then ``scripts/abstract_lef.py`` for the supply pins and the keep-out
   * - ``LEVEL_func_ss.lib``, ``LEVEL_func_ff.lib``
     - timing model of the block in the ``func`` mode at SS and at FF
     - ``flow/handoff_model.tcl``, one corner a session
   * - ``LEVEL_shift_ss.lib``, ``LEVEL_shift_ff.lib``
     - timing model of the block in scan shift at SS and at FF, for the tile's test timing
     - ``flow/handoff_model.tcl``, one corner a session
   * - ``LEVEL.v``
     - Verilog netlist after routing, with the scan chains stitched
     - the flow's final stage, copied
   * - ``LEVEL_ss.spef``, ``LEVEL_ff.spef``
     - extracted parasitics of the routed block for each sign-off corner; the kit has one set of extraction rules, so both files hold the same extraction
     - the flow's final stage, copied
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the constraints of each mode as sign-off reads them, written out in full
     - ``flow/handoff_sdc.tcl``

The supply pins of the abstract are the 24 connection points listed in the Pujili-DIR specification, section Supply connection points: for each bump, 16 um of the M9 strap of its net under the pad.
The rest of each M9 strap is an obstruction, so the tile's grid can only connect at these points.

The timing models contain the clock tree's delay from ``clk`` to the registers.
They leave out the driving cells of our constraints and our 5% derates, because the tile applies its own.
The data-bank command's clock-to-output grows from the base to the ECO revision with its longer pin wires.
The shift models hold ``scan_en`` and ``test_mode`` at 1, as the shift mode does, so they describe the scan paths at the 100 MHz shift clock.

The port delays in the written SDC count from one register clock pin near the mean clock arrival (``-reference_pin``), as in our sign-off, so they hold for the netlist of the same revision only.

Every figure that involves a memory rests on the memories' typical-only timing view with a 10% derate (clock-to-output, setup and hold at the memory pins).
The timing models therefore carry estimates on every path that starts or ends at a memory, and so do the power figures, which count each memory at the fixed power that the specification gives it.

ECO revision script
-------------------

The ECO revision is also delivered as the script that makes it from the routed base, so that it can be made again on a later base.
It consists of ``flow/eco_revision.tcl``, the revision's constraints in ``constraints/eco/`` and the data bank's pin order, which is written in the script (``dbk_cmd_valid`` first, then ``dbk_cmd_data[23]`` down to ``dbk_cmd_data[0]``, west to east).

To run it, build the base to its final layout and then the revision:

.. code-block:: text

   make final      # base: build/flow/final/dir_slice.{odb,def,v,spef}
   make eco-rev    # revision: build/eco/final/dir_slice_eco.{odb,def,v,spef,gds}

The script reads the base database, moves the 25 data-bank pins to the north edge in the data bank's order, removes the wires of their nets only and routes them again, and then repairs slew and load with a tenth of each limit in hand, by resizing cells in place and adding buffers; setup and hold are repaired only where they fail.
It times the revision with the mesh-stop budgets of 560 ps in and 580 ps out from ``constraints/eco/``, and it reports the cells it added, moved, resized and removed against the base.
It keeps the macros and their places, every other pin, every clock buffer and clock gate with its master and place, every flip-flop on its clock leaf, and every other cell's place.
``make check-eco-layout`` and ``make check-eco-tree`` check the pin order and the clock tree against the base, cell for cell.

In the release 1.5 run (commit 6026709, ``runs/release_1_5.rst``) the script moved the 25 pins, added, moved and removed no cell, resized 12 cells in place where its repair found a slew above nine tenths of the limit on its extraction, and left the clock tree (1,172 cells, 185 of them clock gates, and 13,435 sinks) as it was.
Its sign-off on that layout, against the limits that give the mesh-stop links 560 ps in and 580 ps out, ended in SIGNOFF PASS in its ``--record`` run and in its release run: setup +51.0 ps at SS and hold +7.4 ps at FF, IR drop 2.12% on VDD and 1.97% on VSS, 107.3 mW (14.33 mW of it in the standard cells), 71,194 placed standard cells, and every own check of the revision passing.

What the release run does not cover
-----------------------------------

Neither revision has been timed flat inside the tile: the tile reads the timing models above, which leave the driving cells and our derates out.
DRC ran on the 137 of the die's 682 windows that the deck draws.
LVS traces the GDS's metal and vias to the cells' pins, since the kit has no LVS deck, and the memories are black boxes with no layout.
The figures that involve a memory are estimates, as the section Hand-off views says.
