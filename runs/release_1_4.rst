Release 1.4: held time-outs and shift-mode hold between clocks
=============================================================

Release 1.4 is a base-layer respin of release 1.3 that fixes F5 and F6
(doc/design_review.rst, Faults found in release 1.3). F5 is in the APB
slave: an access that timed out before its request was raised was
abandoned. F6 is in the shift mode's constraints, which kept the functional
mode's hold removals between ``clk``, ``pclk`` and ``tck``. Nothing else in
the function changes. Run 41 was stopped in detailed routing, run 42 built
the layout from a clean clone and failed one sign-off check and two own
checks, run 43 was stopped, run 44 rebuilt the ECO stage onward on run
42's routed database and failed on a netlist name, and run 45, the same
layout with the final stage onward rebuilt, is the run of record: SIGNOFF
PASS, with every own check passed.

Test first
----------

``+test=timeout_unraised`` of the ECO bench was run on release 1.3's RTL
(37936a1) before it was counted, and failed in its first iteration, as all
twelve iterations whose request was still unraised do:

.. code-block:: none

   BENCH FAIL timeout_unraised: iteration 0 (k = 0, d = 0.0 ns): BANK_STATUS reads 0x00000000 after the write to WEIGHT[32] timed out with clk stopped, ACCESS_STUCK should be 1

On the new RTL all 28 iterations pass. ``make check-review-faults-rtl``
repeats the failing run on release 1.3's RTL in every sign-off.

Run 41: the first constraints
-----------------------------

Run 41 was a clean clone of 7c77803. Its shift constraints dropped the
crossing bounds and hold removals but kept one hold removal for the inputs
that are also timed against ``pclk``::

   set_false_path -hold -from [get_clocks pclk] -through [get_ports {scan_en rst_n presetn}] -to [get_clocks clk]

The timer applied it as meant, but ``signoff run --early`` on the placed
database failed the exceptions check on it:

.. code-block:: none

   FAIL  exceptions   2 of 3 items passed, 95 s
           fail paths: 1 of 37 exceptions match no path in any mode: set_false_path at constraints/shift.sdc:85

OpenSTA finds no path for a ``-from`` clock with a ``-through`` filter once a
full search has run, which is the order in which sign-off counts an
exception's paths. Measured on run 41's tree-stage database without the
line, those inputs already met hold at ``clk``'s registers with room,
except four endpoints of ``rst_n`` at the ``clk`` reset synchronizer:

.. list-table:: Worst hold slack of the ports timed against ``pclk`` at ``clk``'s registers, run 41 tree stage, ns
   :header-rows: 1
   :widths: 30 20 20

   * - Port
     - Slow
     - Fast
   * - ``scan_en`` (8,644 endpoints)
     - +1.052
     - +0.417
   * - ``rst_n`` (1,405)
     - -0.090
     - +0.025
   * - ``presetn`` (7)
     - +2.452
     - +1.086

The line was dropped (9a67c15), so the shift mode has no path exception,
and run 41 was stopped in detailed routing. An early run of the new
constraints passed the sdc, constrained and exceptions checks.

Run 42: shift-mode hold on the routed trees
-------------------------------------------

Run 42 was a clean clone of 9a67c15 with an empty build folder; ``make``
at 8 threads took 77 minutes, beside other work. Before the tree stage's
shift repair, the paths between clocks missed hold as the fault said:

.. list-table:: Worst shift-mode hold before repair, run 42 tree stage, placement estimates, ns
   :header-rows: 1
   :widths: 30 16 16 16 16

   * - Launch to capture
     - Slow
     - Endpoints
     - Fast
     - Endpoints
   * - ``pclk`` to ``clk``
     - -0.800
     - 117
     - -0.197
     - 116
   * - ``tck`` to ``clk``
     - -1.899
     - 12
     - -0.851
     - 12
   * - ``clk`` to ``pclk``
     - +1.027
     - 0
     - +0.174
     - 0
   * - ``clk`` to ``tck``
     - +2.236
     - 0
     - +0.869
     - 0

The stage inserted 352 delay cells at 209 endpoints and left +0.134 ns
(``pclk`` to ``clk``) and +0.094 ns (``tck`` to ``clk``) at fast on
placement estimates. The final report on extracted wires then missed:

.. code-block:: none

   Stage 6_final, mode shift, propagated clocks, extracted
   corner   check      WNS ns     TNS ns  violating
   slow     hold       -0.383     -3.970         42
   fast     hold       -0.177     -2.112         53

The routed trees clock ``pclk``'s registers behind the transfer gate at
1.59 ns and ``clk``'s copy registers at 3.17 ns at slow, so a path such as
``u_apb/bank_data[47]`` to ``u_clk_ctrl/cfg_copy[47]`` needed 0.38 ns more
than its delay cell gave. The ECO stage, which repaired in ``func`` alone,
now runs a third round in ``shift`` on the second round's extraction
(04ebac4). Rebuilt from the ECO stage, it found 146 endpoints under its
trigger, inserted 8 delay cells and resized others, and rerouted 841 nets
with no router marker:

.. code-block:: none

   Stage 6_final, mode shift, propagated clocks, extracted
   corner   check      WNS ns     TNS ns  violating
   slow     hold        0.098      0.000          0
   fast     hold        0.028      0.000          0

``make signoff`` on that layout at e87f02d failed one check, with every
other check that had run passed, shift-mode hold at both corners among
them:

.. code-block:: none

   FAIL  electrical   25 of 28 items passed, 162 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_output/u_out_mem3/g_w32.u_sram/A_ADDR[7] 0.6153 ns (at most 0.5952)

A ``func`` hold cell (``sg13g2_dlygate4sd3_1``, which the kit has in one
drive strength) drove the pin 230 um away, and repair had passed it on its
own wire estimates. The ECO stage upsized only weak buffers and inverters;
it now puts an ``sg13g2_buf_4`` beside a delay cell that drives a pin over
a limit (ba683ed). A trial round on run 42's second-round database buffered
that net and left no pin over a slew limit.

The own checks of the same run failed twice more. The clock skew at slow
was 0.765 ns against the specification's 0.6 ns, in every mode:

.. code-block:: none

   func  slow   clk     8700 sinks  skew  0.765 ns  FAIL latency 2.739 to 3.504 ns  u_output/u_out_mem2/u_collar/bist_q[9]$_DFF_PN0_/CLK u_bin_buffer/u_bin_mem1/u_collar/bist_q[2]$_DFF_PN0_/CLK

The other registers of ``clk`` spread from 2.835 to 3.372 ns, so two BIST
collars set the skew. The tree stage had moved ``u_bin_mem1``'s collar gate
to a leaf tap that the global-route estimate put 0.6 ns earlier than the
routed tree gives, and ``u_out_mem2``'s collar was left early. The spare
reach failed by 4.5 um:

.. code-block:: none

   spare reach: nor2                        FAIL 154.5 um at 434.2 241.9, limit 150 um

The repairs after placement had pushed ``spare_g21_nor2`` aside; release
1.3's worst reach was 146.5 um. The other own checks passed, among them
``timeout_unraised`` on the final netlist and on release 1.3's RTL as an
expected failure, the exceptions (30 path exceptions and 6 case analyses
over 796 of 70,567 endpoints, none inside one clock), the views and the
power at the typical load.

Run 43 was run 42's routed database with the delay-cell fix at ba683ed. It
was stopped in the ECO stage once run 42's skew result was in.

Run 44: collars and spares
--------------------------

Run 44 is a clean clone of main with run 42's build folder copied in; make
took every stage up to detailed routing as it stood, since their inputs'
content had not changed, and rebuilt the rest. At 54050ed each ``func``
round of the ECO stage compares the BIST collars with the other registers
at slow and moves an outlier back: a late collar's gate one tree level
higher, an early one behind ``sg13g2_buf_2`` stages.

.. code-block:: none

   collar u_bin_buffer/u_bin_mem1 0.141 ns late, gate moved from clknet_leaf_477_clk_regs to clknet_7_93_0_clk_regs
   collar u_bin_path/u_weighting/u_wgt_mem 0.014 ns early, 1 delay buffers ahead of its gate
   collar u_output/u_out_mem2 0.089 ns early, 1 delay buffers ahead of its gate
   1 nets behind a delay cell with a pin over a limit buffered

The second round found every collar inside the other registers' arrivals
and no pin over a slew limit. The skew check on the final database gave
0.542 ns at slow (2.831 to 3.373 ns), and the final report kept ``func``
at +0.365 ns setup and +0.051 ns hold and ``shift`` hold at +0.097 ns
(slow) and +0.027 ns (fast). At dd9fcc8 the new spare stage moved
``spare_g21_nor2`` by 20.6 um and ``spare_g31_inv`` by 17.3 um, which put
every type's reach at 146.3 um or less, rerouted their nets with no router
marker, and make rebuilt the final stage, the GDS and the views.

``make signoff SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record RUN="run 44, commit
5d0bea1"`` passed 21 checks and failed eight:

.. code-block:: none

   PASS  electrical   28 of 28 items passed, 179 s
   PASS  slack        63 of 63 items passed, 184 s
   PASS  clocks       33 of 33 items passed, 316 s
   PASS  drc          3 of 3 items passed, 3061 s
   SIGNOFF FAIL whimbrel_fcc (not signed off): 21 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir, goals

Each of the eight stopped on one netlist line:

.. code-block:: none

   final.v:78154: ERROR: syntax error, unexpected TOK_CONSTVAL

It declares ``wire 6_eco_1_collar_net_0;``. The ECO stage names its collar
delay buffers and their nets after its round, and ``write_verilog`` leaves
a name that begins with a digit unescaped. The scan-shift and four-state
checks stopped on the same line; the other own checks were stopped. The
figures that run 44 did measure:

.. list-table:: Run 44 against release 1.3 (run 40), sign-off
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 40
     - Run 44
   * - Worst setup, slow
     - +0.264 ns
     - +0.365 ns
   * - Worst hold, fast (mode)
     - +0.062 ns (func)
     - +0.027 ns (shift); func +0.047 ns
   * - Worst hold, slow (mode)
     - +0.163 ns (func)
     - +0.097 ns (shift); func +0.187 ns
   * - Shift-mode hold between clocks
     - not timed
     - met at slow and fast
   * - ``clk`` skew at slow, own check
     - 0.501 ns
     - 0.542 ns
   * - Clock-pin slew at typical
     - 60.0 ps
     - 84.9 ps (limit 150)
   * - Exceptions (sign-off count) and endpoints covered
     - 44, 22,092 of 70,551
     - 36, 796 of 70,567
   * - Wire
     - 3,435,778 um, 481,801 vias
     - 3,414,243 um, 485,438 vias
   * - Coverage, mutants
     - 98.5%, 95.6%; 90%, 90%
     - 98.6%, 95.6%; 90%, 90%

The exceptions fall from 44 to 36 because shift mode holds none: the eight
crossing bounds and hold removals that it kept from the functional mode
covered 21,296 endpoints.

Run 45: the names
-----------------

The final stage now renames every instance and net whose name begins with
a digit, with the prefix ``eco_``, before it writes the database, the DEF,
the netlists and the SPEF (476a3a2). On run 44's spare-stage database it
renamed four, and the netlist reads cleanly. Run 45 is run 44's build
folder with the final stage, the GDS and the views rebuilt at 476a3a2 (8
minutes), and then ``make signoff SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record
RUN="run 45, commit 476a3a2"`` (60 minutes). The stages through the spare
stage were not rebuilt, since their inputs' content is the same at
476a3a2 as where they were built.

.. code-block:: none

   PASS  gatesim      24 of 24 items passed, 236 s
   PASS  power        5 of 5 items passed, 272 s
   PASS  drc          3 of 3 items passed, 2749 s
   SIGNOFF PASS whimbrel_fcc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   own checks passed: check-scan-shift check-four-state check-clock-skew check-clock-drop check-layout check-topmetal2 check-exceptions check-proofs check-views check-review-tests check-review-faults-rtl check-power-typical

Its timing, exceptions, wire and coverage figures equal run 44's above.
The rest:

.. list-table:: Run 45 against release 1.3 (run 40)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 40
     - Run 45
   * - Power, virus load (sign-off) and typical load (own check)
     - 109.25, 106.31 mW
     - 109.24, 106.30 mW
   * - Static IR, worst rail at virus power
     - 5.13 mV
     - 5.07 mV
   * - Drop at clock-tree cells, 1.25 x virus power
     - 6.41 mV, 3,023 cells
     - 6.30 mV, 3,037 cells
   * - ``clk`` skew, slow, typical, fast, every mode
     - 0.501, 0.331, 0.225 ns
     - 0.542, 0.350, 0.242 ns
   * - Worst spare reach
     - 146.5 um (nand2)
     - 146.3 um (xor2)
   * - Scan chains
     - 7 of 1,224 or 1,225 and one of 266
     - 7 of 1,226 and one of 267, all shifting

``timeout_unraised`` passed on the final netlist and failed, as expected,
on release 1.3's RTL; ``drop_clear`` failed on release 1.2's RTL.

Not run
-------

``make memory-paths`` and ``make power-table`` were not run on release
1.4's layout, so the memory lags and the power by unit in the README and
doc/architecture.rst are release 1.3's. No run of release 1.4 was built
whole from one commit with an empty build folder: runs 42, 44 and 45 each
rebuilt from the stage whose inputs had changed.
