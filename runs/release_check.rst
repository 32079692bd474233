Release 1.0 check: run 23
=========================

Release 1.0 is commit aab041d, the commit whose README first states the
release with run 22's figures. Run 23 rebuilt and signed it off once from
scratch, to show that the committed files give the results that the
README states.

What was run
------------

- A clean clone of main at aab041d, in a folder of its own, with ``build/``
  linked to an empty folder. No file was changed in the checkout before
  the run.
- ``make``: the whole flow to the GDS, the final reports and the hand-off
  views, at the default 8 threads. 59 min 49 s (13:44:41 to 14:44:30 UTC).
- ``make signoff SIGNOFF_CORES=12``, without ``--record``, so that
  sign-off's ``record`` check holds its figures to runs/signoff.csv (run 22)
  within 2%, and then every own check. 1 h 13 min 42 s (to 15:58:12 UTC),
  of which DRC took 3,591 s.

Result
------

**SIGNOFF PASS**, 30 checks passed and none open: the 29 of run 22 and
``record``, which run 22 wrote rather than compared (runs/signoff_run23.txt).
Every own check passed: scan shift through the 8 chains, four-state,
``clk``, ``pclk`` and ``tck`` skew at the 9 mode and corner pairs,
clock-tree drop, layout, TopMetal2, exceptions, the mutant proofs and the
hand-off views. Both make commands ended with status 0.

Against run 22 and the README
-----------------------------

Run 22's build folder was kept, so run 23 was compared with it file by
file, and with the README's figures.

- **Layout.** 6_final.odb, 6_final.def, 6_final.v and 6_final_power.v are
  byte for byte those of run 22. 6_final.gds differs only in the dates of
  its 397 BGNLIB and BGNSTR records: with those date fields blanked, both
  files give the same digest. So do the databases of routing, both ECO
  rounds and global routing. Run 22's folder no longer held its own
  synthesis to clock-tree stages (runs/closure.rst, the 2-thread rebuild);
  against that rebuild, synthesis, floorplan, scan, grid and both
  clock-tree databases are equal and the placement database differs.
- **Flow reports.** 6_final_modes.rpt is equal: setup +0.562 ns at slow,
  hold +0.021 ns at fast, in each mode.
- **Sign-off.** Of the 109 figures in report.json, 108 are equal. The one
  that differs is the bench's wall time (6.952 s in run 22, 4.178 s in run
  23), which is not a design figure. Every check has the same items with
  the same verdicts; their texts differ only in the output folder's path.
  The ``record`` check found the 14 recorded figures equal to their
  recorded digits.
- **Own checks.** Their reports are equal to run 22's. The tables that
  ``make signoff`` regenerates (doc/pin_table.rst, doc/clock_insertion.rst,
  doc/margins_table.rst, runs/ir_maps.rst) differ only in their title,
  which names the run, so the committed copies, titled with run 22, stand.
  The regenerated IR pictures were not committed.
- **Hand-off views.** The LEF, the three Liberty models, both netlists and
  the three SDCs are equal to run 22's; the SPEFs differ only in their
  ``*DATE`` line, and the GDS only in its dates.

.. list-table:: README figures and run 23
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - README (run 22)
     - Run 23
   * - Sign-off verdict
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed (``record`` added)
   * - Worst setup, slow
     - +0.713 ns
     - +0.712893 ns
   * - Worst hold, fast
     - +0.049 ns
     - +0.048716 ns
   * - ``clk`` skew, slow, typical, fast
     - 0.482, 0.267, 0.191 ns
     - 0.482, 0.267, 0.191 ns
   * - IR drop at the virus load
     - 0.45%
     - 0.451% (5.411 mV)
   * - Clock-tree cell drop at 1.25 times the virus power
     - 6.75 mV a rail, 13.17 mV both
     - 6.75 mV a rail, 13.17 mV both, 2,057 cells
   * - Power at the virus load
     - 138.1 mW
     - 138.09 mW
   * - Exceptions
     - 44, over 21,876 of 70,217 endpoints
     - 44, over 21,876 of 70,217 endpoints
   * - Utilization
     - 57.2%
     - 57.21%
   * - Scan chains
     - 7 of 1,224 or 1,225 on ``clk``, 266 on ``pclk``
     - the same; all 8 shift
   * - Lines and branches covered
     - 98.0%, 94.6%
     - 97.99%, 94.58%
   * - Mutants caught, all and control
     - 90%, 100%
     - 90%, 100%

Differences
-----------

None in a result. The run confirms that the flow repeats exactly at 8
threads from the committed files. What differs: the dates inside the GDS
and SPEF files, the bench's wall time, the order in which sign-off's
checks finished, and the ``record`` check, which compares in run 23 and
only wrote in run 22.

Not done in run 23: ``make bist-record`` and ``make power-typical``, which
``make signoff`` does not run; their records stay those of run 22
(runs/bist_final_netlist.rst, doc/integration.rst), made on the same
netlist and layout. The open items of the README are unchanged.

The placement picture of run 23 (layout_place_run23.png, cells coloured
by unit as in layout_place.png: FFT red, output gold, bin path green,
capture blue, APB and clock control grey, bin buffer violet, TAP cyan,
BIST magenta) stands for run 22's, which was not drawn: the same
committed inputs at the same thread count gave run 22's global-route and
later databases byte for byte.
