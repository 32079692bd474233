Routing and the first whole sign-off
====================================

Runs 13 to 17 took the 16-point design from the grid through detailed
routing, the ECO and final stages and the GDS, at 8 threads. Run 13 was a
trial on the RTL of commit 57b14b6; runs 14 to 17 carry the stream-tag fix
of commit ce515c6, which is the frozen RTL.

Run 13: tap pairs on Metal5 only
--------------------------------

Run 11 stopped at 971 router markers, 958 of them shorts to VDD or VSS
within 22 um of a tap centre, mostly on Metal3::

    violation type: Short
        srcs: net:u_fft/u_twiddle6/u_cmul/u_k3/_0319_ net:VSS
        bbox = (1920.3800, 332.5400) - (1920.5800, 332.7400) on Layer Metal3

The tap pairs, 20 um wide on TopMetal1, were joined to every Metal1 rail
by full via stacks. Each stack put a 20 um landing on Metal2, Metal3 and
Metal4 at every row, so the cells under a tap pair had almost no track
left to reach their pins. flow/grid.tcl now builds the tap pairs in the
Metal5 strap grid, where they join only the Metal5 straps; the rails below
reach TopMetal1 through the regular 4 um pairs.

Run 13 also gated each ``scan_out`` with ``scan_en`` (an AND gate and a
port buffer, added by flow/stitch.tcl), because the interface
specification keeps ``scan_out`` at 0 in functional use and the bench
failed on the stitched netlist.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Detailed route, slow corner
     - Run 11
     - Run 13
   * - Router markers after the last iteration
     - 971 (stopped at iteration 8)
     - 0 (iteration 8)
   * - Markers at iterations 1 to 8
     - not recorded
     - 15,954, 3,661, 3,079, 66, 5, 4, 4, 0
   * - Antenna repair after routing
     - not reached
     - 9 nets, then 3, then 0 (two reroutes)
   * - Time of the route stage
     - 18.5 min, stopped
     - 24 min, 13 of them the first route

The ECO stage then read setup +0.718 ns at slow and hold +0.021 ns on the
flow's extraction, and needed no change.

Run 13: sign-off trial
----------------------

The layout, timing and electrical checks of ``signoff run`` were run on
run 13's database and GDS, with its own configuration pointing at them.
They passed slack (63 of 63 items, every mode and corner), clocks,
crossings, antenna, grid, macros, placement, parasitics and corners. The
failures, each fixed in commit 1b25903:

.. list-table::
   :header-rows: 1
   :widths: 32 38 30

   * - Check, tool's line
     - Cause
     - Fix
   * - electrical: ``slew/func/slow_1p08V_125C: 100 pins over; worst
       ANTENNA_158/A 3.844 ns (at most 2.507)``
     - every pin over was on the ``scan_mode`` net, which the flow held at
       0 by case analysis and so never buffered; antenna diodes added to
       its load
     - ``scan_mode`` is freed with ``scan_en`` around every repair
   * - electrical: ``port_buffers: 1 ports meet logic with no buffer or
       pad between: scan_in[0]``
     - the unread ``scan_in`` ports got no buffer from ``buffer_ports``
     - the stitcher buffers each ``scan_in`` at its pin
   * - electrical: ``u_bin_mem1/.../A_ADDR[6]`` slew 0.598 ns against the
       memory's 0.595 ns
     - global-route estimates are lower than extraction
     - repair at global route keeps a 10% slew and capacitance margin
   * - routing: 9,736 min-area markers on Metal2 to Metal4; drc: 67,874
       ``M2.d`` markers
     - the ECO stage extracted parasitics in the session that saved the
       database, which drops the router's patches
     - extraction runs in a session of its own (flow/extract.tcl), and
       the ECO reads its SPEF
   * - routing: ``shorts: 1 shorts: VDD to VSS on Metal5 at 70.360
       204.120 um``; lvs: the same short
     - ``getRows`` listed an MX row first, so every Metal5 strap sat one
       row off, VDD over VSS rails, and one VSS stack landed on a VDD
       strap
     - the grid takes the bottom row's orientation
   * - drc: 3 ``M2.a`` and 7 ``M2.b`` markers, 0.005 to 0.03 um notches
     - left for the whole run to show whether they outlive the patches
     - none yet

The four-state simulation of the run 9 clock-tree netlist also found
``m_axis_tlast`` and ``m_axis_tdest`` unknown after reset, because the
output word had no reset. Commit ce515c6 resets the stream's tag bits and
loads the word only when a word enters the slice.

Runs 14 to 16: stopped
----------------------

Run 14 (commit 3577ebd, the RTL fix and an antenna margin of 30%) was
stopped in detailed routing once the trial's findings were known. Run 15
was stopped after the clock tree: with ``scan_en`` free, ``scan_out`` was
timed against its 10 ns shift budget at the functional period::

    0* |  0 |  0 |  0 |  0 |  0 | +0.0% | -3.993 | -137.7 | -26.0 | 7 | scan_out[6]
    [WARNING RSZ-0062] Unable to repair all setup violations.

The flow now cuts that setup path while the test inputs are free. Run 16
still stopped hold repair early::

    0     | 0  | 0  | 0 | +0.0% | -0.943 | -256.073 | u_fft/u_fdl_mem0/u_sram/A_DIN[9]
    final | 77 | 67 | 0 | +1.3% | -0.768 | -100.157 | u_fft/u_fdl_mem0/u_sram/A_DIN[9]
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The memories' hold time is 0.947 ns at slow, and their clock arrives
0.38 ns after the writing flip-flops', so the worst memory input still
needed 0.85 ns of delay after the first round; setup has 6.8 ns to spare
there. A second
``repair_timing -hold`` on run 16's clock-tree database met hold
(+0.017 ns), with ``scan_mode`` free or held alike. The flow now repeats
hold repair while a round still gains.

Run 17: the full flow to a GDS
------------------------------

Run 17 (commit f81f822 with an earlier ECO script) repeats hold repair while
a round gains::

    hold repair round 1: worst hold slack -0.768 ns
    hold repair round 2: worst hold slack 0.003 ns
    hold repair round 3: worst hold slack 0.057 ns
    hold repair round 4: worst hold slack 0.057 ns

Setup after the tree was +0.30 ns and after global routing +0.02 ns, with 0
overflow. Detailed routing reached 0 markers in 7 iterations (15,746,
3,426, 2,787, 48, 1, 1, 0) in 12.5 minutes, and one round of antenna repair
cleared 10 nets. The first ECO script crashed in
``sta::max_fanout_violation_count``; the second one repaired 4 slew, 6
fanout and 1 capacitance violations found on the flow's extraction, and
rerouted 559 nets.

The whole sign-off on that layout (stopped in DRC, when run 18 was ready)
passed slack, clocks, crossings, gatesim, power, IR, routing, LVS, equiv,
structure, grid and macros, and failed:

* antenna, 2 nets that the ECO's reroute broke (ratio 259.92 against 200
  on ``bist_bus[8]``), now repaired by the ECO itself;
* electrical, memory pins 0.6046 ns against 0.5952 at slow and two ECO
  buffers at 374.6 fF against 300;
* rtl, as in run 19 below.

Runs 18 and 19: the ECO
-----------------------

Run 18 repeated the ECO on run 17's routed database with antenna repair
after the reroute and 15% margins. Antennas passed, but the fanout repair
again put ``sg13g2_buf_1`` cells on the BIST bus (``fanout27568/X`` at
404.6 fF). Those nets reach nine to twelve loads only through antenna
diodes, which the timer counts and the kit's rule does not. Run 19 holds
such nets during the repair; it rerouted 368 nets, and one round of antenna
repair followed.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Sign-off, slow corner unless stated
     - Run 17
     - Run 18
     - Run 19
   * - Pins over a slew limit
     - 5
     - 10
     - 1
   * - Pins over a capacitance limit
     - 2
     - 2
     - 1
   * - Nets over an antenna ratio
     - 2
     - 0
     - 0
   * - Setup and hold, every mode and corner
     - met
     - met
     - met

Run 19 is the run of record. Its whole sign-off ends SIGNOFF OPEN: 27
checks pass, DRC (the kit's main and extra rules, 52 minutes) and LVS among
them, and two stay open (runs/signoff_run19.txt). Sign-off reads setup
+0.669 ns and hold +0.024 ns as the worst over every mode and corner, 140.4
mW at the virus load and 0.46% of static drop. The open checks:

* electrical: ``u_wgt_mem``'s ``A_ADDR[1]`` reaches 0.6046 ns against its
  0.5952 ns at slow, and the ECO's own buffer ``load_slew27567`` drives
  317 fF against 300. The ECO repairs on the flow's nominal extraction,
  12% below sign-off's slow capacitance, and sizes a new buffer on
  placement estimates of its net. The next step is a second ECO round on
  re-extracted wires, which upsizes drivers.
* rtl: 448 of 8,232 RTL registers find no register of their name. Yosys
  maps the flip-flop delay lines ``u_delay3``, ``u_delay4`` and
  ``u_delay5`` of the FFT as memories and names every bit ``line[0][N]``,
  so ``line[1]`` and up, and ``u_fft.delay_out``, go unmatched. equiv
  (synthesis against the final netlist) and every gate-level run pass.

The project's own checks pass on the same layout:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - Scan shift
     - all 8 chains shift with their length (1,224 or 1,225 flops on
       ``clk``, 266 on ``pclk``)
   * - Four-state
     - no unknown control output after reset
   * - Clock skew
     - ``clk`` 0.540 ns slow, 0.310 typical, 0.199 fast in every mode;
       ``pclk`` 0.167 ns and ``tck`` 0.042 ns at most
   * - Clock-tree drop
     - 6.92 mV on one rail and 13.5 mV on both together at 1.25 times the
       virus power, over 2,118 cells
   * - Floorplan and scan targets
     - all pass; 51.9% of the core in logic and memories, 58.1% with
       buffers
   * - TopMetal2 spacing
     - the block draws no TopMetal2

Each own check was also run once on a bad input and failed: the skew check
on a copy of run 19 with one flop's clock pin moved to the clock root
(2.827 ns), the drop check on a copy of the drop map with one clock buffer
at 1.17 V (37.5 mV) and without the VSS map, the TopMetal2 check on two
6 um lines 4 um apart over 60 um, the scan shift check on netlists with two
links swapped and with a cut ``scan_in``, and the four-state check on a
netlist with a state flop's reset tied off and on run 13's netlist.

The clock skew of 0.540 ns at slow leaves 60 ps to the target, and the
shift mode's hold at fast is +0.001 ns by the flow's measure; sign-off's
slack check passes there.

Run 20: a second ECO round (trial)
----------------------------------

An ECO round sizes its new buffers on placement estimates of their nets,
so flow/flow.mk now runs two rounds, each on freshly extracted wires. Run 20
repeated the ECO on run 19's routed database in its own folder. The second
round found the capacitance at 5.0% of its limit and the least slew slack
at 8.3%, held 7 diode nets, repaired 4 slew and 1 capacitance violations
and rerouted 110 nets. Only the placement, antenna, electrical, slack,
routing and clocks checks were run on it: all pass but electrical, which
keeps the one pin below. The whole sign-off has not been run on run 20, so
run 19 stays the run of record.

::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst
      u_bin_path/u_weighting/u_wgt_mem/g_w16.u_sram/A_ADDR[1] 0.6046 ns (at most 0.5952)

That pin is driven by the hold buffer ``hold21968``, an ``sg13g2_buf_1``
226 um away from it, which neither ECO round resizes. Upsizing or moving it
is the next ECO step.
