Sign-off iterations on the routed layout
========================================

Between layouts we ran parts of sign-off on a copy of the routed DEF and GDS, so that the flow
could go on rebuilding while they ran: timing, electrical limits and clocks
(``--only slack,electrical,clocks``), power and drop (``--only power,ir``) and the layout checks
(``--only drc,lvs,routing,antenna,grid,placement,macros``). Each took 10 to 25 minutes with 4 cores.

First routed layout
-------------------

Timing passed in both modes at all three corners. Setup was worst at SS and hold at FF, at a
memory's write-data input, whose 50 ps hold requirement the flow repairs at both corners:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 761 s
   setup/func/SS  0.057576 ns, u_bank0.w_miss$_DFFE_PP_/QN to u_csr.count_q[2][31]$_SDFF_PP0_/D
   hold/func/FF   0.003411 ns, u_bank0.g_group[3].u_group.w_cv_word[46]$_DFF_P_/QN to
                  u_bank0.g_group[3].u_group.u_cv_sram.u_macro/wd_in[46]

Two checks failed:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 760 s
         fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_out[3], scan_out[4], scan_out[5]
   FAIL  clocks       11 of 13 items passed, 1478 s
         fail slew/func/TT: 61.883 ps (at most 60), u_bank1.g_group[1].u_group.w_tag_word[119]$_DFF_P_/CLK; 16 of 14949 pins over

- The chains are stitched after the ports get their buffers, so each ``scan_out`` hangs on the last
  flip-flop's output net, which also feeds that flip-flop's own logic. Stitching now puts a buffer of
  its own in front of every ``scan_out`` port.
- The slow clock pins sat on leaf nets of the way-group registers. A BUFx16f at the mouth of a north
  channel drove 40 registers spread over the 84 um of the channel, so the far ones saw 61 ps at TT
  with an input slew of only 14 ps: the wire, not the driver, set the slew. Neither a lower slew aim
  of the tree builder (its own aim is already 37.5 ps) nor a smaller cluster diameter helped; the
  latter raised the tree's skew from 39 to 70 ps. The clock step now gives every leaf buffer whose
  registers see over 45 ps at SS (placement estimate) a twin on the same input net, which takes the
  half of the registers farther along the channel. That split 44 leaves and took the worst clock
  pin at TT from 61.3 to 47.5 ps (``check_clocks``), with the latency of the level kept.

Second routed layout
--------------------

With both fixes, on a layout rebuilt from newer RTL (13,247 clock pins), timing, limits and clocks
passed:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 691 s
   PASS  slack        36 of 36 items passed, 692 s
   PASS  clocks       13 of 13 items passed, 1250 s
   slew/func/TT 42.641 ps (at most 60), u_bank0.g_group[0].u_group.w_cv_word[118]$_DFF_P_/CLK; 0 of 13247 pins over
   port_skew/func/SS/clk_core 0.014994 ns (at most 0.05555); 0 of 311 port registers over

==========================  ====================  =====================
figure                      first layout          second layout
==========================  ====================  =====================
setup, func SS              +57.6 ps              +62.9 ps
hold, func and shift FF     +3.4 ps               +7.3 ps
hold, func SS               +27.4 ps              +26.2 ps
clock-pin slew, TT          61.9 ps (16 over)     42.6 ps
port skew, clk_core SS      15.3 ps               15.0 ps
ports without a buffer      3                     0
==========================  ====================  =====================

The layout checks ran on the same copy and passed; antenna is N/A because the kit's LEF states
no antenna rules:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 80 s
   PASS  grid         7 of 7 items passed, 148 s
   PASS  lvs          7 of 7 items passed, 348 s
   PASS  macros       11 of 11 items passed, 496 s
   PASS  routing      6 of 6 items passed, 960 s
   PASS  drc          3 of 3 items passed, 1827 s
         note: the deck ran on 137 of the die's 682 windows; --seed draws others
         note: 110357 markers lie in 13 rules that stock blocks break too, and are not judged

The deck ran on a fifth of the die. The windows' own reports also hold markers of rules outside
the stock list: 174 of GCUT.AUX.1, 116 of M4.W.5, 24 of M5.W.5, 20 of M2.A.1, 11 of V1.M2.EN.2,
8 of ACTIVE.AUX.1 and 2 of M3.A.1. The check counts only markers that touch their window, and none of
these did, so they lie in the margin that each window's clip takes along; a clipped cell there keeps
a gate cut without its gate, or a select without its active. The same cells side by side in a test
layout of our own gave no GCUT or ACTIVE marker. Another draw of windows (``--seed``) was not run.

The drop with five bumps a net
------------------------------

The first drop analysis fed each net at the five points that the plan then gave (one bump near each
corner of the core and one at the centre):

.. code-block:: text

   PASS  power        3 of 3 items passed, 632 s
   FAIL  ir           0 of 2 items passed, 1078 s
         fail drop/VDD: 8.6306 % (at most 3), 60.4 mV at clkbuf_4_11__f_clk (176.58, 195.21)
         fail drop/VSS: 6.7827 % (at most 3), 47.5 mV at u_bank0.u_lru.u_macro (122.032, 109.92)
   figures: power_mw=114.48

At 115 mW the slice draws about 165 mA a rail. Through 1.6 um M8 and M9 straps at 12 um a net, the
mesh has about 3 ohm a square for each net, and a single point feeding some 60 um of mesh in every
direction drops about 60 mV, as measured. The grid itself follows the closing notes for ASAP7 (wider
M8 and M9 straps are untried against the rule deck), so the fix is in the sources: the tile's bumps
stand at 50 um pitch, and the specification now takes every bump over the slice as a connection
point, 12 of each net in a checkerboard, each landing with its 16 um pad on the strap of its net
under it. The same estimate then gives about 1 to 1.5% a rail.

With the bump array (``signoff/dir_slice.toml``, 36 points a net) on the layout with the leaf twins:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1021 s
   drop/VDD: 2.1471 % (at most 3), 15 mV at u_bank0.u_lru.u_macro (122.032, 108.144)
   drop/VSS: 2.123 % (at most 3), 14.9 mV at u_bank1.u_lru.u_macro (178.352, 107.76)
   figures: power_mw=112.5 (macros 93.0, clock 4.9, leakage 2.4)

=========  =============  ==================
rail       five bumps     bump array at 50 um
=========  =============  ==================
VDD        8.63% (60 mV)  2.15% (15 mV)
VSS        6.78% (48 mV)  2.12% (15 mV)
=========  =============  ==================

The worst points now lie at the LRU macros in the middle band, halfway between two bump rows. Both
rails keep about 0.85 points of the 3% limit; the drop in the tile's grid above the bumps is the
tile's own share.
