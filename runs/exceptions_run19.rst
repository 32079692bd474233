Timing exceptions of run 19
===========================

The whole sign-off of run 19 (commit f81f822, signoff 1.6d) passes its
exceptions check and records two figures that the check itself does not
explain::

    PASS  exceptions   3 of 3 items passed, 237 s
    timed_endpoints=70217 exceptions=44 excepted_endpoints=21876

Sign-off judges only that each exception has a reason, matches some path
and is not a blanket. Whether a false or multicycle path is true is left to
the project. ``make check-exceptions`` was written for that. It runs
scripts/report_exceptions.tcl in one openroad session per mode at the slow
corner, lists every path exception of the mode's SDC with the endpoints
that it covers, and fails on any exception that covers a path between two
registers of one clock, a memory pin, a path from a memory, or a false or
multicycle path from a port inside one clock that no held scan enable
explains. scripts/sum_exceptions.py adds up the three modes.

Run on run 19
-------------

The check was run on run 19's routed database and sign-off's slow-corner
SPEF, with the constraints of the working tree, which are unchanged since
commit f81f822::

    make -o build/flow/6_final.odb check-exceptions THREADS=2 \
      EXCEPTIONS_ODB=/var/cache/whimbrel/flow_run19_ref/6_final.odb \
      EXCEPTIONS_SPEF=/var/cache/whimbrel/signoff_run19/parasitics/slow_1p08V_125C.spef

It reproduces sign-off's three figures exactly: 38 path exceptions plus 6
case analyses make the 44, and the endpoints add up to 21,876 of 70,217.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 22 30

   * - Mode
     - Path exceptions
     - Case analyses
     - Endpoints covered
     - Endpoints timed
   * - ``func``
     - 15
     - 2
     - 394
     - 20,456
   * - ``shift``
     - 8
     - 1
     - 21,088
     - 29,305
   * - ``mbist``
     - 15
     - 3
     - 394
     - 20,456
   * - All
     - 38
     - 6
     - 21,876
     - 70,217

Some lines of the reports (build/checks/exceptions/). The columns give
the endpoints that the exception's points match over setup and hold paths,
which is sign-off's count, and those on the exception's own check::

    ok   func.sdc:73         8      8  setup       set_false_path -setup -from [get_ports {scan_in[*]}]
         paths: clk port to scan input held off (7), pclk port to scan input held off (1)
    ok   func.sdc:77         4      0  hold        set_false_path -hold -from [get_ports rst_n]
         paths: rst_n to clk (2), rst_n to no clock (2)
    ok   func.sdc:84       120    120  setup       set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] 7.272
         paths: pclk register to clk (120)
    ok   shift.sdc:84    10066  10066  setup       set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $shift_period
         paths: pclk port to clk (9948), pclk register to clk (118)
    ok   shift.sdc:88      454    454  setup       set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $shift_period
         paths: clk port to pclk (418), clk register to pclk (36)
    all     38 path exceptions  6 case analyses  21876 of  70217 endpoints 0 failed (44 exceptions as sign-off counts them)
    EXCEPTIONS PASS

No exception failed. Every bound and hold removal runs between two clocks
or starts at a reset pin that has no clock in ``func`` and ``mbist``. The
one exception inside a clock is the setup false path on ``scan_in``, and
at each of its eight endpoints the timer finds ``SCE`` constant 0 under the
mode's case analysis. No exception reaches a memory pin or starts at a
memory. The table of every exception with its reason is in the
specification, chapter Architecture, section Constraints.

The hold removals on ``rst_n``, ``presetn`` and ``trst_n`` act on no path
(0 in the second column), because these pins carry no input delay in
``func`` and ``mbist``. The shift-mode figures are large because
``rst_n``, ``presetn`` and ``scan_en`` are timed against both ``clk`` and
``pclk`` there, so the crossing bounds also hold their paths into every
register of the other domain. The path counts by kind come from the worst
path to each endpoint.

Seen to fail
------------

A scratch copy of func.sdc in build/checks/exceptions_bad/ got three more
lines: a false path between the two ``clk`` flip-flops of the ``clk``
reset synchronizer, a multicycle path to an address pin of ``u_wgt_mem``,
and a setup false path from ``adc_valid``. The session exits with 1, and
every added line fails::

    FAIL func_bad.sdc:102      1      1  setup/hold  set_false_path -from [get_cells {u_rst_clk/stage1$_DFF_PN0_}] -to [get_cells {u_rst_clk/stage2$_DFF_PN0_}]
         register to register inside clk: u_rst_clk/stage1$_DFF_PN0_/Q to u_rst_clk/stage2$_DFF_PN0_/D
    FAIL func_bad.sdc:103      1      1  setup       set_multicycle_path 2 -setup -to [get_pins {u_bin_path/u_weighting/u_wgt_mem/g_w16.u_sram/A_ADDR[1]}]
         memory pin u_bin_path/u_weighting/u_wgt_mem/g_w16.u_sram/A_ADDR[1]
         register to memory inside clk: u_bin_path/u_weighting/wt_addr_q[1]$_DFF_P_/Q to u_bin_path/u_weighting/u_wgt_mem/g_w16.u_sram/A_ADDR[1]
    FAIL func_bad.sdc:104      1      1  setup       set_false_path -setup -from [get_ports adc_valid]
         inside clk from port adc_valid to u_capture/adc_valid_q$_DFF_PN0_/D
    EXCEPTIONS FAIL func

A second copy with a ``set_clock_groups`` line, which the check does not
read, stops the session with an error and exit code 1. A report without
its closing line, or a missing report, fails the sum.

Not checked
-----------

Only the slow corner was run. The endpoints that an exception covers do
not depend on the corner, but the check does not show that. Case analyses
are counted and not judged. The check proves nothing about the crossings
themselves, which the crossings check of sign-off covers. The whole
``make signoff`` has not been run with this check in it.
