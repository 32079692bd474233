Closure: runs 21 and 22
=======================

Run 19 (commit f81f822) ended SIGNOFF OPEN on two checks, and the flow
used about 6,400 hold buffers at the memory inputs. Runs 21 and 22 carry
the fixes of commits 1611a16 and cd8b5c2 at 8 threads: the delay lines
keep their RTL names, the memories are scheduled on the register tree,
hold repair uses the delay cells and also runs in shift mode, and every
repair stage sees sign-off's capacitance at each corner.

Causes and fixes
----------------

``rtl``: Yosys merged the words of each flip-flop delay line
(``wfcc_fft_delay_reg``) into one wide memory before mapping it, so every
bit of ``u_delay3`` was named ``line[0][N]`` and sign-off could not pair
448 of 8,232 registers with the RTL. flow/synth.tcl now maps those arrays
word by word before synthesis, and the registers keep the names
``line[k][b]``.

``electrical``: the repair stages and the ECO measured on the flow's
nominal extraction, while sign-off scales the capacitance by 1.12 at slow
and 0.88 at fast (its SPEF's ``*C_UNIT``). Every stage now sets the
platform's wire RC per corner with that scale, and the ECO and the final
report read SPEFs scaled the same way.

Hold at the memories: the tree builder put the memories on a macro tree of
their own, which arrived 0.2 to 0.7 ns after the flip-flops that write
them at slow. The memories now come off ``clk`` while the register tree is
built, and each is hung on it through a buffer of its own, fed from the
tree net that puts its clock pins 50 ps ahead of its earliest writer at
slow (:doc:`../doc/architecture`, Clock tree). The delay cells are no
longer barred from repair, and hold is repaired in shift mode as well.

Run 21: trial
-------------

Run 21 ran the whole flow on commit 1611a16 in the working build. It named
each memory's clock buffer and its net alike, after the memory's full path.
Sign-off's Yosys stopped on the written netlist::

    ERROR: Cannot add cell `\clock_u_bin_buffer/u_bin_mem0/g_w32.u_sram'
    because a signal with the same name was already created

The review of the clock change (:doc:`../doc/design_review`, C2) also found
that the timer reads the slashes in those names as hierarchy, so each SPEF
read dropped the eleven nets with only warnings. Commit cd8b5c2 names them
``clkbuf_<wrapper>`` and ``clknet_<wrapper>``, and the skew check now fails
on any warning while it reads a SPEF. A copy of run 21's database with the
new names passed sign-off's rtl, equiv, structure, crossings, electrical,
slack, clocks, constrained, sdc, exceptions, corners and parasitics checks,
and failed only on the two pending rows, which had nothing left to hold.

Run 22: run of record
---------------------

Run 22 was made in a clean checkout of commit cd8b5c2 with an empty build
folder (``make THREADS=8``, 1 hour 25 minutes to the views). The checkout
was then fast-forwarded to commit 9923cfb, which changes no file that a
flow stage reads, and ``make signoff SIGNOFF_FLAGS=--record`` ran the whole
sign-off and the own checks there without rerunning a stage. The flow's
figures equal run 21's, apart from the eleven memory clock nets, which the
timer now reads.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 19
     - Run 22
   * - Sign-off verdict
     - SIGNOFF OPEN, rtl and electrical
     - SIGNOFF PASS, 29 passed, none open
   * - Hold cells in the final netlist
     - about 6,400, nearly all ``sg13g2_buf_1``
     - 1,138 (1,134 ``sg13g2_dlygate4sd3_1``)
   * - ``sg13g2_buf_1`` cells of every kind
     - 11,166
     - 4,837
   * - Utilization with buffers (logic and memories alone)
     - 58.1% (51.9%)
     - 57.2% (51.9%)
   * - Worst setup at slow, sign-off
     - +0.669 ns
     - +0.713 ns
   * - Worst hold, slow and fast, sign-off (every mode)
     - +0.205, +0.024 ns (the fast figure in shift)
     - +0.181, +0.049 ns (fast: a ``u_bin_mem1`` address pin, every mode)
   * - Worst read path at slow (scripts/memory_paths.tcl)
     - 0.68 ns
     - 1.10 ns
   * - Worst memory input setup at slow (same)
     - 2.74 ns
     - 2.89 ns
   * - ``clk`` skew at slow, typical and fast (project check)
     - 0.540, 0.310, 0.199 ns on nominal RC
     - 0.482, 0.267, 0.191 ns, each on its own RC
   * - Worst clock-tree cell drop at 1.25 times the virus power
     - 6.92 mV a rail
     - 6.75 mV a rail, 13.17 mV both
   * - Power at the virus load, typical corner
     - 140.4 mW
     - 138.1 mW

Sign-off passed all 29 checks that apply (runs/signoff_run22.txt), DRC in
64 minutes of the 65. Every own check passed: scan shift through the eight
chains, four-state, skew at nine mode and corner pairs, clock-tree drop,
layout, TopMetal2, exceptions (44, over 21,876 of 70,217 endpoints, none
functional inside one clock), the mutant proofs and the hand-off views.

The flow's last ECO round found nothing to change: setup +0.562 ns at slow,
hold +0.021 ns at fast on the corner-scaled extraction, and the smallest
slew slack 6.9% of its limit. The first round rerouted two nets.

What did not go to plan: the memory clocks still arrive after the
flip-flops on their worst hold paths once routed (doc/architecture.rst,
Clock tree), and the schedule is set on placement estimates only. No
further run was made to move it onto the extracted timing.

After the own checks had started, ``make picture THREADS=2`` was run in the
same build folder. Since the thread count is part of every stage's inputs,
it rebuilt synthesis to the clock tree at 2 threads before it was stopped
in global routing. The own checks read only the final stage, sign-off's
output and the synthesis synchronizer list, and the rebuilt netlist and
list are byte for byte those of 8 threads, so their results stand. The
early stages in that folder are no longer run 22's, and the placement
picture of run 22 was not drawn. The README's layout picture is run 22's
GDS. Run 23 (release_check.rst) rebuilt the same layout from a clean
checkout, and its placement picture stands in.

