Layout at 16 points
===================

Runs 7 to 11 took the 16-point design of run 6 from placement through the
clock tree, global routing and detailed routing, with the flow at 8
threads on commit 2790d49 and the flow changes that this record describes.
The RTL and the constraints are unchanged.

Run 7: the bin path at the east end
-----------------------------------

Run 6 left the bin scheduler and the phase loop at the west end, beside
``u_clk_ctrl``. flow/place.tcl now fences ``u_bin_path`` and
``u_bin_buffer`` for global placement into the band between ``u_bin_mem0``,
``u_bin_mem1`` and ``u_wgt_mem``. The script finds the three memories by
query and takes the fence from their edges and halos::

    east fence 2704.32 185.22 3792.48 703.08 um, 15685 cells, 41.0% full; 51.4% outside

Two faults of the tools shaped the script. The global placer charges
every halo blockage in the core against the fence's free area, so the
fence read a utilization of -65.9% and the placer diverged (GPL-0305).
The blockages are lifted for global placement and put back after it,
because the cut rows already keep cells out of the halos. Repair buffers
then join no group, and two that were placed at the pins of ``u_bin_mem1``
inside its halo found no legal site outside the fence within reach
(DPL-0036). Adopting such cells into the group led to DPL-0017 on a
grouped cell, so the fence is dropped once global placement has put the
east units in place.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure, slow corner, placement estimates
     - Run 6
     - Run 7
   * - Setup WNS, func and mbist
     - +0.426 ns
     - +0.593 ns
   * - Setup WNS of ``u_bin_path``
     - +0.426 ns
     - +0.910 ns
   * - Setup WNS, shift
     - +8.40 ns
     - +7.41 ns
   * - Utilization after placement
     - 55%
     - 55%

The worst path is now in the FFT's last stage
(``u_fft/u_stage8/out_data[15]``), no longer in the rotator. Every placed
cell of the scheduler (1,218), the phase loop (1,609), the rotator (8,956)
and the weighting (3,874) is now in the east third of the die.

The layout picture (layout_place.png, by unit) shows a new fault. ``u_apb`` and ``u_clk_ctrl`` follow
the bin path east and sit south of the fence, about 3.3 mm from the APB
pins, and the TAP and the BIST sequencer sit mid-strip, while the FFT
fills the west end. Timing still meets, but the plan puts these units at
the west end, so they need a region of their own before routing.

Runs 8 and 9: clock tree
------------------------

flow/cts.tcl builds one tree for each clock from its port, with leaves of
at most 8 sinks (the kit's fanout limit) within 50 um, a buffer every
100 um and ``sg13g2_buf_16`` at the root. The constraints are then read
again with ``::clock_tree_built`` set, so that the port budgets follow the
tree, and setup and hold are repaired with both corners loaded (margins
0.05 and 0.10 ns).

In run 8 the tree builder clustered the memories' clock pins four at a
time over up to 1,406 um, and ``u_fdl_mem1/B_CLK`` came 0.17 ns after the
latest flip-flop. Run 9 gives each memory a leaf buffer of its own
(clusters of 2 within 100 um). Skew is the spread of the sinks' clock
latency, each taken midway between its early and late arrival, from
build/flow/4_cts_modes.rpt:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Skew, ns
     - Run 8 slow
     - Run 8 fast
     - Run 9 slow
     - Run 9 fast
   * - ``clk``, all sinks
     - 0.626
     - 0.345
     - 0.538
     - 0.247
   * - ``clk``, memories
     - 0.597
     - 0.324
     - 0.345
     - 0.178
   * - ``pclk``
     - 0.185
     - 0.095
     - 0.185
     - 0.095
   * - ``tck``
     - 0.041
     - 0.019
     - 0.041
     - 0.019

Before repair the worst hold slack was -1.02 ns, at the memories' data
inputs (``u_fft/u_fdl_mem0/u_sram/A_DIN[0]``), and repair inserted 7,134
hold buffers (6,296 in run 8). After repair, with placement estimates:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Mode
     - Setup WNS, slow
     - Hold WNS, slow
     - Hold WNS, fast
   * - func
     - +0.441 ns
     - +0.197 ns
     - +0.088 ns
   * - mbist
     - +0.441 ns
     - +0.197 ns
     - +0.088 ns
   * - shift
     - +7.349 ns
     - +0.197 ns
     - +0.027 ns

TNS is zero in every mode and corner.

Run 10: global routing
----------------------

flow/groute.tcl routes signals on Metal2 to Metal5 on the cells' track
grid with layer adjustments of 0.65 on Metal2 and 0.5 on Metal3. The first
attempt also cut Metal4 by 0.15 and ended with one overflow (GRT-0116) in
a gcell under the middle tap pair, whose via stacks leave Metal4 almost no
vertical track there::

    violation type: Vertical congestion
      comment: capacity:0 usage:1 overflow:1
      bbox = (1915.2000, 475.2000) - (1922.4000, 482.4000) on Layer -

Metal4 now keeps all its tracks, and the route closed with no overflow in
44 s::

    Metal2          225809        110440           48.91%             0 /  0 /  0
    Metal3          428876        185569           43.27%             0 /  0 /  0
    Metal4          686861         61981            9.02%             0 /  0 /  0
    Metal5          634703        111733           17.60%             0 /  0 /  0
    Total          1976249        469723           23.77%             0 /  0 /  0

Setup fell from +0.44 to +0.05 ns on global-route estimates and hold to
-0.01 ns; repair added 2 buffers for slew and 78 hold buffers, and left
+0.07 ns for both. Antenna repair inserted 81 jumpers and 276 diodes, and
check_antennas then found no violation.

Run 11: detailed routing
------------------------

flow/route.tcl places fill cells only (no decap cells), then routes. The
router's markers stopped falling after the fifth iteration::

    iteration   0      1     2     3     4     5    6    7    8    9
    markers 18,722  6,072 5,578 1,679 1,177 1,060 1,004 983  971  964

The first attempt, with 64 iterations, was stopped after the tenth. The
second, capped at eight, ended with 971 markers, 3,467,743 um of wire and
18.5 minutes of routing (2 h 4 min of CPU time). Of the markers, 958 are
shorts between signal wires and VDD or VSS, 928 of them on Metal3, and 13
are Metal3 spacing errors (build/flow/5_route_drc_first.rpt)::

    srcs: net:u_capture/u_ovl_mem0/u_collar/_061_ net:VDD
    bbox = (370.4600, 192.6350) - (370.6600, 192.9250) on Layer Metal2
    srcs: net:u_bin_buffer/u_bin_mem1/u_collar/_057_ net:VSS
    bbox = (3442.9400, 687.8150) - (3443.1400, 688.1050) on Layer Metal2

The shorts lie under the TopMetal1 tap pairs (centred at 381, 1,144,
1,906, 2,669 and 3,431 um), where the grid stacks vias from every Metal1
rail up to TopMetal1 across the full 20 um width. Cells placed there have
pins that the router can only reach through the stacks' Metal2 and Metal3
pads. The check_antennas run after routing found 8 nets, and the round of
antenna repair that followed was stopped, so no 5_route.odb was written.

Not checked in these runs
-------------------------

The ECO stage, the final database and the GDS were not reached. IR drop,
the clock-tree buffers' drop, the clock-path slew limit and the
shift simulation were not run. Skew and slack above come from the flow's
own sessions, not from sign-off.

Run 12: a second fence for the control units (failed, reverted)
---------------------------------------------------------------

To bring ``u_apb``, ``u_clk_ctrl``, ``u_tap``, ``u_bist`` and the reset
synchronizers back to the west end, a trial added a second fence beside
the core's west edge, sized for those units at 45% density::

    east fence 2704.32 185.22 3792.48 703.08 um, 15685 cells, 41.0% full
    west fence 20.16 185.22 299.04 703.08 um, 2901 cells, 45.0% full
    52.0% full outside the fences

The control units landed at the west end, but the IFFT split in two: part
of its first stage was placed south of the east fence, next to the bin
path that feeds it, and the rest mid-strip. Placed setup at slow fell to
-8.236 ns (TNS -101.278 ns, 18 endpoints), all in the IFFT::

    u_output  4826  18  -8.236  -101.278  u_output/u_ifft/g_stage[1].u_stage/g_eighth.product_re[29]$_DFF_P_/D

The trial was reverted, so the flow keeps the east fence alone. The next
attempt should keep the IFFT together (a region for ``u_output`` along the
north half, or a relay stage between the bin path and the IFFT) before the
control units get their own fence.
