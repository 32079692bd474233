Trial placement at 16 points
============================

Runs 4 to 6 took the 16-point RTL through synthesis and placement with the
flow at 8 threads. Run 4 was on commit af6eedc, before the phase-loop fix;
runs 5 and 6 were on the RTL of commit 57b14b6, which is unchanged up to
c008ff0.

Run 4: the phase-loop integrator
--------------------------------

The first 16-point placement missed the trial target by nothing but left
25 endpoints negative, all in the phase loop, from
build/flow/3_place_timing_func.rpt::

    WNS -0.238 ns  TNS -4.098 ns  violating endpoints 25 of 20349
    u_bin_path  3192  25  -0.238  -4.098  u_bin_path/u_phase_loop/integrator[18]$_DFFE_PN0P_/D

The path ran from the block's gain register through a 32-bit barrel shift
of the error, the 33-bit integrator sum and its saturation, 47 cells deep.
The fix shifts the error by KI and KP one stage earlier, in the register
that already delayed the error, so the sums see a plain operand and the
pilot-to-slope latency stays at 11 cycles. The bin path's unit bench
passed again at 32 points on two seeds, and the top-level bench passed.

Run 5: synthesis with clock gates
---------------------------------

The same RTL also gained a clock gate in each memory's BIST collar, so the
collars stop in functional use. Synthesis mapped all 11 gates to
``sg13g2_slgcp_1`` and counted 58,629 logic cells without buffers and ties
(8,934 flip-flops), 118 more than run 3.

Run 6: placement
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 4
     - Run 6
   * - Die (um)
     - 3,806.40 x 888.30
     - 3,812.64 x 888.30
   * - Core aspect
     - 4.47
     - 4.48
   * - Utilization at floorplan
     - 52.0%
     - 52.0%
   * - Setup WNS, func and mbist, slow
     - -0.238 ns
     - +0.426 ns
   * - Setup WNS, shift, slow
     - +8.81 ns
     - +8.40 ns
   * - Violating endpoints
     - 25
     - 0

Setup is with placement wire estimates, ideal clocks, 5% derates and 0.22 ns
uncertainty. The worst paths by unit in run 6::

    u_bin_path    3285  0  0.426  0.000  u_bin_path/u_rotator/u_sincos/cos_part[0]$_DFF_P_/D
    u_output      4825  0  0.720  0.000  u_output/u_ifft/g_stage[3].u_stage/out_data[7]$_DFF_P_/D
    u_bin_buffer   532  0  0.937  0.000  u_bin_buffer/u_bin_mem0/rd_data[3]$_DFF_P_/D
    u_fft         8974  0  1.145  0.000  u_fft/u_fdl_mem0/rd_data[23]$_DFF_P_/D
    u_capture      781  0  1.284  0.000  u_capture/u_ovl_mem1/rd_data[20]$_DFF_P_/D

The eight scan chains hold 1,224 or 1,225 flip-flops each on ``clk`` and
266 on ``pclk``; scripts/check_floorplan.tcl passed on the placed database,
and ``signoff run --early`` passed lock, sdc, constrained and exceptions in
all three modes.

Finding for the next run
------------------------

The layout picture of this run showed the bin scheduler and the phase
loop at the west end, beside ``u_clk_ctrl``, while the rotator and the
weighting sit at the east end beside the bin buffers, about 2.5 mm away.
Counting the placed cells of ``u_bin_path`` by thirds of the die width:
scheduler 1,219 west, phase loop 1,553 west, rotator 1,720 west and 6,205
east, weighting 3,801 east. The configuration bank and the status signals
pull the scheduler west. The scheduler's bin-read addresses then cross the
strip in one cycle, against the plan's rule of about 1 mm between
flip-flops. Timing still meets with placement estimates, but not with
extracted wires. The cure is to keep the bin path at the east end (a region
or a relay stage on the bank and status buses) before routing.

Not checked in these runs: hold, clock tree, routing, IR drop.
