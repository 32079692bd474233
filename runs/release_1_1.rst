Release 1.1: runs 24 to 28
==========================

Release 1.1 is the base-layer respin of release 1.0. The function and the
RTL are unchanged. The flow and sign-off now read one cell library, the
BIST collars' and the memories' clocks are scheduled on global routes, and
107 clusters of spare cells are placed for metal-only fixes. Run 28 built
and signed off the release commit from a clean checkout.

Run 24: one cell library
------------------------

Sign-off read the flow scripts' platform copy of the cell Liberty
(revision 0.1.3, June 2025) while the flow read the kit's (0.1.4, November
2025). The platform has no view of the 256-word memories, so both already
read the kit's memory Liberty at the same corners. Commit 2b80254 names
the kit's cell files in the sign-off configuration's corner entries. Run 24
is sign-off's timing groups (``--only timing``) on release 1.0's layout
(run 23) with that configuration: 8 checks passed.

.. list-table:: Release 1.0's layout, flow's final report against sign-off
   :header-rows: 1
   :widths: 34 22 22 22

   * - Mode, corner, check
     - Flow (0.1.4)
     - Sign-off, 0.1.3 (run 23)
     - Sign-off, 0.1.4 (run 24)
   * - func and mbist, slow, setup
     - +0.562
     - +0.713
     - +0.571
   * - func and mbist, slow, hold
     - +0.171
     - +0.181
     - +0.171
   * - func and mbist, fast, setup
     - +2.464
     - +2.532
     - +2.464
   * - func and mbist, fast, hold
     - +0.021
     - +0.049
     - +0.021
   * - shift, slow, setup
     - +7.511
     - +7.512
     - +7.510
   * - shift, fast, hold
     - +0.021
     - +0.049
     - +0.021

With one library the flow's final report and sign-off agree within 9 ps
in every mode and corner; the 9 ps of setup at slow is the difference
between the flow's extraction and sign-off's. Before, they differed by
0.151 ns of setup at slow and 0.028 ns of hold at fast. The flow has no
typical corner; sign-off reads +1.767 ns of setup and +0.081 ns of hold
there. The worst hold stays at ``u_bin_mem1`` ``A_ADDR[7]``, launched 16 ps
earlier and with 7 ps less clock-to-output in the newer library.

Run 25: the first whole flow with spares
----------------------------------------

Commit 41b2100 placed the spares and scheduled the clocks on global
routes. The flow routed without a marker, and then the first ECO round
stopped::

    Error: eco.tcl, 16 read_spef build/flow/5_route_slow.spef: 1001 warnings,
    first: [WARNING STA-1652] build/flow/5_route_slow.spef line 267891, pin
    spare_g17_tie1:20 not found.

Each spare tie cell and its net had one name, so the SPEF could not be
matched to the design. The same names broke the netlist that sign-off
writes from the layout (review finding R11-1). The check that every SPEF
read now makes is what stopped the run. Commit 6ac6ce1 names the tie nets
``spare_<cluster>_low<n>``, and the floorplan check fails on a net named
as a cell (it fails on run 25's placed database, with 321 such nets).

Run 26: schedule trials on release 1.0's placement
--------------------------------------------------

Two trials of flow/cts.tcl, not committed, ran from run 23's placement
through detailed routing, to see what the routed skew and lags do.

- 26a moved the collar clock gates on placement estimates and the memory
  taps on global routes, with a floor of the latest register less 0.55 ns.
  The kept pass left ``u_wgt_mem`` about 0.1 ns under its floor, and the
  routed skew at slow was 0.628 ns, over the 0.6 ns target.
- 26b moved the collars on global routes as well. The routed skew at slow
  was 0.581 ns (0.574 ns at global route), and the total positive lag at
  global route fell from 5.6 to 1.4 ns.

The placement estimates put the collar flip-flops with their memory's
writers, while global routes and extraction put them 0.3 to 0.5 ns
earlier, so the collars are moved on global routes. The kept pass is now
chosen with a memory under the floor counted ten times its shortfall, a
memory left under it is lifted, and the budget is 0.50 ns (R11-3).

Run 27: repair on global routes
-------------------------------

The trials of run 27 tried to repair setup and hold in the clock-tree stage
on the global routes that the schedule uses, first after incremental
routing and then after a full global route. Both stopped::

    [INFO RSZ-0099] Repairing 341 out of 341 (100.00%) violating endpoints...
    [ERROR EST-0104] inconsistent parasitics state

The stage repairs on placement estimates again, as in release 1.0, and
the global route stage repairs on its own routes.

Run 28: release 1.1
-------------------

What was run:

- A clean clone of main at commit 6ac6ce1, in a folder of its own, with
  ``build/`` linked to an empty folder. ``make``: the whole flow to the
  GDS, the final reports and the hand-off views, at the default 8 threads,
  in 53 min 48 s (21:22 to 22:16 UTC).
- ``make signoff SIGNOFF_FLAGS=--record RUN="run 28, commit 6ac6ce1"
  SIGNOFF_CORES=12``: SIGNOFF PASS with 29 checks passed (DRC 3,093 s). The own checks then passed but one: the
  exceptions report stopped on sign-off's SPEF, which it read with ``/``
  as the divider where sign-off writes ``|``, so the collar clock nets
  that the tree builder names after their paths
  (``clknet_2_1__leaf_u_fft/u_fdl_mem0/u_collar/collar_clk``) were not
  found. The script had dropped those nets without a word until the SPEF
  reads were made strict in this release.
- Commit 13c8994 sets the divider from the SPEF header, as the insertion
  delay and memory path scripts do. The clone was fast-forwarded to it,
  ``make`` found every stage up to date, and ``make signoff
  SIGNOFF_FLAGS=--record RUN="run 28, commit 13c8994" SIGNOFF_CORES=14``
  ran the whole sign-off and every own check again, in 63 min 54 s with
  DRC taking 3,142 s. runs/signoff_run28.txt is its output.
- ``make power-typical`` on the same layout, for the integration notes:
  136.3 mW on the ``track`` workload, against 140.8 mW on the virus.
- ``make bist-record`` on the gatesim folder of that sign-off.

Result: **SIGNOFF PASS**, 29 checks passed and none open
(runs/signoff_run28.txt), and every own check passed: scan shift through
the 8 chains, four-state, ``clk``, ``pclk`` and ``tck`` skew at the 9 mode
and corner pairs, clock-tree drop, layout with the spare-cell rules,
TopMetal2, exceptions, the mutant proofs and the hand-off views with the
spare table. Both sign-offs of run 28 gave the same 109 figures but the
bench's wall time. ``record`` was not applicable, since ``--record``
renewed runs/signoff.csv.

The flow's final report agrees with sign-off within 3 ps in every mode and
corner. The flow has no typical corner.

.. list-table:: Run 28, flow's final report against sign-off, ns
   :header-rows: 1
   :widths: 40 30 30

   * - Mode, corner, check
     - Flow
     - Sign-off
   * - func and mbist, slow, setup
     - +0.510
     - +0.510
   * - func and mbist, slow, hold
     - +0.181
     - +0.181
   * - func and mbist, fast, setup
     - +2.452
     - +2.451
   * - func and mbist, fast, hold
     - +0.068
     - +0.068
   * - shift, slow, setup
     - +7.625
     - +7.628
   * - shift, slow, hold
     - +0.181
     - +0.181
   * - shift, fast, setup
     - +9.016
     - +9.018
   * - shift, fast, hold
     - +0.068
     - +0.068

Release 1.0 against 1.1, with release 1.0 also on the kit's library (run
24) so that the library and the layout can be told apart:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 1.0 (run 23, 0.1.3)
     - 1.0 (run 24, 0.1.4)
     - 1.1 (run 28)
   * - Setup at slow, func and mbist
     - +0.713
     - +0.571
     - +0.510
   * - Hold at slow, every mode
     - +0.181
     - +0.171
     - +0.181
   * - Hold at fast, every mode
     - +0.049
     - +0.021
     - +0.068
   * - Setup and hold at typical, func
     - +1.863, +0.117
     - +1.767, +0.081
     - +1.744, +0.134
   * - Worst read path at slow
     - \-
     - +1.10
     - +1.11
   * - Worst memory input setup at slow
     - \-
     - +2.89
     - +2.73
   * - Hold repair cells (``hold<n>``)
     - 1,149
     - 1,149
     - 1,162
   * - ``clk`` skew, slow, typical, fast (project check)
     - 0.482, 0.267, 0.191
     - \-
     - 0.503, 0.310, 0.199
   * - Utilization with buffers (without)
     - 57.2% (51.9%)
     - 57.2% (51.9%)
     - 57.8% (52.4%)
   * - Power at the virus load, typical
     - 138.1 mW
     - \-
     - 140.8 mW
   * - Worst rail drop at virus power
     - 5.41 mV
     - \-
     - 7.05 mV
   * - Worst clock-tree cell at 1.25 times, per rail and both
     - 6.75, 13.17 mV
     - \-
     - 8.79, 15.68 mV

The hold cells are counted the same way on both final databases; release
1.0's README gave 1,138 from another count. The memory lags of each release
are in doc/architecture.rst, Clock tree. Hold at fast rose by 47 ps on the
same library, and the worst hold endpoint moved from a memory address pin
to ``u_bin_path/u_weighting/weight_addr[2]`` into ``u_wgt_mem``. The worst setup at
slow is now a recovery check on the datapath reset, from
``u_clk_ctrl/dp_rst_q`` to ``u_fft/u_fdl_mem0/u_collar/bist_q[4]``
(+0.510 ns), whose tree also feeds the 105 ``clk`` spare flip-flops since
the review fix R11-7. It reaches across the die through ``sg13g2_buf_1``
fanout buffers with slews up to 1.23 ns, where release 1.0's worst path on
that reset had +2.567 ns. The worst data path is ``m_axis_tready`` into
the stream arbiter at +0.533 ns (+0.571 ns in run 24). The hold cells did not fall, because the clock-tree
stage repairs hold on placement estimates (run 27) and the moved collars
make the BIST sequencer's paths into them hold-critical.

The spare cells came through the flow intact: 107 clusters, 963 spares
and 321 tie cells, every input tied or on its clock and reset, every
output open, and the worst reach 146.0 um (``inv``) against 150 um in the
final layout. Sign-off's equivalence (8,934 registers), structure,
crossings, gatesim (24 of 24) and LVS accept them without an entry.

``make bist-record`` on run 28's gatesim folder passes: every
``+test=bist`` start on the final netlist ends BENCH PASS with 109 checks,
the TAP shifts the same instructions as in run 22, and BIST finds the
fault of each memory alone (runs/bist_final_netlist.rst keeps run 22's
lines, which these repeat).

The placement picture of run 28 (layout_place_run28.png) colours the
cells by unit as layout_place.png does. The spare clusters are the grey
marks spread over the band, the pin gaps and the edges, and the routed
picture (layout_route.png) is run 28's GDS.

Not run: a metal-only change with the spares, which is the next release's
job.
