Pujili-DIR integration notes
============================

The directory slice ``dir_slice`` is a flat hard block of about 282 x 201 um core in ASAP7, with 18 SRAM macros inside.
It connects to the mesh stop on the south edge, the memory side on the west edge, the data bank on the east edge and the tile's control and test signals on the north edge.
The ECO revision ``dir_slice_eco`` is identical except for its mesh-stop budgets and the data-bank command pins, which move to the north edge.
Messages, credits and registers are defined in the interface specification.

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
Exact pin layers and positions are in the LEF of each revision.
Each mesh-stop and memory-side pin has a flip-flop next to it and no logic in front of it.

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

``rst_core_n`` is the tile's core reset.
The mesh stop and the memory side must clear their credit counts and transaction state toward the slice with it, so that no credit, ack or completion from before the reset reaches the slice afterwards.

After ``rst_core_n`` is released, each bank walks its 256 rows to invalid.
Only then does the slice return its initial credits (16 request, 4 ack, 4 completion), one per cycle.
A partner sends requests, acks and completions only against credits, so it needs no other wait.
The slice sends nothing until its walk is done.
We recommend that the mesh stop and the memory side grant their credits (response, invalidate, memory request) after the slice's first returned credit, because a credit granted before the slice's internal reset has ended is lost.

``rst_ctrl_n`` resets only the register block and bus interface.
Traffic continues while it is held, and all ready and valid outputs of the bus are low.
The two resets may be asserted and released in any order.
The behaviour of each reset is stated in the interface specification, section Resets.

Scan
----

The slice has 8 scan chains between ``scan_in[7:0]`` and ``scan_out[7:0]``.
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

The scan pins are timed only in the shift mode.
The reset inputs are asynchronous and carry no budget.

Hand-off views
--------------

Both ``dir_slice`` and ``dir_slice_eco`` are delivered with the same set of views, built by the Makefile from the routed database.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - view
     - contents
   * - GDS
     - full layout with the standard cells and macros merged in
   * - LEF
     - abstract with pin shapes, routing obstructions on M1 to M7 (the keep-out included), and the supply pins at the M9 connection points
   * - Liberty
     - timing model of the block at the slow and fast corners
   * - netlist
     - Verilog netlist after routing, with the scan chains stitched
   * - SPEF
     - extracted parasitics of the routed block
   * - SDC
     - one constraint file per mode, ``func`` and ``shift``

The ECO revision is also delivered as the script that produces it from the base database.
