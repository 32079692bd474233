Runs
====

Every run that decided something has a record beside this table. Figures
are from the slow corner unless the column says otherwise; a dash means the
stage was not reached.

.. list-table::
   :header-rows: 1
   :widths: 5 12 14 10 8 8 8 8 8 19

   * - Run
     - Commit
     - Stage reached
     - Logic cells
     - WNS ns
     - TNS ns
     - Hold ns
     - Overflow
     - DRC
     - Area (die, um2)
   * - 1
     - e9781de
     - synthesis, 32 points
     - 65,259
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - 2
     - e9781de
     - placement, 32 points
     - 65,259
     - 0.264
     - 0.000
     - \-
     - \-
     - \-
     - 3,605,325
   * - 3
     - e9781de
     - synthesis, 16 points
     - 58,511
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-

   * - 4
     - af6eedc
     - placement, 16 points
     - 58,511
     - -0.238
     - -4.098
     - \-
     - \-
     - \-
     - 3,381,225
   * - 5
     - 57b14b6
     - synthesis, 16 points, clock gates
     - 58,629
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - 6
     - 57b14b6
     - placement, 16 points
     - 58,629
     - 0.426
     - 0.000
     - \-
     - \-
     - \-
     - 3,386,768
   * - 7
     - 2790d49
     - placement, east fence
     - 58,629
     - 0.593
     - 0.000
     - \-
     - \-
     - \-
     - 3,386,768
   * - 8
     - 2790d49
     - clock tree
     - 58,629
     - 0.44
     - 0.000
     - 0.09
     - \-
     - \-
     - 3,386,768
   * - 9
     - 2790d49
     - clock tree, memory leaves
     - 58,629
     - 0.441
     - 0.000
     - 0.088
     - \-
     - \-
     - 3,386,768
   * - 10
     - 2790d49
     - global route
     - 58,629
     - 0.07
     - 0.000
     - 0.07
     - 0
     - \-
     - 3,386,768
   * - 11
     - 2790d49
     - detailed route, stopped
     - 58,629
     - \-
     - \-
     - \-
     - 0
     - 971
     - 3,386,768

   * - 12
     - 2790d49
     - placement, east and west fences
     - 58,629
     - -8.236
     - -101.278
     - \-
     - \-
     - \-
     - 3,386,768

   * - 13
     - 051be83
     - GDS, trial on the RTL before the freeze
     - 58,629
     - +0.718
     - 0.000
     - +0.021
     - 0
     - 0 router; sign-off 9,747 (patches dropped)
     - 3,386,768
   * - 14
     - 3577ebd
     - detailed route, stopped
     - 58,629
     - \-
     - \-
     - \-
     - 0
     - \-
     - 3,386,768
   * - 15
     - 1b25903
     - clock tree, stopped
     - 58,629
     - -3.993
     - -137.7
     - -0.768
     - \-
     - \-
     - 3,386,768
   * - 16
     - 1b25903 and the scan_out cut
     - clock tree, stopped
     - 58,629
     - +0.30
     - 0.000
     - -0.768
     - \-
     - \-
     - 3,386,768
   * - 17
     - f81f822, first ECO script
     - GDS, first whole sign-off (stopped in DRC)
     - 58,629
     - +0.660
     - 0.000
     - +0.038
     - 0
     - 0 router; antenna 2 nets
     - 3,386,768
   * - 18
     - f81f822, second ECO script
     - ECO again on run 17's route
     - 58,629
     - +0.660
     - 0.000
     - +0.037
     - 0
     - 0 router
     - 3,386,768
   * - 19
     - f81f822
     - ECO again, whole sign-off of record
     - 58,629
     - +0.660
     - 0.000
     - +0.037
     - 0
     - 0 router; sign-off DRC and LVS clean
     - 3,386,768

   * - 20
     - 5af5408
     - second ECO round on run 19's route, trial checks
     - 58,629
     - +0.660
     - 0.000
     - +0.037
     - 0
     - 0 router
     - 3,386,768

   * - 21
     - 1611a16
     - GDS, trial sign-off checks (names clash in the netlist)
     - 58,800
     - +0.562
     - 0.000
     - +0.047
     - 0
     - 0 router
     - 3,386,768
   * - 22
     - cd8b5c2, sign-off at 9923cfb
     - clean checkout, GDS, whole sign-off of record
     - 58,800
     - +0.562
     - 0.000
     - +0.021
     - 0
     - 0 router; sign-off PASS, DRC and LVS clean
     - 3,386,768
   * - 23
     - aab041d
     - clean checkout of release 1.0, GDS, whole sign-off held to run 22
     - 58,800
     - +0.562
     - 0.000
     - +0.021
     - 0
     - 0 router; sign-off PASS, layout equal to run 22's
     - 3,386,768
   * - 24
     - 2b80254 on run 23's layout
     - sign-off timing with the kit's cell library (0.1.4)
     - 58,800
     - +0.571
     - 0.000
     - +0.021
     - \-
     - \-
     - 3,386,768
   * - 25
     - 41b2100
     - first ECO round: stopped on the spare tie names in the SPEF
     - 58,800 and 963 spares
     - +0.09 (global route)
     - 0.000
     - +0.08 (global route)
     - 0
     - 0 router
     - 3,386,768
   * - 26a
     - cts.tcl trial on run 23's placement, not committed
     - detailed route; skew 0.628 ns at slow, over the target
     - 58,800
     - +0.47
     - 0.000
     - +0.01
     - 0
     - 0 router
     - 3,386,768
   * - 26b
     - cts.tcl trial on run 23's placement, not committed
     - detailed route; skew 0.581 ns at slow
     - 58,800
     - +0.43
     - 0.000
     - +0.03
     - 0
     - 0 router
     - 3,386,768
   * - 27
     - trials before 6ac6ce1
     - clock tree; repair on global routes stops with EST-0104
     - 58,800 and 963 spares
     - \-
     - \-
     - \-
     - \-
     - \-
     - 3,386,768
   * - 28
     - 6ac6ce1, sign-off at 13c8994
     - clean checkout of release 1.1, GDS, whole sign-off of record
     - 58,800 and 963 spares
     - +0.510
     - 0.000
     - +0.068
     - 0
     - 0 router; sign-off PASS, DRC and LVS clean
     - 3,386,768
   * - 29
     - base 13c8994, change at 99179aa
     - release 1.1 rebuilt from a clean clone, metal-only change, whole sign-off
     - 58,814 and 947 free spares
     - +0.499
     - 0.000
     - +0.068
     - 0
     - 0 router, 0 around the change; sign-off PASS, DRC and LVS clean
     - 3,386,768
   * - 30
     - base 13c8994, change at 6a5542f
     - release 1.1 rebuilt from a clean clone, metal-only change, whole sign-off of record
     - 58,814 and 947 free spares
     - +0.499
     - 0.000
     - +0.068
     - 0
     - 0 router, 0 around the change; sign-off PASS, DRC and LVS clean
     - 3,386,768
   * - 31
     - cedb7fd, before G13-1
     - trial of the gated RTL: whole flow, power at both loads, skew and electrical checks
     - \-
     - +0.491
     - 0.000
     - +0.058
     - 0
     - 0 router; skew 0.752 ns and six clock pins over the fanout limit
     - 3,386,768
   * - 32
     - 7d8483e (tree stage)
     - run 31's placement, tree stage and global route again
     - \-
     - \-
     - \-
     - +0.04
     - 0
     - \-
     - 3,386,768
   * - 33
     - a98cac1
     - clean clone, whole flow; sign-off without bench, coverage, mutants, DRC and LVS
     - 58,115
     - +0.355
     - 0.000
     - +0.036
     - 0
     - 0 router; skew 0.683 ns, one capacitance and 7 clock-slew pins over
     - 3,386,768
   * - 34, 35
     - 0ae9e47, d246e9c
     - ECO stage and tree stage again from run 33; stopped
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 3,386,768
   * - 36
     - f087288, signed at fc1eebd
     - tree stage onward from run 33's placement, whole sign-off
     - 58,115
     - +0.339
     - 0.000
     - +0.053
     - 0
     - 0 router, DRC and LVS clean; SIGNOFF FAIL: clocks (4 pins at 160.8 ps), electrical (1 pin)
     - 3,386,768
   * - 37
     - 2fa4f4d
     - ECO stage onward from run 36's routes, whole sign-off of record of release 1.3
     - 58,115
     - +0.337
     - 0.000
     - +0.053
     - 0
     - 0 router, DRC and LVS clean; SIGNOFF FAIL: clocks (4 pins at 160.8 ps)
     - 3,386,768
   * - 38a, 38b
     - uncommitted forms of 1490cbf
     - run 37's placement, tree stage trials, stopped after it
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 3,386,768
   * - 38
     - 1490cbf (tree stage), then 37936a1 (ECO stage, 38c)
     - run 37's placement, tree stage to the final database; clocks, electrical and slack checks
     - 58,115
     - +0.264
     - 0.000
     - +0.062
     - 0
     - 0 router; 38: electrical failed (one memory pin at 0.646 ns), clocks passed; 38c: all three passed
     - 3,386,768
   * - 39
     - 1490cbf
     - clean clone, whole flow, stopped in the ECO stage
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - 3,386,768
   * - 40
     - 37936a1
     - clean clone, whole flow and whole sign-off of record of release 1.3
     - 58,115
     - +0.264
     - 0.000
     - +0.062
     - 0
     - 0 router, DRC and LVS clean; SIGNOFF PASS, every own check passed
     - 3,386,768
   * - 41
     - 7c77803
     - clean clone, release 1.4 RTL, stopped in detailed routing; its shift constraints failed the early exceptions check
     - 58,105
     - \-
     - \-
     - \-
     - \-
     - \-
     - 3,386,768
   * - 42
     - 9a67c15, e87f02d
     - clean clone, whole flow; ECO stage rebuilt with its shift round at 04ebac4; sign-off at e87f02d failed electrical, own checks failed skew and spare reach
     - 58,105
     - +0.365
     - 0.000
     - +0.028
     - 0
     - 0 router, DRC and LVS clean; SIGNOFF FAIL (one slew pin at 0.6153 ns)
     - 3,386,768
   * - 43
     - ba683ed
     - run 42's routed database, ECO stage rebuilt, stopped in the ECO stage
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - 3,386,768
   * - 44
     - 54050ed, dd9fcc8, 5d0bea1
     - run 42's stages through routing; ECO, spare and final stages rebuilt; sign-off failed eight checks on a netlist name that begins with a digit
     - 58,105
     - +0.365
     - 0.000
     - +0.027
     - 0
     - 0 router, DRC and LVS clean; SIGNOFF FAIL
     - 3,386,768
   * - 45
     - 476a3a2
     - run 44's layout, final stage onward rebuilt with the names fixed; whole sign-off of record of release 1.4
     - 58,105
     - +0.365
     - 0.000
     - +0.027
     - 0
     - 0 router, DRC and LVS clean; SIGNOFF PASS, every own check passed
     - 3,386,768
   * - 46
     - 5ce2c47
     - clean clone, whole flow from an empty build folder (release 1.4 rebuilt); the strict antenna check failed on u_out_mem3's A_ADDR[7] at 251.0
     - 58,105
     - +0.365
     - 0.000
     - +0.027
     - 0
     - 0 router; not signed off
     - 3,386,768
   * - 47
     - e92a8f7
     - run 46's stages through the tree; diodes added after the tree; global-route stage stopped, 184 pins without a diode within reach
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 3,386,768
   * - 48
     - c4079fb
     - run 46's grid stage; memory diodes fixed before global placement; global-route stage stopped, 2 gates 31.7 and 32.8 um from their diodes
     - \-
     - +0.46 (placement)
     - \-
     - \-
     - \-
     - \-
     - 3,386,768
   * - 49
     - d4df0e7
     - run 48's tree stage; detailed routing stopped on 20 emptied nets (DRT-0222)
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - 3,386,768
   * - 50
     - 7926d69
     - run 46's grid stage; routed and through the ECO stage; spare stage stopped, nor2 and inv reach 154 and 155 um
     - \-
     - +0.277 (ECO, func)
     - 0.000
     - +0.062 (ECO, func)
     - 0
     - 0 router
     - 3,386,768
   * - 51
     - 054bcd1
     - run 46's grid stage; spares fixed; global-route stage stopped, one gate 31.0 um from its diode
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 3,386,768
   * - 52
     - ac96ab1, ef59c2e
     - run 46's grid stage, then the whole flow at ac96ab1; sign-off of record of release 1.5 at ef59c2e, whose flow inputs are unchanged
     - 58,105
     - +0.227
     - 0.000
     - +0.044
     - 0
     - 0 router, DRC and LVS clean; SIGNOFF PASS; strict antenna check passed
     - 3,386,768
Records: first_synthesis.rst (runs 1 to 3), placement_16.rst (runs 4 to 6),
layout_16.rst (runs 7 to 11), route_signoff.rst (runs 13 to 20), closure.rst (runs 21 and 22),
release_check.rst (run 23, release 1.0 rebuilt from its commit),
release_1_1.rst (runs 24 to 28, release 1.1),
release_1_2.rst (runs 29 and 30, release 1.2, the metal-only change),
release_1_3.rst (runs 31 to 40, release 1.3, clock gating),
release_1_4.rst (runs 41 to 45, release 1.4),
release_1_5.rst (runs 46 to 52, release 1.5),
apb_placement.rst (a placement trial of the APB unit on run 19's grid
database). Runs 13
to 19 give the flow's own slack on extracted wires where they reached the
ECO stage, and the worst hold over both corners; runs 15 and 16 give the
figures after clock-tree repair. Run 12 and the runs before it give
placement estimates.
runs/signoff.csv holds the main figures of run 52, written by
``signoff run --record``; later whole runs are held to them within 2%.
Bench and mutant results are in doc/verification.rst.
