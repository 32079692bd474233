Integration notes
=================

This chapter is for the chip team that places ``whimbrel_fcc`` in the
remote unit's strip between the ADC front end and the fronthaul framer.

Placement in the strip
----------------------

The block is a rectangle of about 4.5:1. The ADC data enters on the south
edge, near the west end, beside the overlap buffers. The clock and
``rst_n`` pins are at the middle of the south edge. The output stream leaves
on the north edge, between the second and third output buffers. APB and the
test pins are on the west end. The pin coordinates are set by flow/floorplan.tcl.

Clocks
------

``clk`` comes from the pilot-locked PLL at 137.5 MHz. Drive it into the
mid-south pin; the block's clock tree starts there. ``pclk`` (50 MHz) and
``tck`` (25 MHz) are asynchronous to ``clk`` and to each other. The block
needs no phase relation between them.

Resets
------

Each reset is asynchronous and active low, and the block synchronizes its
release. The minimum lengths are in :doc:`interface`, Clocks and resets.
``rst_n`` may be held low until the PLL has locked. APB stays usable
meanwhile: registers in the ``pclk`` domain answer, and accesses to the
``clk`` domain end with ``pslverr``.

Power
-----

The block has one supply, VDD at 1.2 V, and ground VSS. Its grid uses
Metal1 to TopMetal1. The chip's TopMetal2 straps must cross the block at 10,
30, 50, 70 and 90% of its width, each with a via array onto the block's
TopMetal1 pair at mid-height. No other TopMetal2 connection is needed. The
block draws no TopMetal2 itself, so chip straps may pass over it.

Test
----

In functional use, tie ``scan_mode`` and ``scan_en`` low. For scan, set
``scan_mode`` high, drive ``clk`` and ``pclk`` from the tester at 25 MHz,
and shift through ``scan_in[7:0]`` and ``scan_out[7:0]`` with ``scan_en``
high; chains 0 to 6 are clocked by ``clk`` and chain 7 by ``pclk``. Memory
BIST is run through the TAP (:doc:`interface`, Memory BIST and TAP).
``tdo_en`` is the output enable for a shared TDO line.

Hand-off views
--------------

The block is handed over as GDS, the gate-level netlist, the SPEF and the
SDC of each mode, all written by ``make`` into build/flow/ (6_final.gds,
6_final.v, 6_final.spef, constraints/). A LEF abstract and Liberty timing
models at the slow, typical and fast corners are not written yet.
