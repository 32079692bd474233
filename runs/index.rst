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

Records: first_synthesis.rst (runs 1 to 3), placement_16.rst (runs 4 to 6).
Bench and mutant results are in doc/verification.rst.
