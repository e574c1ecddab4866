ECO revision on the routed base
===============================

``make eco-rev`` runs ``flow/eco_revision.tcl`` on the base's final routed database and writes
``build/eco/final/dir_slice_eco.{odb,def,v,spef,gds}``. The script reports the port paths with the
raised budgets on the base layout first, moves the 25 data-bank pins to the north edge, routes their
nets again, repairs limits and timing, and counts what changed against the base. The whole script takes
about 25 s and the GDS merge about two minutes.

Mesh paths under the new budgets
--------------------------------

The mesh registers sit at their pins, so the 160 ps that the tile takes on each side of the mesh link
leave plenty. On the base layout, with the flow's extraction at SS:

.. code-block:: text

   base ss max mesh inputs: 303.3 ps at u_inv.u_acks.in_data[2]$_DFF_P_/D
   base ss max mesh outputs: 196.8 ps at inv_data[59]
   base ff min mesh inputs: 18.5 ps at u_inv.u_acks.in_data[0]$_DFF_P_/D
   base ff min mesh outputs: 45.4 ps at rsp_valid

No mesh path needed repair, and none of them changed in the revision.

Data-bank pins
--------------

The pins are placed in the data bank's order (``dbk_cmd_valid``, then ``dbk_cmd_data[23]`` down to
``[0]``) on M5 at 0.096 um pitch, from x = 194.316 to 196.620 um on the north edge, 1 um east of the
centre column. Their output buffers stay on the east arm, so each port net now runs up to 200 um.
Routed again, those nets broke the slew limit of 320 ps at SS on 17 buffers, and the data-bank setup
slack fell from 166.5 to 1.1 ps:

.. code-block:: text

   routed ss max data-bank outputs: 1.1 ps at dbk_cmd_data[9]
   routed: 17 slew, capacitance or fanout violations

A first repair that only cleared the flow's own limits swapped those 17 BUFx2 to LVT and SLVT in place.
Sign-off then still failed two of the others:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 606 s
         fail slew/func/SS: 2 pins over; worst output189/Y 0.3364 ns (at most 0.32), output193/Y 0.3277 ns (at most 0.32)

Sign-off's extraction reads about 5 to 9% more slew on these long wires than the flow's. The repair now
keeps 10% of each slew and load limit in hand and resizes only within a cell's footprint. It resized 23
of the 25 buffers (22 to a lower threshold, ``output194`` to BUFx3), and sign-off's worst slew is
304.2 ps at ``output186/Y``. The fill beside ``output194`` was placed again, and 45 fill cells changed
name.

Hold repair runs only where hold fails. An earlier version ran it with the base's 5 ps margin, which
padded 445 endpoints across the block with 237 buffers although none failed.

Changes against the base
------------------------

=======================================  =========================  ========================
figure                                   base                       ECO revision
=======================================  =========================  ========================
data-bank pins                           east edge, M4              north edge, M5, in order
standard cells (without fill and taps)   80,966                     80,966
cells added / moved / removed            \-                         0 / 0 / 0
cells resized                            \-                         23
nets with new wires                      \-                         27 (25 data-bank nets)
clock buffers and gates                  712 (66 gates)             unchanged
clock sinks on their base leaf           13,267                     13,267
mesh input setup, SS (flow)              +463.3 ps (400 ps budget)  +303.3 ps (560 ps budget)
mesh output setup, SS (flow)             +356.8 ps (420 ps budget)  +196.8 ps (580 ps budget)
data-bank output setup, SS (flow)        +166.5 ps                  +65.7 ps
worst data-bank buffer slew, SS (flow)   148.4 ps                   281.6 ps
=======================================  =========================  ========================

``make check-eco-tree`` compares the two DEFs cell for cell and passed:

.. code-block:: text

   PASS  clock cells: 712 in the base (66 gates), 0 missing, 0 added, 0 with another master or place
   PASS  clock sinks: 13267 in the base, 0 lost, 0 gained, 0 on another leaf
   PASS  standard cells: 0 added and 0 moved of 80966, 0.00% against 2.0%; 23 resized, 0 removed, 0 macros moved

``make check-eco-layout`` (floorplan targets, pins on their edges and the data-bank order) and
``make check-eco-clocks`` (``clk_core`` at SS: insertion delay 254.3 ps, skew 35.1 ps) passed.
Each of the three was also seen to fail on a bad input (``make check-eco-layout-case``,
``check-eco-clocks-case``, ``check-eco-tree-case``).

Sign-off
--------

Two runs of ``--only slack,electrical,clocks,frozen,placement,routing`` came first (23 minutes each,
4 cores). The first, on the layout with 17 resized buffers, failed only the slew of the two buffers
above. The second, on the layout with the limit margin, passed every check but ``frozen``, whose
exception list still named fill cells that the check does not judge; the list now names the data-bank
pins alone.

The whole run (``signoff run signoff/dir_slice_eco.toml -j 4 --record``, 54 minutes) ended open, with
only the mutants on the pending list, as for the base:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 319 s
   PASS  electrical   13 of 13 items passed, 1078 s
   PASS  slack        36 of 36 items passed, 1083 s
   PASS  clocks       13 of 13 items passed, 1762 s
   PASS  routing      6 of 6 items passed, 2408 s
   PASS  drc          3 of 3 items passed, 3152 s
   OPEN  mutants      1 of 2 items passed, 3243 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF OPEN dir_slice_eco (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record

===============================  ==============================  ===================
figure                           ECO revision (sign-off)         limit
===============================  ==============================  ===================
setup slack, func SS / TT / FF   +62.8 / +104.9 / +127.3 ps      0
hold slack, func SS / FF         +25.4 / +7.5 ps                 0
setup slack, shift SS            +506.8 ps                       0
worst slew, SS                   304.2 ps at ``output186/Y``     320 ps
clock-pin slew, TT               42.1 ps                         60 ps
port register skew, SS           10.8 ps (``clk_core``)          55.6 ps
IR drop VDD / VSS                2.15% / 2.12%                   3%
DRC markers                      0 (108,250 in stock rules)      0
cells added, moved, removed      0, 0, 0 (23 resized)            2% added or moved
===============================  ==============================  ===================

The worst setup and hold paths are those of the base and lie inside the block. The mesh-port budgets
of the locked limits are still the base's 400 / 420 ps, so the ``sdc`` check only confirms that our
560 / 580 ps are at least that (pending row ``eco_limits_mesh_budget``). DRC ran on 137 of 682
windows, as for the base. Paths through the memories and the drop rest on their typical-only views and
are estimates.

Not run on the revision: the scan flush and the four-state reset simulation, which read the base's
netlist only. The revision changes no logic (``frozen`` logic: 0 changes), and sign-off's ``gatesim``,
``equiv`` and ``rtl`` passed on its netlist.

Hand-off views
--------------

``make handoff`` then built the views of both revisions from their final layouts in about a minute,
and its check passed for both: every view present and not empty, and 442 signal pins in each abstract
against 442 ports of the routed netlist, with VDD and VSS on their 24 connection points. OpenROAD read
the ECO revision's abstract and both of its timing models without a warning. The data-bank
clock-to-output of the SS model rose from about 600 ps in the base to about 710 ps in the revision
(``dbk_cmd_data[9]``, smallest load and slew), with the longer pin wires. ``make check-handoff-case``
rejected an abstract that lacks two ports and a missing model, as it must.



SIGNOFF PASS with the new bench cases
-------------------------------------

``make signoff`` on commit 9a9f7b8 ran the ECO revision's configuration after the base's, on the same
revision layout (its stage found its inputs unchanged). It ended in SIGNOFF PASS after 60 minutes at
four jobs, and the revision's own checks passed:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 426 s
   PASS  slack        36 of 36 items passed, 1305 s
   PASS  drc          3 of 3 items passed, 3531 s
   PASS  mutants      2 of 2 items passed, 3605 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dir_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  pin order           25 pins from dbk_cmd_valid to dbk_cmd_data[0] on top, in order, pitch 0.096 um
   PASS  clock cells: 712 in the base (66 gates), 0 missing, 0 added, 0 with another master or place
   PASS  clock sinks: 13267 in the base, 0 lost, 0 gained, 0 on another leaf
   PASS  standard cells: 0 added and 0 moved of 80966, 0.00% against 2.0%; 23 resized, 0 removed, 0 macros moved

Setup is +62.8 ps at SS and hold +7.5 ps at FF, as in the base, since the worst paths are inside the
block. The frozen check found no change to ports, logic, clock tree, placement, pins or outline beyond
the data-bank pins, and counts 23 resized cells and 27 rerouted nets. The planted faults are listed
in the base's configuration only, because both revisions share the RTL and the bench.
