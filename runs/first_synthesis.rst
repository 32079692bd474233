First synthesis and the choice of IFFT_POINTS
=============================================

Runs 1 to 3, on the RTL of commit e9781de (wfcc_mult in its carry-save form),
with the flow's synthesis script (flow/synth.tcl) at 8 threads. Counts are
logic cells without buffers and ties, as flow/synth.tcl writes them to
build/flow/1_synth_cells.txt. The 32-point netlist was also taken through
placement (run 2).

Counts per unit
---------------

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - Unit
     - 32 points
     - 16 points
     - Plan, 32 points
     - Flip-flops, 16 points
   * - ``u_fft``
     - 26,335
     - 26,382
     - 14,000
     - 4,257
   * - ``u_output`` (IFFT, buffers, stream)
     - 21,481
     - 14,721
     - 8,000 + part of 3,000
     - 2,030
   * - ``u_bin_path`` (scheduler, weighting, loop, rotator)
     - 13,684
     - 13,639
     - 7,000
     - 1,432
   * - ``u_capture``, ``u_bin_buffer``
     - 1,213
     - 1,213
     - part of 3,000
     - 424
   * - APB, clk control, BIST, TAP, resets
     - 2,546
     - 2,556
     - 6,000
     - 745
   * - Total
     - 65,259
     - 58,511
     - 38,000
     - 8,888

The 20 real multipliers (``wfcc_mult``) take 28,924 cells at 32 points,
1,446 each against the plan's 900. The kit has no full-adder cell, so each
carry-save adder bit costs two XOR cells and a majority gate, and the
pipeline register between the tree and the final adder adds 66 flip-flops
to each product. The complex multipliers' own pre-adders, rounding and
saturation add about 1,100 cells each. An earlier multiplier that split the
product into two 17 by 9 halves took 2,460 cells each and missed the period
by 0.96 ns in the output unit's rough timing, which is why the carry-save
form replaced it before this run.

Decision
--------

``IFFT_POINTS`` = 16 comes nearest the planned 33,000 cells (58,511 against
65,259 at 32 points). 64 points was not synthesized, because the bin
scheduler cannot fit four 64-bin carriers and the pilot into a 256-cycle
frame and the plan holds up to 32 points only. The design is still 77%
over the planned figure at 16 points, so the planned size is corrected to
the measured 58,500 logic cells. Nothing was padded or cut. The widest
carrier is now 16 bins, 4.30 MHz at 268.55 kHz a bin.

Trial placement at 32 points
----------------------------

Run 2 placed the 32-point netlist in a die of 3,941.28 by 914.76 um (aspect
4.49, 52.0% utilization before placement). Setup at the slow corner with 5%
derates, 0.22 ns uncertainty and ideal clocks, from
build/flow/3_place_timing_func.rpt::

    WNS 0.264 ns  TNS 0.000 ns  violating endpoints 0 of 22177
    u_bin_path   3205  0  0.264  0.000  u_bin_path/u_phase_loop/slope[5]$_DFFE_PN0P_/D
    u_output     6636  0  0.627  0.000  u_output/u_ifft/g_stage[2].u_stage/g_eighth.entry[25]$_DFF_P_/D
    u_fft        8972  0  0.916  0.000  u_fft/u_delay3/line[0][10]$_DFF_P_/D

Not checked in these runs: hold, clock tree, routing.
