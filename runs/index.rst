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

Records: first_synthesis.rst (runs 1 to 3), placement_16.rst (runs 4 to 6),
layout_16.rst (runs 7 to 11).
Bench and mutant results are in doc/verification.rst.
