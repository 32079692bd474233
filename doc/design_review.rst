Design review
=============

The plan was reviewed against the requirements before design work began,
and again later by working concrete cases through it. Every finding below
was accepted and fixed in the specification. Each row names the bench run,
assertion or flow run that fails on the fault. Bench runs are named by their
plusargs (``+test=...``) and listed in :doc:`verification`.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The weights are real, so each carrier's filter has zero phase and
       circular convolution corrupts both ends of the IFFT block. Keeping the
       second half leaves about -15 dB of wrapped error in the last sample.
     - high
     - Keep samples ``M/4`` to ``3M/4 - 1`` (:doc:`datapath`, Kept
       samples).
     - ``+test=sizes``: a 32-bin carrier against a direct linear-convolution
       reference within the tolerance stated in the case. The generator
       shows that the wrong half fails it.
   * - R2
     - The decimation-in-frequency IFFT emits samples in bit-reversed order,
       so taking the last positions takes the wrong samples in the wrong
       order.
     - high
     - Keep by ``bitrev(p)``, write at ``base + bitrev(p) - M/4``, queue
       after position ``M - 1``.
     - ``+test=sizes``: carriers of every size from 4 to ``IFFT_POINTS``,
       checked word by word against the model.
   * - R3
     - Bins 128 to 255 are negative frequencies. An unsigned bin number gives
       a carrier at bin 248 about 18 degrees of ramp error at 0.05 sample of
       delay, a step inside a carrier that crosses bin 128, and a wrong
       settled slope for a pilot above bin 127.
     - high
     - ``signed(k)`` everywhere in the bin domain, incremental phase with a
       correction at the 127 to 128 crossing.
     - ``+test=upper``: carriers above bin 127 and one across bin 128
       against a floating-point fractional delay, and a pilot above bin 127.
       The generator shows that unsigned bins fail the tolerance.
   * - R4
     - ``presetn`` released while ``rst_n`` is low leaves ``pready`` low
       for ever; a lone ``presetn`` pulse lets a stale acknowledge complete
       the next write; ``rst_n`` between acknowledge and sampling returns
       mixed bits.
     - high
     - The ``clk`` reset state reaches ``pclk`` as an asynchronously
       asserted level, clk accesses end with ``pslverr`` while it is set or
       after a time-out, no request before the previous acknowledge is seen
       low, held data without asynchronous reset.
     - ``+test=reset_apb`` and ``+test=reset_clk``: each of the three
       sequences with the outcome of :doc:`interface`, APB.
   * - R5
     - With backpressure released as the IFFT starts writing a carrier, the
       stream reads the same single-port buffer in the cycle it is written.
     - medium
     - IFFT writes have priority, reads use free cycles, the read pipeline
       and register slice hold.
     - Assertion in ``wfcc_sram_1p`` (never a read and a write in one
       cycle), and ``+test=backpressure``, which releases ``m_axis_tready``
       at each of 61 consecutive cycles around the widest carrier's buffer
       writes.
   * - R6
     - An odd pilot bin reads P and -P on alternate blocks, so the
       proportional path kicks the slope every block.
     - medium
     - Remove the block sign from an odd pilot bin with the block counter
       that the carriers use.
     - ``+test=track``: loop tracking with the pilot on bin 37, checking that
       the slope settles.
   * - R7
     - After ``rst_n`` alone the clk copy of the configuration returns to
       all carriers off while APB reads back four enabled, and a reset during
       a bank transfer leaves mixed bits.
     - medium
     - Held data has no asynchronous reset; after either domain leaves
       reset the clk side requests the whole bank and keeps carriers off
       until it arrives.
     - ``+test=reset_clk`` and ``+test=reset_apb``: each reset in
       mid-traffic and in every cycle of a bank transfer, then the stream
       against the configuration that APB reads back.
   * - R8
     - With ``m_axis_tready`` low, a full buffer is overwritten while its
       first words sit in the slice, and a resize reframes queued blocks.
     - medium
     - A queue of block lengths per carrier, framing from the queue, a whole
       new block dropped and counted when there is no room.
     - ``+test=backpressure``: long backpressure, a resize and a disable
       with blocks queued, checking framing, DROPn and the queued blocks.
   * - R9
     - Memory BIST starts and ends while the datapath accesses the memories,
       against the kit's rule of no access next to a ``BIST_EN`` change,
       and leaves zero weights in use silently.
     - medium
     - Stop the datapath at a block end, hold the functional enables low,
       ``BIST_EN`` a cycle later, the reverse at the end, restart as after
       ``rst_n``; BIST erases the memories.
     - ``+test=bist``: BIST started in mid-traffic and aborted by
       ``trst_n``, with assertions in the sequencer on the hold and
       ``BIST_EN`` order.
   * - R10
     - 26 real multipliers of about 900 cells each and 3,000 delay-line
       flip-flops put the plan near 45,000 cells against 33,000.
     - medium
     - Three-multiplier complex products and ``IFFT_POINTS`` set from the
       first synthesis.
     - The first synthesis with its cell count per unit, in
       runs/first_synthesis.rst (runs 1 to 3).
   * - R11
     - ``tck`` as every scan clock gives about 3.4 ns of insertion at the
       scan flip-flops against 0.5 ns at the TAP.
     - medium
     - The tester drives ``clk`` and ``pclk`` in shift mode, ``tck`` clocks
       only the TAP, no scan-clock multiplexer, each scan port against its
       own chain's clock.
     - The ``shift`` mode of the whole sign-off run (constraints/shift.sdc).
       Run 19 passes setup, hold, port budgets and clock checks in that
       mode at every corner (runs/route_signoff.rst).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Removing ``(-1)^(k b)`` from each odd carrier bin makes every block
       of a tone in bin 1 identical, so the rebuilt tone inverts every
       ``M/2`` output samples. The IFFT's own hop needs ``(-1)^(j b)``.
     - high
     - Negate the whole carrier when its start bin and the block are both
       odd; keep the per-bin rule for the pilot (:doc:`datapath`, Carrier
       bins).
     - ``+test=sizes``: reference carriers at an odd and an even start with
       tones in odd and even bins, against the linear-convolution reference.
       The generator shows that the old rule fails it.
   * - S2
     - After memory BIST or ``rst_n`` the carriers restart with the bank's
       enables on a destroyed or corrupted weight table.
     - medium
     - A weights-valid flag in the ``clk`` domain, cleared by ``rst_n`` and
       every BIST run, set by the WEIGHTS_VALID command; carriers stay off
       while it is clear.
     - ``+test=bist`` and ``+test=reset_clk``: the stream stays empty after
       the test or reset until the command is written.
   * - S3
     - Starting BIST while a packet waits on ``m_axis_tready`` sends stale
       words or drops ``m_axis_tvalid`` without a handshake and never sends
       ``m_axis_tlast``.
     - medium
     - The stream finishes the packet through its last word and empties the
       slice before the memories are taken; queued blocks are discarded at
       the restart.
     - ``+test=bist``: BIST started with a packet half sent and
       ``m_axis_tready`` low, with the AXI stability checker on.
   * - S4
     - After an APB time-out the next request can be taken for the
       abandoned one when ``clk`` resumes, so a write is lost without an
       error.
     - medium
     - The timed-out request and its data are held, and raised first if
       they were not yet, until its acknowledge has risen and fallen or
       the ``clk`` domain is reset; other clk accesses end with ``pslverr``
       meanwhile.
     - ``+test=timeout``: ``clk`` stopped during a weight access, a second
       access while the first is stuck, and the write read back after
       ``clk`` resumes. ``+test=timeout_unraised`` of the ECO bench: ``clk``
       stopped before the previous acknowledge has fallen (F5).

Clock plan review
-----------------

Commit 1611a16 changes the clock plan. The memories leave ``clk`` while the
register tree is built. Each is then hung on the tree through its own
``sg13g2_buf_4``, fed from the tree net whose arrival puts its clock pins
about 50 ps ahead of the earliest flip-flop that writes it at slow, on
placement estimates. Hold repair may use the delay cells
``sg13g2_dlygate4sd*_1``, hold is repaired in shift mode too, and every
stage scales the wire capacitance per corner as sign-off does (1.12 at
slow, 0.88 at fast). In run 19 (commit f81f822) the memories sat on a
macro tree of their own and arrived after their writers at slow.

The change was worked through on run 21, the first flow run with it (flow
commit 1611a16), against run 19. Unless a row says otherwise, a figure
comes from a timing session on the run's final database with the flow's
libraries and the flow's extraction scaled per corner. In the run 21
sessions the eleven memory clock nets were renamed so that the SPEF
annotates them (C2). These sessions are not sign-off. They read run 19's
worst setup at slow as 0.455 ns where sign-off reads 0.669 ns, and its
worst shift hold at fast as -0.010 ns where sign-off reads +0.024 ns (C10).
Unlike the rows of the earlier reviews, C2 (in part), C3 and C10 are still
open.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Run 19
     - Run 21
   * - ``clk`` skew by scripts/check_clock_skew.tcl of 1611a16 at slow,
       typical and fast, the same in every mode
     - 0.542, 0.310, 0.203 ns
     - 0.478, 0.281, 0.202 ns
   * - The same with the memory clock nets annotated
     - as above
     - 0.482, 0.267, 0.191 ns
   * - Memories with a clock pin after their earliest writer at slow
     - 11 of 11, by up to 0.44 ns
     - 4 of 11, by up to 0.44 ns
   * - Worst hold at fast in func and mbist (a memory pin in both runs),
       and in shift
     - +0.025, -0.010 ns
     - +0.021, +0.021 ns
   * - Worst setup at slow
     - 0.455 ns
     - 0.562 ns
   * - Worst read path at slow, from a memory clock to the register that
       captures the output
     - 0.68 ns
     - 1.10 ns
   * - Worst setup at a memory input at slow
     - 2.74 ns
     - 2.89 ns
   * - Delay cells and ``sg13g2_buf_1`` cells
     - 0 and 11,166
     - 1,145 and 4,837
   * - Area of every buffer and delay cell
     - 137,800 um2
     - 107,900 um2
   * - Clock-tree cells (scripts/list_clock_cells.tcl)
     - 2,118
     - 2,057
   * - Worst clock-tree cell drop at 1.25 times the virus power, one rail
       and both
     - 6.92, 13.5 mV
     - 6.75, 13.17 mV
   * - Power at the virus load (sign-off)
     - 140.4 mW
     - 138.1 mW

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The memory clocks are placed against their writers at slow only. At
       typical and fast ``u_fdl_mem0`` (1.539 and 1.033 ns) and at fast
       ``u_ovl_mem1`` (1.042 ns) arrive up to 25 ps before the earliest
       register (1.551 and 1.058 ns) and set the low end of the spread. At
       slow the memory clock pins (2.471 to 2.836 ns) sit inside the
       registers' 2.412 to 2.894 ns.
     - low
     - None needed for the skew target, which keeps 118 ps at slow.
     - Run 21 (1611a16): scripts/check_clock_skew.tcl in every mode and
       corner as ``make check-clock-skew`` runs it, all pass (table above).
       Sign-off's clock figure on run 21 is 0.481 ns. Latencies are
       midpoints of early and late arrival, measured.
   * - C2
     - Each memory clock buffer and its net were named after the memory's
       path (``clock_u_fft/u_fdl_mem0/u_sram``) at the top level. The
       timer reads the slash as a hierarchy divider, so every SPEF read
       drops the eleven nets and the buffer inputs: 177 net and 22 pin
       warnings per corner in the ECO rounds and the final report, and the
       same in the skew check and scripts/memory_paths.tcl, which all
       pass. Annotated, the memory clock pins of the routed stage arrive
       18 to 40 ps later at slow with up to 28 ps more slew, and on the
       final database the worst hold at fast falls from +0.05 ns to
       +0.021 ns at ``u_bin_mem1`` ``A_ADDR[7]``. A Verilog netlist cannot
       hold a cell and a net of one name either.
     - medium
     - Commit cd8b5c2 names them ``clkbuf_<wrapper>`` and
       ``clknet_<wrapper>``, without the divider. Open: a SPEF read in the
       flow or in the project's checks should fail on a net or pin that
       the design lacks (STA-1648, STA-1650, STA-1652), as
       ``read_constraints`` fails on SDC warnings.
     - Run 21 logs 6_eco_1.log and 6_final_func.log. Sign-off's
       parasitics check on run 21 fails on the same eleven nets, and
       passes on a copy of run 21 renamed as cd8b5c2 names them. Run 22
       (cd8b5c2) was not measured here.
   * - C3
     - A memory that finds no tree net in reach meeting its target is fed
       from the one nearest in time, and the stage goes on without a
       warning (``u_wgt_mem``, 0.281 ns after its earliest writer at CTS). On run 21's final database four
       memories arrive after their earliest writer at slow:
       ``u_wgt_mem`` by 0.440 ns, ``u_out_mem2`` 0.088, ``u_bin_mem1``
       0.079 and ``u_ovl_mem1`` 0.037. The other seven lead by 0.069 to
       0.241 ns against the planned 0.05 ns, because the targets come from
       placement estimates. The earliest writers of all four are BIST
       collar flip-flops (``u_collar/bist_q``), which for ``u_wgt_mem``
       arrive at 2.561 ns against a median writer at 2.979 ns.
     - medium
     - Open. Report each memory's lead on the extracted database and fail
       the final report when a memory arrives after its writers. Feed a
       memory with no suitable net in reach from a farther or earlier tree
       net through a stronger buffer.
     - Run 21: the ``memory clock`` lines of 4_1_cts.log, and a timing
       session on the final database that traces the writers with
       ``get_fanin`` as flow/cts.tcl does and compares late arrivals at
       slow.
   * - C4
     - Hold at fast, where the lead of the memory clocks should save
       repair. Worst hold in func and mbist is +0.021 ns at fast
       (``u_bin_mem1`` ``A_ADDR[7]``) and +0.171 ns at slow
       (``u_fdl_mem1`` ``A_DIN[26]``), and shift mode reads the same. The
       memory inputs read +0.02 to +0.11 ns at fast per memory, the BIST
       inputs +0.13 ns. Run 19 read +0.025 ns in func and -0.010 ns in
       shift at ``u_rst_clk/stage2`` ``RESET_B``, which the shift-mode
       repair now covers.
     - none
     - None. With C2 fixed the ECO repairs against the real memory clock.
     - Timing session on run 21 with the nets annotated. Sign-off's slack
       check on run 21 passes all 63 items with worst hold +0.066 ns
       (+0.049 ns on the renamed copy of C2).
   * - C5
     - The memory clocks move earlier, which the read paths gain
       (clock-to-output 5.0 to 5.4 ns at slow) and the memory inputs pay.
       At slow the worst read path goes from 0.68 to 1.10 ns and 10 of 11
       memories gain. ``u_wgt_mem`` stays at 1.30 ns because it still lags
       (C3). The worst memory input goes from 2.74 to 2.89 ns
       (``u_out_mem3`` ``A_ADDR[0]``), the BIST inputs from 3.39 to
       3.26 ns.
     - none
     - None.
     - Timing sessions on runs 19 and 21 (scripts/memory_paths.tcl
       sections). Sign-off's worst setup on run 21 is 0.713 ns at slow.
   * - C6
     - The BIST collar flip-flops run on gated clocks (``collar_clk``) and
       write the memories' BIST pins, so a schedule against the functional
       writers could break memory BIST. The timer checks the same memory
       pins with the same slack in func and mbist, since mbist.sdc only
       adds the ``BIST_EN`` case. BIST inputs read +0.13 ns of hold at
       fast (``u_bin_mem1`` ``A_BIST_ADDR[2]``) and 3.26 ns of setup at
       slow (``u_fdl_mem1`` ``A_BIST_MEN``), and mbist skew equals func.
     - none
     - None. The schedule already counts the collar flip-flops as writers
       (C3).
     - Timing session on run 21 in mbist mode, and sign-off's slack check
       on run 21, which reads mbist as func. The gate-level ``+test=bist``
       runs were not run on run 21.
   * - C7
     - One ``sg13g2_buf_4`` drives two or four memory clock pins across
       the halo. Annotated, their slew is 0.066 to 0.092 ns at slow, 0.042
       to 0.058 ns at typical and 0.028 to 0.038 ns at fast.
     - none
     - None.
     - Timing session on run 21. Sign-off's clocks check on run 21 reads
       62.6 ps at typical for the worst clock pin, against 150 ps.
   * - C8
     - The delay cell ``sg13g2_dlygate4sd3_1`` repairs hold at fast but is
       about 2.7 times slower at slow (``hold22032``: 0.25 ns at fast,
       0.68 ns at slow) and drives weakly. Run 21 has 1,145 of them. The
       worst setup path at slow (``m_axis_tready`` to
       ``u_output/u_arbiter/main_data[29]``, +0.562 ns) passes
       ``hold22032``, as do 31 of the 89 endpoints under 1 ns of setup
       slack at slow. Delay cell outputs reach 0.73 ns of slew at slow
       (limit 2.5 ns).
     - low
     - None now. Watch the setup paths through delay cells at slow.
     - Timing session on run 21. Sign-off's electrical check on run 21
       finds no pin over a limit in any mode or corner. Its power check on
       the renamed copy of C2 reads 138.1 mW at the virus load (run 19:
       140.4 mW), with 0.017 mW of leakage in both.
   * - C9
     - The eleven new buffers sit just outside the memory halos, and
       droop at a clock cell turns into skew. At 1.25 times the virus power the worst of them,
       ``clkbuf_u_ovl_mem1``, drops 6.23 mV on one rail and 12.38 mV on
       both. The worst of all 2,057 clock-tree cells drops 6.75 and
       13.17 mV (run 19: 6.92 and 13.5 mV over 2,118 cells).
     - none
     - None. The limit is 18 mV per rail.
     - ``make check-clock-drop`` (scripts/list_clock_cells.tcl and
       scripts/check_clock_drop.py) on the drop maps of sign-off's ir check,
       run alone on the renamed copy of run 21 (C2), where it passes with a
       worst drop of 5.41 mV. No whole sign-off has run on run 21.
   * - C10
     - These sessions and the flow read the kit's standard-cell Liberty
       (revision 0.1.4), while sign-off reads the copy in the flow
       scripts' platform (revision 0.1.3). The extraction is the same in
       both: the same rules file, the tech LEF's via resistances, which
       are the ones sign-off sets, and equal net capacitance in run 19's
       SPEFs once sign-off's scale is taken out.
       On run 19 they differ by 0.214 ns of setup at slow and 0.034 ns of
       shift hold at fast, so the flow repairs hold against other figures
       than the ones sign-off judges.
     - low
     - Open. Find which of the two accounts for the difference, and let the
       flow time with what sign-off reads.
     - Run 19: timing session against sign-off's slack figures, and the
       revision lines of the two Liberty files.

Not covered here: the whole sign-off of run 21 (its netlist could not be
read, C2) and the gate-level ``+test=bist`` runs on run 21.

Run 22, the run of record with the names of cd8b5c2, covers what run 21
could not. Its whole sign-off ends SIGNOFF PASS, with the gate-level
``+test=bist`` runs among the 24 gatesim items. The skew check, which now
fails on any SPEF name that the timer cannot find, reads 0.482, 0.267 and
0.191 ns at slow, typical and fast without a warning, and the worst
clock-tree cell drops 6.75 mV on a rail. C3 and C10 stay open: the
memories' lag behind their hold-critical writers in run 22 is in
:doc:`architecture`, Clock tree.

Release 1.1 review
------------------

Release 1.1 changes three things before the base layers are frozen: the
flow and sign-off read one cell library, the BIST collars' and the
memories' clocks are scheduled on global routes, and spare cells are
placed for metal-only fixes. The review worked them through on run 24
(release 1.0's layout timed by sign-off with the new library), the
schedule trials of run 26 on release 1.0's placement, and run 25, the
first whole flow with spares. Run 28 is the release run.

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 22 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R11-1
     - Each spare tie cell and its net had one name
       (``spare_apb_tie0``). The netlist written from the layout then
       holds a wire and a cell of that name, Yosys stops reading it, and
       sign-off's structure, equivalence and crossings checks fail on it.
       Run 25 stopped at its first ECO round on 1,001 SPEF warnings for
       the same names. With the tie nets renamed in a copy, structure,
       equivalence (8,934 registers) and crossings pass, so sign-off
       accepts the unused spares themselves.
     - high
     - The tie nets are ``spare_<cluster>_low<n>``, and the floorplan and
       layout checks fail on a net named as a cell.
     - ``make check-floorplan`` fails on run 25's placed database (321
       nets). Run 28: SIGNOFF PASS, structure, equivalence, crossings and LVS among the 29 checks.
   * - R11-2
     - The memory lag counted the derate on the shared part of the tree,
       which the hold check takes back as clock reconvergence pessimism:
       ``u_wgt_mem`` ``A_ADDR[0]`` read +0.333 ns with -0.264 ns of it on
       release 1.0. A lead of 0.10 ns on that measure needs about 0.35 ns
       of real lead, which the skew target cannot give, and in run 25 every
       memory target sat on the floor.
     - medium
     - The schedule aims at the lag net of the pessimism, with a lead of
       0.05 ns. Both measures are reported.
     - Run 28: memory lags in :doc:`architecture`, Clock tree.
   * - R11-3
     - The floor did not protect the skew target. The kept pass was chosen
       by its score alone, and run 26a kept ``u_wgt_mem`` 0.1 ns under a
       floor of 0.55 ns: 0.628 ns of skew at slow after routing. Run 26b
       read 0.574 ns at global route and 0.581 ns after routing.
     - medium
     - A memory under the floor counts ten times its shortfall in the
       score, one left under it is lifted to a later tap, the stage stops
       if one stays 20 ps under, and the budget is 0.50 ns.
     - Run 28: ``make check-clock-skew``, 0.503, 0.310 and 0.199 ns at slow, typical and fast.
   * - R11-4
     - The specification, the integration notes and the README still
       described the schedule of release 1.0 and the library split.
     - medium
     - Rewritten with this release.
     - This document, :doc:`architecture` and :doc:`integration`.
   * - R11-5
     - The flow's hold margin of 0.10 ns did not reach sign-off: release
       1.0 ends at +0.021 ns at fast with the kit's library, 33 endpoints
       under 0.10 ns, and the ECO round repaired hold only below 0 and only
       to 0.02 ns.
     - low
     - The ECO round repairs hold under 0.03 ns up to 0.05 ns, on
       extracted wires and the library that sign-off reads.
     - Run 28: +0.068 ns at fast in every mode; the first ECO round found +0.003 ns and repaired it.
   * - R11-6
     - The reach check sampled every 10 um and judged the samples against
       150 um, so a point between samples could lie up to 10 um farther.
       On an early placement it read 139.4 um for ``inv`` where a 1 um grid
       finds 144.1 um.
     - low
     - Samples within 10 um of the limit are searched again on a 1 um grid
       inside their row.
     - Run 28: ``make check-layout``, worst 146.0 um (``inv``) against 150 um.
   * - R11-7
     - A spare flip-flop's reset was tied low, so a fix would have to reach
       a reset branch with a free load. 106 of the 257 ``clk`` reset nets
       of run 25 carried 8 loads, and for ``spare_g20_flop`` the nearest
       one with room was 753 um away.
     - low
     - Each spare flip-flop is on the reset root of most of its clock's
       flip-flops (``dp_rst_n``, ``p_rst_n``, ``t_rst_n``) from the start,
       and repair buffers it.
     - Run 28: ``make check-layout`` (107 flops clocked and reset). The
       cost: the datapath reset's tree now reaches every cluster, and its
       worst recovery check, +0.510 ns, is the block's worst setup path
       (release 1.0: +2.567 ns on that reset).

Cases worked without a fault:

* Hold at fast after the library switch, on release 1.0's layout with
  sign-off's SPEF. The worst endpoint stays ``u_bin_mem1`` ``A_ADDR[7]``
  and goes from +0.049 to +0.021 ns. Endpoints lose 7 ps at the median,
  memory inputs 14 ps and at most 38 ps, on the launch side (16 ps earlier
  clock, 7 ps shorter clock-to-output), and shift mode reads the same.
* The flow's final report against sign-off on release 1.0 with one
  library: within 9 ps in every mode and corner (runs/release_1_1.rst).
* Paths around the moved collars in run 25 at global route: BIST sequencer
  to collar, collar to memory and the collar clock gate's enable all keep
  positive hold and setup; they become hold-critical and are repaired.
* Spares through the flow in run 25: all 1,284 cells intact with their
  types and dont_touch settings, spare flip-flops inside the register
  spread, no clock leaf over 8 loads, a ``scan_en`` branch with room
  within 228 um of every spare.
* A far point of the band, (454.2, 251.4) um: every type within 144.4 um.

Not covered: a metal-only ECO that uses the spares, which is the next
release's job, and LVS of a layout with spares before run 28.

The earlier rows C2, C3 and C10 end with this release. Every SPEF read in
the flow and the report scripts now stops on a name that the timer cannot
resolve (C2), and the flow and sign-off read one library (C10, run 24).
The memory schedule is set on global routes (C3), and what it does not
reach is measured in :doc:`architecture`, Clock tree.


Functional review of release 1.1
--------------------------------

The specification (:doc:`interface`, :doc:`datapath`) and the control RTL
of release 1.1 were read against each other for behaviour that firmware or
chip integration would meet and not expect. Nothing was simulated in that
reading. Each finding was then confirmed by a directed test, written from
the specification, that fails on release 1.1's RTL and on its final
netlist, before the RTL was changed. Release 1.2 fixes F1 to F3 by a
metal-only change. F4 needed a base-layer respin and is fixed in release
1.3.

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 22 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A packet is part-sent with ``m_axis_tready`` low, and BIST_CTRL.START
       is set, so the sequencer requests the stop and waits in STOP for an
       idle output that cannot come. START is then cleared (a BIST_CTRL
       update, ``trst_n`` or a pass through Test-Logic-Reset). STOP went
       straight to RESTART, ``dp_rst_n`` fell for two cycles and
       ``m_axis_tvalid`` fell with ``m_axis_tready`` low: TLAST never came,
       TDEST dropped to 0, and the framer joined the next packet to the cut
       one. The locked bench aborts only after BIST_EN has risen.
     - high
     - The sequencer holds the start (``start_held``) while STOP's idle
       count is short, so the abort restarts the datapath only after the
       packet has ended. Three spare gates, no flip-flop.
     - ``+test=abort_stall`` of the ECO bench (three abort routes and a
       withdrawn abort). Release 1.1: ``BENCH FAIL abort_stall:
       m_axis_tvalid fell at 23577.2 ns while m_axis_tready = 0``.
       Release 1.2: ``make check-eco-tests`` and sign-off's coverage and
       mutants.
   * - F2
     - PILOT.BIN = 0 with LOOP_EN = 1. The pilot's phase is SLOPE x
       signed(P), 0 for P = 0 whatever the slope, so the slope has no
       effect on the error. Any Q offset at DC ramps the integrator, and
       SLOPE saturates at +-2^23 within a few blocks. It follows from
       reset (PILOT resets to 0) when a driver writes CTRL before PILOT,
       since each write is a bank transfer of its own.
     - medium
     - A block whose bank has PILOT.BIN = 0 runs with the loop off (SLOPE =
       SLOPE_SET, INTEG = SLOPE_SET x 256), in the specification, the model
       and the scheduler's sampled ``loop_en``. Nine spare gates.
     - ``+test=pilot_zero``. Release 1.1: ``BENCH FAIL pilot_zero: SLOPE
       reads 0x006d6000 at block 3 with PILOT.BIN = 0 and LOOP_EN = 1``.
       The model's cases regenerate unchanged.
   * - F3
     - BIST with START = 1 and SELECT = 0: SELECT goes to NONE, which
       leaves only when START clears, and DONE is set only from state DONE.
       A test program that polls DONE hangs.
     - medium
     - ``bist_done`` is also set in NONE, so an empty selection ends at
       once with DONE = 1, FAIL = 0 and every fail bit 0, and the datapath
       is not stopped. Four spare gates.
     - ``+test=bist_empty``. Release 1.1: ``BENCH FAIL bist_empty:
       BIST_STATUS.DONE still 0 84 tck cycles after START = 1 with SELECT =
       0``.
   * - F4
     - DROPn saturates at 0xFFFF and only ``rst_n`` or a BIST run clears it.
       A fully stalled carrier saturates its counter in about 0.12 s, after
       which software sees no new drops.
     - low
     - Release 1.3: DROPn is RW1C. A write with bit 0 = 1 reaches the
       ``clk`` side through the access handshake, and ``u_clk_ctrl`` sends
       a one-cycle ``drop_clear`` to that carrier's output buffer. A clear
       in the cycle of a drop leaves the count at 1, so no drop is lost.
     - ``+test=drop_clear`` (a write with bit 0 = 0, clears of two
       carriers, the count after a clear and, on the RTL, a clear timed
       onto a drop, seen by a probe bound into the output buffers).
       Release 1.2: ``BENCH FAIL drop_clear: DROP2 reads 0x00000007 after
       a write of 0x00000001, expected 0``.

Also noted, and not faults: software cannot clear the weights-valid flag
(carriers are turned off with CARRIERn.EN instead), and configuration
writes take effect one bank transfer at a time.

Review of the metal-only change
-------------------------------

Release 1.2 was worked through before its run of record by a reviewer who
had no part in the patch, on the development build of the change (the
patched and routed release 1.1 rebuild of run 29, with sign-off's timing,
frozen, routing and equivalence checks on it). The reviewer built an own
miter of the patched cones against release 1.1's with ``start_seen``
replaced by ``start_held`` (yosys ``sat``, proved for the 199 register
pins that the 41 changed nets reach, and failing on two wrong variants),
ran the layout check with the used-spare list, the ECO bench at gate
level on the final netlist and on release 1.1's, and read the route and
mask reports. No functional fault was found. The findings concern how
the change is verified.

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 22 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E12-1
     - ``pilot_zero`` set only PILOT.BIN = 2 after the bin-0 phase, so the
       upper half of the bin test (three ``clk_ctrl`` spares and the
       200 um branches of ``cfg_q[84]`` to ``cfg_q[87]``) was never
       exercised. A netlist mutant with that half's OR held at 0 passed
       all three runs.
     - medium
     - ``pilot_zero`` walks one set bit through PILOT.BIN, 0x01 to 0x80,
       and checks the loop's first step against the loop equations and
       its return to SLOPE_SET.
     - The mutant now fails at 0x10 (``scripts/check_eco_tests.sh``);
       ``make check-eco-tests`` in the run of record.
   * - E12-2
     - Sign-off on the development route was partial: DRC, LVS, gatesim,
       crossings, power and IR had not run. On an earlier route, sign-off's
       routing check found two Min Area markers on ``u_bist/start_held``
       where its cut-back left a via's landing pad, while the route's own
       checks passed.
     - medium
     - The cut-back drops a via whose top or bottom metal reaches nothing,
       and the release is made only on a whole sign-off.
     - Run 29 (whole sign-off of the development route), and the run of
       record.
   * - E12-3
     - The route holds the kept and cut-back wires as blockages, so the
       router never checks them or their joints with the branches. A stub
       left by the cut-back passes the route's own checks.
     - medium
     - flow/eco_check.tcl runs the router's rule checker in boxes around
       every changed net, and the antenna check on each, and fails on any
       marker.
     - A Via2 stub added on ``start_held`` gives one Min Area marker and
       fails it. The run of record: 0 markers.
   * - E12-4
     - A missing marker report of the router counted as 0 markers.
     - low
     - The route fails when the report is missing, since the router writes
       it even when clean.
     - flow/eco_route.tcl in the run of record.
   * - E12-5
     - The fingerprint held the rebuilt base's instances only. Sign-off's
       ``[frozen]`` check and the layer comparison both take the rebuild as
       their start, so a rebuild whose routing drifted above Metal3 would
       pass both while the masks differ from the released ones.
     - medium
     - The fingerprint also holds a digest of every drawn box on Via3 and
       above, and both the rebuilt base and the final release 1.2
       database are checked against it.
     - One Metal4 segment moved by one track, and one Via3 deleted, each
       fail the check. The run of record checks both databases.
   * - E12-6
     - New wires near ``g26`` run 0.22 to 0.76 um from ``net19831``, a
       branch of the datapath reset, whose load rose from 195.79 to
       197.75 fF. The block's worst setup path, the ``dp_rst_q`` recovery
       check to ``u_fdl_mem0``'s collar, went from +0.510 to +0.499 ns.
     - low
     - None needed: met with margin. The run record compares the block's
       worst slack in every mode and corner with release 1.1's.
     - The run of record (runs/release_1_2.rst).
   * - E12-7
     - A netlist mutant that drops the idle condition from ``start_held``
       (so every abort in STOP leaves through HOLD, EN_OFF, HOLD_OFF and
       SETTLE) passes all three runs. The ports see the same packet ending
       and the same restart, a few cycles later, and the specification
       gives no abort latency.
     - low
     - Recorded as equal at the ports; equivalence against the
       resynthesised RTL tells the two apart.
     - Sign-off's equivalence check.
   * - E12-8
     - ``[frozen]`` left out TopMetal2 and TopVia2, the configuration set no
       target of its own for the change, and the layer split was written
       in three places.
     - low
     - Both layers added; goals allow no cell added, removed, resized or
       moved and at most the patch's 41 nets rerouted; the route reads
       its top layer from flow/eco.mk, beside the list that the layer
       comparison takes.
     - Sign-off's frozen and goals checks in the run of record.
   * - E12-9
     - The requirements keep the frozen design's RTL as it is, with the
       change as a patch applied to a copy. Here rtl/ holds release 1.2,
       as the release asks, and eco/release_1_2.patch is its difference
       from release 1.1.
     - low
     - Kept as it is: release 1.1's RTL and scripts stay buildable from
       their commit (flow/eco.mk unpacks them), and the ECO stage applies
       the patch to that copy and requires the result to equal rtl/.
     - ``make metal-eco`` (rtl check) in the run of record.

Review of the clock gating
--------------------------

Release 1.3 adds 59 clock gates and the DROPn clear (F4). Before its run of
record the change was worked through by a reviewer who had no part in the
gating, on the RTL and on the tree-stage database of a development run.
The reviewer read every enable against release 1.2's load conditions,
cycle by cycle, and ran a lockstep simulation of release 1.2's RTL beside
the new one with the same random stimulus at the ports (56 seeds, about
96 million ``clk`` cycles: resets of each domain in traffic, stopped
``clk``, BIST runs and aborts, ``m_axis_tready`` held low for up to 14,000
cycles, mid-block bank transfers, PILOT.BIN 0 and not 0, carrier sizes 4 to
16). Every output port matched in every cycle, DROPn writes aside. No gate
drops a value that is used later, the wrapper's latch and AND are glitch
free, no gate's clock is itself gated, and no enable comes from another
clock domain without a synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 22 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G13-1
     - With a random start state and resets held from time 0, nine of 16
       seeds left ``dp_rst_n``'s banks behind closed gates uncleared: the
       stream sent 8 to 154 words with no ADC input, and BLOCKS read
       0x5a49ccb5. A simulation that starts in reset has no reset edge, so
       those flip-flops reset only at a clock edge. Silicon is not
       affected.
     - medium
     - Every gate whose bank has an asynchronous reset is also open while
       that reset is asserted (eleven enables gained the term; the
       capture, ``clk`` control, APB and BIST gates had it).
     - ``+test=gating_resets``, whose probes failed on the RTL before the
       fix with the loop integrator at 0xffafa000 after ``rst_n``.
   * - G13-2
     - The interface, integration and architecture documents said that
       ``scan_mode`` turns every clock gate on. The new gates follow
       ``scan_en``, so an ATPG set-up from those documents would model
       capture wrongly.
     - medium
     - The documents say which gates follow which test pin, and that a
       capture cycle passes a datapath gate's clock only where its enable
       is 1.
     - Document change; the scan shift simulation is unaffected.
   * - G13-3
     - A DROPn write that ends with ``pslverr`` by time-out while ``clk``
       is stopped still clears the count once ``clk`` runs again, and the
       specification did not say so.
     - low
     - :doc:`interface` says that a timed-out write may still take effect,
       and to read the register back once ACCESS_STUCK is 0.
     - Document change.
   * - G13-4
     - ``+test=gating_track`` failed on the nine memory read gates added
       last, which its duty table did not list, and sign-off's mutants
       check ran the gating bench on a flattened netlist that has no gate
       instances.
     - medium
     - The table is regenerated by scripts/gating_table.sh and lists all
       70 gates; ``wfcc_clock_gate`` is kept whole in the mutants netlist
       (``[[mutants.keep]]``), and the bench keys gates by their dotted
       path in either netlist.
     - Sign-off's coverage and mutants checks.

Also noted, and not faults:

* The enables of ``u_capture/u_input_gate`` (``adc_valid``, straight from
  the port) and ``u_clk_ctrl/u_reply_gate`` (``wt_ack``, 330 um away in the
  weighting) are not local registers. Both are timed, with several
  nanoseconds to spare at slow.
* ``u_bin_path/u_scheduler/u_config_gate`` is the busiest gate (duty 0.70),
  because no strobe marks a new bank at the bin path. A strobe from
  ``u_clk_ctrl`` would save about 0.4 mW more.
* ``drop_clear``'s check of a clear that meets a drop in the same cycle uses
  a probe in the output buffer, so it runs on the RTL only. On netlists and
  in the mutants check the test runs its port checks, and a mutant in which
  the clear wins over the drop would survive there.
* ``gating_resets`` probes registers by their RTL names, so its probes run
  in the coverage runs on the RTL. On the flattened mutants netlist it runs
  its port and gate checks and says so.

Faults found in release 1.3
---------------------------

Two faults were found in release 1.3 after its sign-off and are fixed in
release 1.4. Each has a test or a sign-off check that fails without the
fix.

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 22 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F5
     - A clk-domain access ends normally and ``clk`` stops before the
       ``clk`` side has dropped its acknowledge. The next clk-domain
       access, a weight write, cannot raise its request and times out.
       Its request was never raised, so ``stuck`` was not set:
       ACCESS_STUCK read 0, the next access waited out a time-out of its
       own, and the write never reached the ``clk`` side once ``clk`` ran
       again.
     - high
     - Every time-out that a ``clk`` reset does not end sets ``stuck``.
       ``unraised`` marks an access whose request has not been raised; the
       request is raised from it once the previous acknowledge is seen
       low, and ``stuck`` clears only after that request's own acknowledge
       has risen and fallen.
     - ``+test=timeout_unraised`` of the ECO bench. Release 1.3:
       ``BENCH FAIL timeout_unraised: iteration 0 (k = 0, d = 0.0 ns):
       BANK_STATUS reads 0x00000000 after the write to WEIGHT[32] timed
       out with clk stopped, ACCESS_STUCK should be 1``.
   * - F6
     - Shift mode kept the functional mode's hold removals between
       ``clk``, ``pclk`` and ``tck``. There the three clocks are one tester
       waveform, and ``pclk``'s registers are clocked about 1 ns before
       ``clk``'s at slow, so a capture cycle could let ``clk``'s scan cells
       after the handshake registers take the new value.
     - high
     - constraints/shift.sdc times every path between the three clocks for
       setup and hold and has no path exception; the shift-mode hold stage
       repairs them.
     - Sign-off's hold items in ``shift`` mode at slow and fast. Before
       the shift-mode hold repair of run 42, 117 ``pclk``-to-``clk``
       endpoints missed hold by up to 0.800 ns at slow and 12
       ``tck``-to-``clk`` endpoints by up to 1.899 ns.

Faults found in release 1.4
---------------------------

One fault was found in release 1.4's layout after its sign-off and is
fixed in release 1.5. The check that finds it fails on release 1.4's GDS.

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 22 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F7
     - A memory input's net breaks the antenna rule in the GDS:
       ``u_out_mem3``'s ``A_ADDR[7]``, on the ECO stage's slew net, at
       251.0 on Metal3 against 200. The router's check does not add the
       memory's own wire (up to 81.5 of the ratio), and sign-off's antenna
       check and the kit's KLayout deck take a net as protected when any
       diffusion is on it, even where only a higher metal joins the two.
     - high
     - Each memory input has a diode of its own beside its pin, fixed
       before global placement, and each gate on a memory output one beside
       it; the stages after placement keep them on the pins' nets
       (:doc:`architecture`, Antenna diodes at the memories).
     - ``make check-antenna-strict`` on the final GDS, and its cases in
       ``make check-antenna-cases``. Run 46 (release 1.4 rebuilt from
       5ce2c47): ``gate at 2223.750 790.457 um in whimbrel_fcc: fails;
       first Ant.b_Metal3, 5 rules; metal ratio 251.0``. Run 52: no memory
       net reported.
