Placed timing at 900 MHz
========================

This run took the first complete RTL (``TRK_ENTRIES`` 32) through synthesis, the floorplan, the
power grid, the scan swap, timing-driven global placement with the chains stitched, repair and
legalization (``make place``), then timed the placed design in both modes (``make place-timing``).
Timing is at SS with the slow Liberty of every threshold, scan flip-flops and the 74 clock gates in
place, 5% derates on cells and nets, 10% on the macros and 30 ps of setup uncertainty. Clocks are
ideal and wires are estimated from the placement.

The target was a worst slack no worse than -56 ps (5% of the period). Every path met it.

Results
-------

======================================  ==============================
figure                                  placed
======================================  ==============================
core                                    296.892 x 212.220 um
utilization (core less the keep-out)    56.1%
placed cells, taps left out             81,577
SLVT, LVT, RVT share of cells           6.5%, 13.0%, 80.4%
worst slack, func                       +63.3 ps
total negative slack, func              0
worst slack, shift                      +663.1 ps (reset bound)
worst slack after a trial global route  +14.7 ps, no overflow
======================================  ==============================

The worst path of the functional mode is a W-stage write into the tag macro of way group 3 in
bank 1, in the south-east corner. It starts at ``u_bank1.w_way[1]``, fans out through three cells that
repair added to the way decode, and ends in the new word's parity bit, which synthesis built from four
full-adder cells in a row (about 100 ps each):

.. code-block:: text

   u_bank1.w_way[1]$_DFFE_PP_/QN (SDFHx4)                    66.2
   ... INV, OR2, BUF, BUF, OR2, INV, AO21
   u_bank1.g_group[3].u_group.u_tag_sram._0836_/SN (FAx1)   569.1
   u_bank1.g_group[3].u_group.u_tag_sram._0861_/SN (FAx1)   892.7
   u_bank1.g_group[3].u_group.u_tag_sram.u_macro/wd_in[63]  arrival 967.7  required 1031.0  slack 63.3

The path groups:

.. code-block:: text

   max_delay/setup group clk_core
   u_bank1.g_group[3].u_group.u_tag_sram.u_macro/wd_in[63]  1031.0  967.7   63.3 (MET)
   u_bank1.r_req[18]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)      1057.8  982.4   75.4 (MET)
   max_delay/setup group clk_ctrl
   u_csr.irq_status_q$_DFF_P_/D (SDFHx1_ASAP7_75t_R)       2159.0 1926.3  232.7 (MET)
   max_delay/setup group path delay
   u_clk_rst.u_core_sync.stage1$_DFF_P_/D                   738.2   77.8  660.5 (MET)

No endpoint fails, so there is no failing group to rank. The units with endpoints within a tenth
of the period (111 ps) are:

==========  ========  ==========
unit        near      worst (ps)
==========  ========  ==========
u_bank1     51        63.3
u_bank0     35        77.4
u_req_in    5         77.8
u_dbk_out   189       86.0
csr_phase   1         92.5
u_mem       10        96.2
u_rsp_out   9         97.0
u_tracker   2         100.8
u_csr       1         105.0
==========  ========  ==========

L stage
-------

The worst L-stage paths run from a macro's read data, through the hit and victim decision in the
bank's arm, to the W registers. In bank 1 the worst starts at the core-valid macro of way group 3:

.. code-block:: text

   u_bank1.g_group[3].u_group.u_cv_sram.u_macro/rd_out[64]  239.8 (clock to output, derated)
   ... 15 gates (OA21, AO21, OA332, AO21, OR2, AO32, OA332, AO21, OA21, AO32, OR3, OR4, AND2, AO221, AO32)
   u_bank1.w_state[0]$_DFFE_PP_/D   arrival 957.8  required 1057.2  slack 99.4

The next ones in bank 1 end at ``w_cv_mode[0]``, ``w_dbk``, ``w_later_op[0]`` and
``w_later_rd_core`` with 100 to 127 ps. In bank 0 the worst end at ``w_rsp``,
``w_later_rd_core``, ``w_rsp_op[0]``, ``w_write`` and ``w_fill`` with 132 to 150 ps. No path from
the macros' read data ends at a clock-gate enable (``l_stage_gates.rpt`` finds none), as the review's
F11 asked. The way-group logic sits in the channels between its two macros, fenced there by the
placement regions of the floorplan.

Not checked
-----------

- No clock tree: clocks are ideal, so skew, insertion delay and the divided clock's latency are not in
  these figures, and hold was not timed.
- The macros' timing rests on their typical-only views with the 10% derate; the L-stage figures are
  estimates for that reason.
- The trial global route (1.4% of the die above what detailed routing can fill, worst 117% at
  (119, 102) um) was a probe only; nothing was routed in detail.
- An early sign-off run on ``global.def`` passed its constraint, exception and tap checks,
  but failed ``sdc``: the locked limits have no ``[[timing.port]]`` entry for ``clk``, the resets, the
  test ports in the functional mode, or any port in the shift mode, so the drivers, loads and delays
  that the constraints give those ports are not covered.
