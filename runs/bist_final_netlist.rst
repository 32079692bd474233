Memory BIST and the TAP on the final netlist, run 22
====================================================

The specification asks that memory BIST and the TAP be shown passing in
simulation on the final netlist. This record keeps what the whole sign-off
of run 22 (commit 9923cfb, signoff 1.6d) showed. Its gatesim check writes
the final netlist from the routed database (build/flow/6_final.odb, as
layout/final.v), builds the bench on it with the kit's cells and no
delays, and runs ``+test=bist`` from three random starts and from all
ones, as for every other bench run::

    PASS  gatesim      24 of 24 items passed, 341 s
    final/test=bist pass passes from seed1, seed2, seed3, ones

The lines below come from ``make bist-record`` on the sign-off's gatesim
folder of run 22::

    make bist-record GATESIM_OUT=build/signoff/whimbrel_fcc/gatesim/final

.. list-table::
   :header-rows: 1
   :widths: 25 15 20 20 20

   * - Start
     - Checks
     - Memories with the fault found
     - Simulated time
     - Result
   * - all ones
     - 109
     - 11 of 11
     - 618 us
     - BENCH PASS
   * - random, seed 1
     - 109
     - 11 of 11
     - 618 us
     - BENCH PASS
   * - random, seed 2
     - 109
     - 11 of 11
     - 618 us
     - BENCH PASS
   * - random, seed 3
     - 109
     - 11 of 11
     - 618 us
     - BENCH PASS

The TAP part and the March C- run on good memories, from the start with
all ones::

    tap    check IDCODE 0x15746001 is selected after trst_n ok
    tap    check instruction register captures 0b0001 ok
    tap    check BYPASS captures 0 and delays TDI by one bit ok
    tap    check unused instruction 0x5 selects BYPASS ok
    tap    check IDCODE instruction reads 0x15746001 ok
    tap    check TMS reset selects IDCODE ok
    tap    check BIST_CTRL and BIST_STATUS read 0 after reset ok
    march  check every memory saw the 2,560 operations of March C- on each of its ports, port A first ok

Each fault run sets one stuck-at bit in one memory, starts BIST on all
eleven and expects exactly that memory's bit in BIST_STATUS and
BIST_RESULT:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Memory
     - Stuck bit
     - BIST_RESULT
     - Found
   * - ``u_ovl_mem0``
     - bit 9 at 1
     - 0x001
     - yes
   * - ``u_ovl_mem1``
     - bit 13 at 0
     - 0x002
     - yes
   * - ``u_fdl_mem0``
     - bit 11 at 1
     - 0x004
     - yes
   * - ``u_fdl_mem1``
     - bit 15 at 0
     - 0x008
     - yes
   * - ``u_bin_mem0``
     - bit 13 at 1
     - 0x010
     - yes
   * - ``u_bin_mem1``
     - bit 17 at 0
     - 0x020
     - yes
   * - ``u_wgt_mem``
     - bit 15 at 1
     - 0x040
     - yes
   * - ``u_out_mem0``
     - bit 19 at 0
     - 0x080
     - yes
   * - ``u_out_mem1``
     - bit 17 at 1
     - 0x100
     - yes
   * - ``u_out_mem2``
     - bit 21 at 0
     - 0x200
     - yes
   * - ``u_out_mem3``
     - bit 19 at 1
     - 0x400
     - yes

The abort and the end of the run::

    abort  check STATUS 0x00000001 shows no BIST_DONE and no WEIGHTS_VALID after the abort ok
    abort  check trst_n aborts BIST: DONE stays 0 and START is cleared ok
    abort  check stream after the aborted BIST and new weights matches the model ok
    result 109 checks, 47 blocks compared, 256 words taken, 0 packets cut by rst_n
    result BENCH PASS

Instructions and operation counts
---------------------------------

The ``+test=bist`` run prints each memory's March C- operation count and,
at its end, how often each instruction was shifted. In every one of the
four runs on run 22's final netlist they read, for the run from all ones::

    [78991.1 ns] u_ovl_mem0 ran March C- with 2560 operations on port A and 0 on port B
    [78991.1 ns] u_fdl_mem0 ran March C- with 2560 operations on port A and 2560 on port B
    [618248.6 ns] TAP instructions shifted: 0x1 IDCODE 1, 0x5 unused 1, 0x8 BIST_CTRL 27, 0x9 BIST_STATUS 423, 0xf BYPASS 2

Each single-port memory saw 2,560 operations on port A, and each of the
two-port memories (``u_fdl_mem0``, ``u_fdl_mem1``) 2,560 on each port.

Seen to fail
------------

``make bist-record`` fails when a bist run did not pass or lacks the IDCODE,
BYPASS, BIST register, March C- or abort line, or the fault line of any
memory. On a copy of the seed 1 log with the ``u_wgt_mem`` fault line
removed it printed ``missing: fault in u_wgt_mem`` and ``BIST RECORD FAIL``
and exited with 1. A folder with no bist log fails as well.

Not checked
-----------

The gate-level
runs have no delays, so the timing of the BIST paths rests on the ``mbist``
mode of static timing. The memories are the bench's models of the kit's
macros, not the kit's own views.
