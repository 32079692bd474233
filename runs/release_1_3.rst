Release 1.3: clock gating and the DROPn clear
=============================================

Release 1.3 is a base-layer respin of release 1.2. It recovers power by
clock gating, following the measurement and plan in runs/power_1_2.rst, and
fixes F4 (DROPn could not be cleared). Nothing else in the function
changes. Runs 31 and 32 were trials of the gated RTL, runs 33 to 37 built
the first candidates, runs 38 and 39 closed the last failing check, and
run 40, a clean clone of commit 37936a1 with an empty build folder, is the
run of record: SIGNOFF PASS, with every own check passed.

Tests first
-----------

The new tests were run on release 1.2's RTL (6a5542f) before the RTL
changed, and each failed there:

.. code-block:: none

   drop_clear (tb/whimbrel_fcc_eco_tb.sv), release 1.2:
   BENCH FAIL drop_clear: DROP2 reads 0x00000007 after a write of 0x00000001, expected 0

   gating_track and gating_resets (tb/whimbrel_fcc_gating_tb.sv), release 1.2:
   59 failures of the kind "table entry u_output.u_ifft.u_input_gate matches no clock gate"

The gating bench's own checks were each seen to fail on a bad input: an
enable tied to 1 (``duty 1.0000, above its ceiling 0.05``), a collar gate
enabled outside BIST (``pulsed 15105 times outside memory BIST``), a
synchronous clear behind the phase loop's gate (``reset_probe holds
integrator 0xffafa000 (reset 0x0)``), and every ceiling halved
(``BENCH FAIL gating_track activity: gate u_capture.u_input_gate has duty
0.5000, above its ceiling 0.27``). ``make check-review-faults-rtl`` repeats
the first run on release 1.2's RTL in every sign-off, and requires it to
fail.

Run 31: the first layout of the gated RTL
-----------------------------------------

Run 31 built the RTL of commit cedb7fd less the reset terms of G13-1, with
the first version of the flow's gate handling, to the final database at
8 threads in 68 minutes. Sign-off's power check on it, at both loads:

.. list-table:: Power at the typical corner, mW
   :header-rows: 1
   :widths: 24 14 14 14 14

   * - Group
     - Release 1.2, typical
     - Run 31, typical
     - Release 1.2, virus
     - Run 31, virus
   * - Clock tree
     - 34.3
     - 25.5
     - 34.3
     - 26.1
   * - Registers
     - 62.6
     - 43.0
     - 64.5
     - 44.1
   * - Clock gates
     - 0.0
     - 0.2
     - 0.0
     - 0.2
   * - Logic
     - 17.6
     - 15.1
     - 20.3
     - 16.4
   * - Memories
     - 21.7
     - 21.7
     - 21.7
     - 21.7
   * - Total
     - 136.3
     - 105.6
     - 140.8
     - 108.4

Both loads were then about 23% below release 1.2, against the 15% that the
release asks. Timing closed (setup +0.491 ns, hold +0.058 ns at fast, every
gate's enable with 1.5 ns or more of setup slack at slow), but two checks
failed:

.. code-block:: none

   func  slow   clk     8700 sinks  skew  0.752 ns  FAIL latency 2.418 to 3.170 ns
       u_capture/u_ovl_mem0/u_collar/bist_q[14]$_DFF_PN0_/CLK u_bin_buffer/u_bin_mem1/g_w32.u_sram/A_CLK
   fail fanout/func/slow_1p08V_125C: 6 pins over; worst clkbuf_0_tck/X 16 (at most 8),
       clkbuf_0_u_bin_path/u_rotator/sincos_clk/X 16 (at most 8)

The layout was read by groups of sinks: the register clock pins behind each
gate, the ungated ones, each collar's and each memory's. Three causes stood
out:

* The tree builder gave the roots of five small trees (``tck`` and the
  banks of four gates) 16 loads.
* The collar gates were moved to later taps before the new gates were, and
  the gates' moves then delayed the collars' writers, so the overlap
  buffers' and the weight table's collar flops came 0.6 ns ahead of the
  ungated registers.
* No tap near ``u_bin_mem1`` and ``u_wgt_mem`` arrived by their targets,
  and several gates' moves had chosen the same tap net, so one net ended
  with 11 loads. The two memories came 0.5 ns after the ungated median.

Run 32: the tree stage again
----------------------------

Run 32 rebuilt the tree stage and global route from run 31's placement with
four changes: every clock net over the fanout limit is split behind new
buffers, the gates are balanced before the collars, loads promised to a tap
count before another move chooses it, and a memory may take a tap within
twice the usual reach when none nearby lands by its target. On global
routes, at slow, late arrival:

.. list-table:: Spread of clock arrival over registers and memories, global routes
   :header-rows: 1
   :widths: 30 16 16 16

   * - Run
     - Earliest, ns
     - Latest, ns
     - Spread, ns
   * - 31
     - 2.639 (``u_ovl_mem0`` collar)
     - 3.700 (``u_bin_mem1``)
     - 1.061
   * - 32, without the reach change
     - 2.837 (weighting multipliers)
     - 3.758 (``u_bin_mem1``)
     - 0.921
   * - 32
     - 2.827 (weighting multipliers)
     - 3.541 (ungated)
     - 0.714

Run 31's 1.061 ns on global routes gave 0.752 ns of skew after routing, so
0.714 ns was expected to give about 0.5 ns. These changes are in commit
7d8483e.

Run 33: the first candidate
---------------------------

Run 33 was a clean clone of a98cac1 with an empty build folder. Its flow
ran to the final database, and a sign-off run of every check but the bench,
coverage, mutants, DRC and LVS was made on it while the own skew check ran
beside. Three checks failed:

.. code-block:: none

   func  slow   clk     8700 sinks  skew  0.683 ns  FAIL latency 2.444 to 3.126 ns
       u_capture/u_ovl_mem0/rd_data[15]$_DFF_P_/CLK u_fft/u_fdl_mem1/u_collar/expect_d1$_DFF_PN0_/CLK
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_bist/bist_bus[164]$_DFF_PN0_/Q 615.2 fF (at most 600)
   fail slew/func/typ_1p20V_25C: 164.04 ps (at most 150), spare_g05_flop/CLK; 7 of 9051 pins over

Every other check passed: timing in every mode and corner, crossings,
structure, equivalence, the RTL proof, gatesim (24 of 24), the grid and IR,
routing, antennas and power.

* The skew came from banks that no nearby tap could serve: the overlap
  buffer's read register came 0.4 ns ahead of the ungated registers, and
  nets that had taken memory and collar taps from far away spread over up
  to 1.9 mm and delayed their other sinks. Commit d246e9c looks for a
  gate's tap within 150 um, puts buffers ahead of a gate whose bank stays
  early, one for each 0.1 ns, and keeps every tap net within 500 um.
* The BIST bus bit was one of the nets that the ECO stage holds from
  repair because they are over the fanout limit only through antenna
  diodes; its flip-flop was already at the strongest drive. Commit 0ae9e47
  releases a held net to repair when its driver is over its capacitance
  limit.
* The tree builder had hung 291 flip-flops, the spare flip-flops among
  them, on branch nets beside the buffers that feed the leaves, one an
  826 um branch. Commit f087288 gives each such group of up to eight a leaf
  buffer of its own, which also puts them a buffer later, with the rest.

Runs 34 and 35 started from run 33's build folder with the first two fixes
and were stopped once the third was found. Run 36 starts from run 33's
placement: the inputs of synthesis, floorplan, scan, grid and placement are
unchanged since a98cac1, so make found those stages up to date by their
content and rebuilt the tree stage and everything after it. On its global
routes the spread of clock arrival over registers and memories at slow was
0.512 ns (2.936 to 3.448 ns), against 1.061 ns in run 31.

Run 36: the tree stage again, and a whole sign-off
--------------------------------------------------

Run 36 (commit fc1eebd) ran the tree stage and everything after it on run
33's placement, at 8 threads, and then the whole ``make signoff
SIGNOFF_FLAGS=--record``. The tree stage split 2 nets over the fanout limit,
gave 291 flip-flops on branch nets leaf buffers of their own, moved 35 of 55
gates to other taps and put 12 delay buffers ahead of early ones. The skew
at slow fell to 0.468 ns (latency 2.661 to 3.129 ns), against 0.683 ns in
run 33 and 0.752 ns in run 31, and the datapath reset's worst recovery
check rose to +2.15 ns (+0.499 ns in release 1.2, +2.567 ns in release
1.0), now that the spare flip-flops' resets are tied.

Two checks failed:

.. code-block:: none

   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_bin_buffer/u_bin_mem0/g_w32.u_sram/A_DIN[26] 0.6248 ns (at most 0.5952)
   fail slew/func/typ_1p20V_25C: 160.77 ps (at most 150), u_output/u_out_buffer2/queue_read[3]$_DFFE_PN0P_/CLK; 4 of 9051 pins over

* The memory input was driven by a ``sg13g2_buf_1`` 580 um away. Both
  rounds of the ECO stage saw it on the extracted wires, but repair judges
  its own wire estimates and left it. The ECO round had also released the
  BIST bus bit of run 33 to repair, which put a weak fanout buffer on it
  (0.42 pF against 0.30), fixed by the second round.
* The four clock pins are the count bank of ``u_out_buffer2``. Its
  registers lie 600 um apart (the read pointers near the arbiter, the
  queue counts near the buffer), and the builder drove them from one leaf
  net, so the far ones see 160.8 ps of slew at typical.

Run 37: the ECO stage again
---------------------------

Commit 2fa4f4d releases held nets over a slew limit to repair as well, and
gives a ``sg13g2_buf_1``, ``buf_2`` or ``buf_4`` that drives a pin over a
limit on the extracted wires the next larger size before repair. Run 37
rebuilt the ECO stage and the final database from run 36's routed database.
Sign-off's electrical check then passed (28 of 28), and the clock slew of
the four pins stayed at 160.77 ps, since the ECO stage does not touch the
tree. It is open in signoff/pending: the tree stage needs to split a leaf
net by its span as it splits one by its fanout.

Run 37: the whole sign-off
--------------------------

``make signoff SIGNOFF_FLAGS=--record RUN="run 37, commit 2fa4f4d"`` on
run 37's layout ended SIGNOFF FAIL with 28 checks passed and one failed,
``clocks`` (the four pins above). DRC (862 rules) and LVS are clean, timing
passes in every mode and corner, and the goals hold (power 109.25 mW
against 119.7, die area, 256 cycles a block). Every own check passed but
two scripts that stopped on the escaped name of a gate in a generate block
(the clock-tree drop check and the drop maps). Both were fixed (efc2139,
52a522c) and run again on the same layout, where they pass: 6.44 mV at the
worst of 2,894 clock-tree cells at 1.25 times the virus power.

.. list-table:: Release 1.2 (run 30) against release 1.3 (run 37)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Power at the virus load, typical corner
     - 140.81 mW
     - 109.26 mW
   * - Power at the typical load (``track``)
     - 136.3 mW
     - 106.3 mW
   * - Clock tree and gates, registers, logic, memories (virus)
     - 34.3, 64.5, 20.3, 21.7 mW
     - 26.8, 44.0, 16.7, 21.7 mW
   * - Flip-flops behind the new gates
     - \-
     - 4,142 of 8,944 (46%)
   * - Worst setup at slow
     - +0.499 ns
     - +0.337 ns
   * - Datapath reset, worst recovery at slow
     - +0.499 ns
     - +2.15 ns (run 36)
   * - Worst hold at fast and slow
     - +0.068, +0.181 ns
     - +0.053, +0.134 ns
   * - ``clk`` skew at slow, typical, fast
     - 0.503, 0.310, 0.199 ns
     - 0.468, 0.316, 0.227 ns
   * - Clock-pin slew at typical
     - 71.5 ps
     - 160.8 ps (four pins over 150)
   * - Static IR, worst rail at the virus power
     - 7.05 mV
     - 5.15 mV
   * - Drop at clock-tree cells, 1.25 times the virus power
     - 8.79 mV
     - 6.44 mV
   * - Coverage, lines and branches
     - 98.5%, 95.3%
     - 98.5%, 95.6%
   * - Mutants, all and control
     - 90%, 100%
     - 90%, 90%

Runs 36 and 37 reused run 33's placement and run 36's routes, which make
accepted by the content of their inputs, and the clock slew failed, so
release 1.3 was not signed off by them.

Runs 38a, 38b and 38: leaf nets split by their span
---------------------------------------------------

Run 37's four pins hung on one leaf net of ``u_out_buffer2``'s count bank,
whose flip-flops lie 600 um apart. The sign-off's clock slews of run 37 at
typical, read pin by pin, put every clock pin over 68 ps on a gated tree or
on ``pclk``'s; ``clk``'s own leaves, some up to 660 um long, stayed under
that. Three trials rebuilt the tree stage from run 37's placement at
8 threads; each split the leaves of the gated trees and ``pclk``'s whose
flip-flops spread over 300 um into groups within 150 um, each behind a
``sg13g2_buf_8`` at its centre. They differed in what else they did, and
were judged by the spread of the registers of ``clk`` at slow on placement
estimates after the tree stage (run 37: 0.607 ns):

.. list-table:: Tree-stage trials on run 37's placement
   :header-rows: 1
   :widths: 12 58 30

   * - Run
     - Change
     - ``clk`` spread at slow, placement estimates
   * - 38a
     - split ``clk``'s long leaves too, and only the long leaves of a gated
       tree
     - 0.750 ns: the count bank's unsplit leaves came a stage early
       (``used[4..8]`` at 2.886 ns)
   * - 38b
     - one extra buffer on every other leaf of a tree with a split leaf, and
       ``clk``'s branch flip-flops grouped within 300 um
     - 0.630 ns: the far end of a 1,000 um branch of ``clk`` came 0.15 ns
       later with its new leaf buffers
   * - 38
     - as 38b, with ``clk``'s leaves left as they were (commit 1490cbf)
     - 0.594 ns

In run 38 the tree stage split 18 leaf nets and gave 78 other leaves of
12 trees one buffer each (131 buffers). Run 38 went on through routing and
the ECO stage to the final database (setup +0.264 ns, hold +0.062 ns at
fast). Sign-off's ``clocks``, ``electrical`` and ``slack`` checks on it:

.. code-block:: none

   PASS  slack        63 of 63 items passed
   FAIL  clocks       33 of 34 items passed
         fail pending/slew/*: nothing fails under the pending row whimbrel_fcc:clocks:slew/*: remove the row
   FAIL  electrical   25 of 28 items passed
         fail slew/func/slow_1p08V_125C: 1 pins over; worst u_bin_buffer/u_bin_mem1/g_w32.u_sram/A_REN 0.646 ns (at most 0.5952)

The worst clock pin was now at 60.0 ps of slew at typical, against
160.8 ps in run 37. The memory's read enable was driven by a
``sg13g2_inv_1``; both ECO rounds saw it over the limit on the extracted
wires, and the upsizing of weak drivers that run 37 added took buffers
only. Commit 37936a1 upsizes inverters of size 1, 2 and 4 as well, and
empties signoff/pending.

Run 39 was a clean clone of 1490cbf with an empty build folder, started
while run 38 routed so that the release run would not wait for it. It
reproduced run 38's ECO stage exactly (the same slew on ``A_REN`` in both
rounds) and was stopped there. Run 38c rebuilt the ECO stage and the final
database at 37936a1 on run 39's routed database: the inverter became a
``sg13g2_inv_4``, the three checks passed (28 of 28, 63 of 63, 33 of 33),
and ``make check-clock-skew`` gave 0.501, 0.331 and 0.225 ns at slow,
typical and fast. Its final DEF is byte for byte run 40's.

Run 40: the release run
-----------------------

Run 40 was a clean clone of 37936a1 with ``build/`` linked to an empty
folder and nothing changed in the checkout: ``make`` at 8 threads
(61 minutes), then ``make signoff SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record
RUN="run 40, commit 37936a1"`` (64 minutes, DRC 2,950 s of it, and the own
checks). Its final DEF is byte for byte run 38c's, and its placement
picture run 33's.

Sign-off ended **SIGNOFF PASS** with 29 checks passed and none failed;
``frozen``, ``rebuilt``, ``levels`` and ``faults`` do not apply, and
``record`` wrote the 14 recorded figures to runs/signoff.csv
(runs/signoff_run40.txt). Every own check passed: scan shift, four-state,
clock skew, clock-tree drop, layout, TopMetal2, exceptions, proofs (on
release 1.2's RTL), views, the review tests on the final netlist,
``drop_clear`` failing on release 1.2's RTL as it must, and the power at
the typical load (106.31 mW against 115.9). The datapath reset's worst
recovery check, read on sign-off's slow parasitics, is +2.27 ns. The
checkout was left with only the generated tables, maps and
runs/signoff.csv changed, which are committed with this record.

.. list-table:: Release 1.2 (run 30) against release 1.3 (run 40)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Power at the virus load, typical corner
     - 140.81 mW
     - 109.25 mW
   * - Power at the typical load (``track``)
     - 136.3 mW
     - 106.3 mW
   * - Clock tree, registers, clock gates, logic, memories (virus)
     - 34.3, 64.5, 0.0, 20.3, 21.7 mW
     - 26.7, 44.0, 0.2, 16.6, 21.7 mW
   * - Flip-flops behind the new gates
     - \-
     - 4,142 of 8,944 (46%)
   * - Worst setup at slow
     - +0.499 ns
     - +0.264 ns
   * - Datapath reset, worst recovery at slow
     - +0.499 ns
     - +2.27 ns
   * - Worst hold at fast and slow
     - +0.068, +0.181 ns
     - +0.062, +0.163 ns
   * - ``clk`` skew at slow, typical, fast
     - 0.503, 0.310, 0.199 ns
     - 0.501, 0.331, 0.225 ns
   * - Clock-pin slew at typical
     - 71.5 ps
     - 60.0 ps
   * - Static IR, worst rail at the virus power
     - 7.05 mV
     - 5.13 mV
   * - Drop at clock-tree cells, 1.25 times the virus power
     - 8.79 mV
     - 6.41 mV (3,023 cells)
   * - Coverage, lines and branches
     - 98.5%, 95.3%
     - 98.5%, 95.6%
   * - Mutants, all and control
     - 90%, 100%
     - 90%, 90%

Not run in run 40: ``make bist-record`` and ``make power-table``, which
``make signoff`` does not call. ``make power-table`` was run afterwards in
the same clone on run 40's sign-off output and gives
runs/power_1_3_groups.rst; ``make picture`` drew runs/layout_route.png and
runs/layout_place.png there too.
