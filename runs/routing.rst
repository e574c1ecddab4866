Routing: the arm junctions and the LRU pins
===========================================

These runs took the design from the clock tree through global routing, repair on the global
routes, detailed routing, fill, a repair round on the routed layout and the GDS merge (``make gds``).
The RTL changed between several of them, so the cell count moved by a few percent from run to run;
the figures below compare places on the die rather than totals.

Global route
------------

Every global route ended without overflow. The router also reports the share of each gcell that
detailed routing can fill with ease, and the worst gcells lay at the two points where an arm meets
the centre column, over or beside the LRU macros:

.. code-block:: text

   trial, placed:   worst 117% at (119, 102) um, 1.4% of the die over 100%
   after the tree:  Tightest area (176.7, 102.6) (179.0, 104.9) um: 119% of what detailed routing can fill; 3.2% of the die is above 100%.

Each LRU macro fills 34 um of the 44 um middle band there, and its obstruction covers M1 to M4. What
crosses between an arm and the centre column has slots of about 5 um above and below the macro on the
lower layers, and M6 alone over it in the east-west direction, beside the M6 straps. The first fix kept
cells sparse in the gap between the quads and each LRU macro and in those slots (a partial blockage
at 45% over the band, in global placement only), so that their tracks serve the crossing wires. It left
the worst gcell where it was (119%, now over LRU1) and the share over 100% at 3.1%. Together with the
supply mesh moved to its final 12 um pitch, whose via stacks lie elsewhere, the share fell to 1.4%,
and the router's own forecast was a clean detailed route:

.. code-block:: text

   [INFO GRT-9041] The design will route. The tightest area, (183.5, 101.5) (185.8, 103.7) um, asks for 120% of what detailed routing fills with ease; 1% of the die asks for over 100%, and what passes 115% adds up to 127 tracks.

The worst gcell itself lies over the macro and no placement setting reaches it. Moving the LRU macros
out of the band would, and is left for a floorplan change if routing there becomes a problem.

Detailed route: the LRU0 pins
-----------------------------

The first detailed route stopped at 289 markers, all within 0.1 um of LRU0's pin edge:

.. code-block:: text

   [WARNING DRT-9910] 289 violations are left after 5 rounds; this layout does not close.
   violation type: Metal Spacing
        srcs: net:u_bank0._01139_ inst:u_bank0.u_lru.u_macro
        bbox = (117.8750, 93.5040) - (117.9400, 93.5280) on Layer M4

===============  =====
marker           count
===============  =====
M4 spacing       142
M4 short         58
M4 end of line   38
M6 short         29
V5 cut spacing   11
other            11
===============  =====

The register file's pins are 24 nm squares three M4 tracks apart, at the macro's edge. LRU0 stood so
that an M5 track ran through the middle of each pin, and the router dropped vias onto the pins whose M4
cover reaches 11 nm past them into the macro's obstruction. LRU1, mirrored at the other side of the
column, had its pins a quarter track off the M5 tracks and no marker at all. The floorplan now sets
both LRU macros so that their pin middles lie a quarter M5 track off; the next detailed route closed
with no marker in 150 s.

Results
-------

=======================  ====================  ======================  ===================
figure                   first detailed route  LRU pins a quarter off  signed-off layout
=======================  ====================  ======================  ===================
global-route overflow    0                     0                       0
router markers           289                   0                       0
antenna violations       0 (no rules in LEF)   0 (no rules in LEF)     0 (no rules in LEF)
wiring faults            not reached           0                       0
setup (flow extraction)  not reached           +49.1 ps                +49.1 ps
hold (flow extraction)   not reached           -7.3 ps (FF, scan in)   +8.4 ps
=======================  ====================  ======================  ===================

The hold misses of the first routed layout were five scan inputs in one tracker entry at FF, which
had met the 10 ps margin on the global routes. The flow now ends with a repair stage on the routed
layout (``flow/eco.tcl``: fill removed, repair with rerouting and extraction, fill again), which
found nothing left to mend on the signed-off layout and kept it at +8.4 ps.

On the signed-off layout a run from the placed database to GDS took about five minutes with
8 threads: clock tree 36 s, global route and repair 23 s, detailed route 50 s (25 to 250 s over the
runs, as the RTL changed), routed repair 14 s, final views 9 s and the GDS merge 136 s.
