Placement of the APB unit
=========================

Run 19 (commit f81f822) places the APB register unit ``u_apb`` south of
the east fence, between ``u_fdl_mem1`` and ``u_wgt_mem``, next to the
``clk``-side control ``u_clk_ctrl``. The APB pins are on the west edge, so
the port runs 2.7 to 3.6 mm along the strip. The floorplan of the
specification put the APB, the TAP, the BIST sequencer and the crossings at
the west end beside their pins. This record counts the wires that each
placement of ``u_apb`` sends along the strip and keeps the east placement.

The APB placement trial, placement only, ran flow/place.tcl and
flow/stitch.tcl of commit f81f822 on run 19's grid database at 4 threads
(build/apb_trial), with a second fence for ``u_apb`` and its reset
synchronizer ``u_rst_pclk``. The same scripts without the second fence,
run there as a control, gave run 19's placement again, with 55%
utilization and the same ``func`` slack on every path kind in the table
below. Run 19 therefore stands for the east placement.

The control units in run 19
---------------------------

The control logic is four units and three reset synchronizers, each a
separate instance of the top level. The table gives those that this
record moves or names, with the centres of their cells in run 19's placed
database.

.. list-table::
   :header-rows: 1
   :widths: 14 9 8 27 20 22

   * - Unit
     - Clock
     - Cells
     - Bounding box x, y, um
     - x of 10% to 90% of cells, um
     - Centroid x, y, um
   * - ``u_apb``
     - ``pclk``
     - 1,149
     - 2,329 to 3,291, 28 to 387
     - 2,691 to 3,066
     - 2,876, 128
   * - ``u_clk_ctrl``
     - ``clk``
     - 790
     - 1,683 to 3,348, 28 to 372
     - 2,686 to 3,177
     - 2,970, 153
   * - ``u_tap``
     - ``tck``
     - 379
     - 1,419 to 1,742, 293 to 452
     - 1,445 to 1,677
     - 1,557, 335
   * - ``u_bist``
     - ``clk``
     - 400
     - 1,437 to 3,014, 172 to 629
     - 1,460 to 1,714
     - 1,593, 301
   * - ``u_rst_pclk``
     - ``pclk``
     - 7
     - 2,450 to 2,485, 225 to 233
     - 2,450 to 2,485
     - 2,472, 229

Cells are those of synthesis that placement kept. Repair removed 162
buffers from ``u_bist``, which had 562. Nets are counted on run 19's
netlist before placement, followed through the buffers that placement
adds, and a net is long when its pins span more than 1 mm in x.

``u_apb`` has two interfaces. The APB port reaches it on 71 nets, which
are the 81 signal bits of the port less ``paddr[1:0]`` and
``pwdata[31:24]``, never read. The configuration bank (89 bits), the
weight-table access and their handshakes reach ``u_clk_ctrl`` on 154 nets.
``u_clk_ctrl`` in turn has 190 nets to ``u_bin_path`` and 64 to the drop
counters in ``u_output``. The APB port is therefore the narrowest cut
between the west pins and the datapath. In run 19 the 71 port nets are
the long ones, with 217,810 um of routed wire, and the bank takes
16,326 um.

Run 12's split
--------------

Run 12's picture was not committed. The flow's build folder still held it
during this trial (3_place.png with its cell boxes, next to run 12's
placed timing report of -8.236 ns). Its cells, counted by 400 um columns
against run 19, show what the fence did. The fence took the whole height
of the band at the west end, 279 um wide, which is 144,400 um2 for
65,000 um2 of cells. That is where the FFT starts, beside the overlap
buffers. With 446 FFT cells west of 400 um against 3,734 in run 19, the
FFT moved east and north. Its north half grew to between 3,000 and 3,561
cells in each column from 0.8 to 2.0 mm, where the IFFT runs in run 19.
It also filled the space south of the east fence that ``u_apb`` and
``u_clk_ctrl`` had left (3,412 FFT cells against 3 in run 19). The rest of
``u_output`` was left in a west part and a mid-strip part, and 282 small
``u_output`` cells (2,633 um2) sat among the FFT south of the east fence,
cut off from the rest of the IFFT. The run 12 record names them as part
of the IFFT's first stage. The worst path ran inside ``g_stage[1]`` of the
IFFT, and its first nine cells took 0.6 to 1.6 ns each, which is long wire
on drive-1 cells.

Repeated in this trial on run 19's netlist (third column of the table
below), the same fence moved the FFT in the same way (434 cells west of
400 um, 3,523 south of the east fence), but no ``u_output`` cell landed
south of the east fence. ``g_stage[1]`` stayed within 2,168 to 2,698 um,
and setup met at +0.376 ns. The split is therefore not
certain to follow, but its cause is in the fence. It was sized at a lower
density than the core and placed over the input end of the FFT, the
largest unit, so the FFT was pushed into the space that the bin path and
the IFFT share. A fence for ``u_apb`` alone has 38% of that area and still
pushes 2,026 FFT cells there.

Trial
-----

The trial fence holds ``u_apb`` and ``u_rst_pclk`` at 45% against the
west edge, across the height of the band::

    east fence 2704.32 185.22 3792.48 703.08 um, 15685 cells, 41.0% full
    west fence 20.16 185.22 125.28 703.08 um, 1156 cells, 44.9% full
    51.6% full outside the fences

A first fence from the lowest west pin to the top of the band (20.16
404.46 206.88 703.08 um) stopped the timing-driven global placement, with
the west pins' port buffers in the fence and again without them::

    [CRITICAL RSZ-2008] buffering pin u_apb/_0979_/Y: wire step options empty

The third column repeats run 12's fence on run 19's netlist and flow, with
all four control units and the three synchronizers (2,901 cells in 20.16
185.22 299.04 703.08 um). Setup is at the slow corner in ``func`` mode,
with placement estimates and ideal clocks. The ``pclk`` insertion delay
comes from a clock tree built on each placement by flow/cts.tcl's
``clock_tree_synthesis`` alone, with no repair after it.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Run 19, east
     - Trial, ``u_apb`` west
     - Run 12's fence, repeated
   * - x of 10% to 90% of ``u_apb``, um
     - 2,691 to 3,066
     - 40 to 114
     - 96 to 183
   * - APB port, long nets of 71
     - 71
     - 0
     - 0
   * - APB port, HPWL
     - 216,021 um
     - 8,876 um
     - 10,325 um
   * - ``u_apb`` to ``u_clk_ctrl``, long nets of 154
     - 0
     - 151
     - 0
   * - ``u_apb`` to ``u_clk_ctrl``, HPWL
     - 11,223 um
     - 412,318 um
     - 10,729 um
   * - ``u_clk_ctrl`` to ``u_bin_path``, long nets of 190
     - 0
     - 0
     - 190
   * - Long signal nets, whole block
     - 153
     - 234
     - 262
   * - Signal HPWL, whole block
     - 2,704,506 um
     - 2,938,026 um
     - 2,994,748 um
   * - ``pclk`` sinks (266), distance from the ``pclk`` pin
     - 2,674 to 3,587 um
     - 30 to 344 um
     - 33 to 458 um
   * - ``pclk`` insertion delay, tree only, slow
     - 1.920 to 2.092 ns
     - 0.577 to 0.597 ns
     - not run
   * - ``pclk`` skew, tree only, slow
     - 0.172 ns
     - 0.020 ns
     - not run
   * - ``clk`` skew, tree only, slow
     - 0.416 ns
     - 0.689 ns
     - not run
   * - Setup WNS, ``clk`` to ``clk``
     - +0.480 ns
     - +0.529 ns
     - +0.376 ns
   * - Setup WNS, APB inputs to ``pclk`` registers
     - +4.280 ns
     - +6.632 ns
     - +6.972 ns
   * - Setup WNS, ``pclk`` registers to APB outputs
     - +6.818 ns
     - +10.065 ns
     - +10.051 ns
   * - Setup WNS, ``pclk`` to ``clk`` (7.272 ns bound)
     - +5.460 ns
     - +3.916 ns
     - +5.196 ns
   * - Setup WNS, ``clk`` to ``pclk`` (7.272 ns bound)
     - +4.067 ns
     - +2.329 ns
     - +4.699 ns
   * - Setup WNS, ``tck`` to ``tck``
     - +18.742 ns
     - +18.431 ns
     - +18.887 ns
   * - FFT cells south of the east fence
     - 3
     - 2,026
     - 3,523

In ``shift`` mode the worst setup slack is +7.445 ns in run 19 and
+7.455 ns in the trial, at ``tdo`` in both. ``mbist`` gives the same
figures as ``func``. In run 19 after routing and repair, ``pclk`` arrives
at 1.212 to 1.378 ns with 0.167 ns of skew at the slow corner
(build/flow/6_final_modes.rpt).

Decision
--------

The APB unit stays at the east end, and flow/place.tcl and
flow/config.tcl are unchanged. Fenced in the west, it trades the 71 long
port nets for 151 long bank nets. The block gains 81 long nets and
233,520 um of wire length (8.6%). The bank nets run between flip-flops of
``pclk`` and ``clk``, about 2.7 mm each, against the rule of about 1 mm
between flip-flops in the timing plan. In the east placement the long
nets end at the APB pins and are timed against the 9 ns APB budgets, with
more than 4 ns of slack after placement. The west placement shortens the
``pclk`` tree by 1.3 to 1.5 ns of insertion delay, but the port budgets
count from the tree's mean arrival and the 20 ns period leaves room in
both. Moving ``u_clk_ctrl`` west as well moves the long cut to its 190
nets to the bin path. Setup on ``clk`` moves by 0.05 ns, less than the
spread of 0.15 ns between the three placements here. The trial also
pushed 2,026 FFT cells into the space south of the east fence and the
capture unit about 0.2 mm east, which the east placement avoids.

Not checked
-----------

The trial stopped after placement and a clock tree without repair. Hold,
repair after the tree, routing, extracted timing, IR drop and sign-off
were not run on it. The tree-only ``clk`` skew of the trial (0.689 ns
against 0.416 ns) was not investigated. Run 12's own database was not
kept, so the cells south of its east fence could not be named.
