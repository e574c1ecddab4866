First synthesis and the size of the tracker
===========================================

The RTL elaborated and synthesized as a whole for the first time with ``TRK_ENTRIES`` at 32, the
plan's figure. We then built the same RTL at 24 and 40 entries and took each netlist through the
placement flow (``make place RTL_PARAMS=TRK_ENTRIES=N``), with scan flip-flops, port buffers and
repair, so that the count is the one that the layout will carry.

Results
-------

Cell area is the synthesized area less the 23,033.5 um2 of the 18 macros. Placed cells leave out
the tap cells, as sign-off counts them.

===========  ==========  =========  ===============  ============  ===========
TRK_ENTRIES  synthesis   registers  cell area (um2)  placed cells  placed WNS
===========  ==========  =========  ===============  ============  ===========
24           65,228      11,835     8,756            72,728        +65.0 ps
32           72,386      12,891     9,650            81,577        +63.3 ps
40           78,974      13,947     10,574           88,868        +38.4 ps
===========  ==========  =========  ===============  ============  ===========

Each tracker entry costs about 860 synthesized cells, 1,010 placed cells and 115 um2, so the placed
count follows 81,577 + 1,010 (N - 32). The tracker itself takes about 370 placed cells an entry
(10,734 cells at 24 entries, 13,730 at 32 and 16,583 at 40); the rest of the growth lies in the
logic that reads every entry's state.

Estimate for TRK_ENTRIES
------------------------

50,000 placed cells would need about one entry, far outside the allowed 24 to 40. Within the range,
24 entries come nearest, at about 72,700 placed cells, which is 45% over the planned 50,000 and
below the ceiling of 100,000 in the limits. The choice is left open here; the figures above hold for
the RTL as it stood at this run and will move with it.

Where the cells go, at 32 entries after placement:

==========================  =======
kind                        cells
==========================  =======
scan flip-flops             12,891
inverters                   16,794
buffers                     4,441
clock gates                 74
tie cells                   71
other logic                 47,306
==========================  =======

Most inverters follow a register. The kit's flip-flops have only an inverted output and every register
keeps its polarity for the equivalence and reset checks, so most register reads pass an inverter. By
unit, the tracker holds 13,730 placed cells, the banks 10,841 and 11,078 and the ingress 6,436; 22,429
cells carry no unit in their name (logic that synthesis moved across module borders, and the buffers
of placement).

Core size
---------

The floorplan derives the core from the synthesized netlist at 32 entries:

.. code-block:: text

   core size: cells 10118.1 um2, macros 23033.5 um2, keep-out 400.0 um2
   core size: 62950.0 um2 at 0.53 utilization gives 296.892 x 212.220 um (63006.420 um2)
   quads: 104.88 um wide; centre column 104.88 to 192.01 um; middle band 84.00 to 128.22 um

The cell area here is that of the cells' outlines, slightly above the Liberty area. The plan assumed
7,000 um2 of cells and 282 x 201 um; the core is 15 um wider and 11 um taller. At 24 entries it would
be about 3% smaller in area.

Not checked
-----------

Synthesis estimated a miss of 70 ps at the core clock (the ``csr_phase`` output path, with its
estimate of the clock tree and port buffers); placement met every path, so the estimate was not
pursued. Timing here is with ideal clocks and placement wires only.
