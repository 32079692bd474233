Release 1.2: runs 29 and 30
===========================

Release 1.2 is a metal-only change of release 1.1. Its RTL fixes the
findings F1, F2 and F3 of the functional review of release 1.1
(:doc:`../doc/design_review`), and its layout is release 1.1's, rebuilt
from commit 13c8994, with 16 spare gates rewired on Metal1 to Metal3. Run
30 is the run of record.

The new tests on release 1.1
----------------------------

The directed bench tb/whimbrel_fcc_eco_tb.sv was committed before the RTL
was changed (077c5de) and run on release 1.1's RTL under sign-off's
coverage check, which runs extra benches. Each run ended with its
finding's symptom::

   BENCH FAIL abort_stall: m_axis_tvalid fell at 23577.2 ns while m_axis_tready = 0, after 1 of 8 words of the TDEST 2 packet (now TLAST 0, TDEST 0)
   BENCH FAIL pilot_zero: SLOPE reads 0x006d6000 at block 3 with PILOT.BIN = 0 and LOOP_EN = 1 (KP 12, KI 15), expected SLOPE_SET 0xfff00000
   BENCH FAIL bist_empty: BIST_STATUS.DONE still 0 84 tck cycles after START = 1 with SELECT = 0 (BIST_STATUS 0x0000)

The same three lines come from release 1.1's final netlist and from its
RTL read as one file (``make check-eco-faults`` and
``check-eco-faults-rtl``, both in the own checks of runs 29 and 30). In
``pilot_zero`` SLOPE reaches 0x7fffff, the positive limit, by block 9.

Development of the change
-------------------------

The patch was developed on run 28's database and on the rebuild that run
29's clone made. Equivalence against the release 1.2 synthesis passed on
the patched netlist in 20 s, and failed on the unpatched one with 12 of
8,934 registers' next states different (``loop_en``, ``armed``,
``bist_done``, ``bist_restart``, ``complete`` and 7 more).

The first gate table took 15 spares, among them ``spare_bist_aoi21`` and
``spare_bist_xor2``, and moved the seven loads of ``u_bist/start_seen`` to
a new net. Routing every changed net whole lost Metal4 and Via3 shapes on
two nets: ``u_bist/start_seen``, whose Metal4 jog leads to its loads, and
the tie net ``spare_bist_low1``, whose Metal4 jumper joins the tie to its
``aoi21`` and ``xor2``::

   failure: u_bist/start_held loses its old shapes on Metal4 (3), Via3 (2)

The final table leaves ``spare_bist_aoi21`` and ``xor2`` tied, so that
jumper keeps its loads, and takes the F3 gates from the lattice cluster
``g26`` beside the sequencer, whose types stay free in the ``bist``
cluster. The synchronizer's old net keeps its loads and its wire, renamed
``start_held``; the flip-flop and its scan load take a new ``start_seen``.
The route cuts that wire back to the pieces the loads need. A first
cut-back kept two vias whose lower metal then reached nothing, and
sign-off's routing check found them::

   fail rules/Min_Area/Metal2: 1 in .../routing/violations.txt: u_bist/start_held at 1753.440 312.900 um
   fail rules/Min_Area/Metal3: 1 in .../routing/violations.txt: u_bist/start_held at 1752.000 299.460 um

The cut-back now drops a via whose top or bottom metal touches nothing,
and flow/eco_check.tcl runs the router's rule checker around the change
(review finding E12-3). Cutting back a tie net's wire instead of routing
it whole left 50 router markers next to the spare pins, where the kept
tie wires sat over them, so a net that lost a pin is cut back only when
its wire reaches above Metal3.

Run 29: first whole run of the change
-------------------------------------

A clean clone of main at 98cb99b with an empty build folder unpacked and
built release 1.1 (the base stage of flow/eco.mk, 47 min). The rebuilt
database matched run 28's fingerprint, and its DEF was identical to run
28's. The clone was then fast-forwarded to 9350175. Its ``make signoff``
built the whole release 1.2 flow, because the new target had the name of
the flow's own ``eco`` stage, and was stopped in placement. 99179aa
renamed the target ``metal-eco``; ``make signoff SIGNOFF_CORES=12`` then
found the base up to date and ran the change, sign-off and the own checks
in 1 h 19 min::

   SIGNOFF PASS whimbrel_fcc: 31 passed; not applicable: rebuilt, levels, faults
   own checks passed: check-scan-shift check-four-state check-clock-skew check-clock-drop check-layout
     check-topmetal2 check-exceptions check-proofs check-views check-eco-tests check-eco-faults check-eco-faults-rtl

The review of the change (E12-1 to E12-9 in :doc:`../doc/design_review`)
worked on this build. Its fixes are in 6a5542f.

Run 30: run of record
---------------------

A clean clone of main at 99179aa with an empty build folder ran ``make
base`` (47 min): release 1.1 unpacked from 13c8994 and built by its own
flow, with its database matching the fingerprint. The clone was
fast-forwarded to 6a5542f, whose fingerprint adds the layers from Via3 up;
``make metal-eco`` (9 min) found the base up to date, matched it to the new
fingerprint, and built the change::

   base fingerprint: PASS, 190789 instances and the shapes of 8 layers match eco/release_1_1.fingerprint
   eco: 16 spares taken, 41 nets to route
   detailed route in 41 s, router violations: 0
   compared 76276 held nets and every instance, port, obstruction and via: 0 differences
   changed nets: 25 routed whole, 16 branched, 41 in all, 0 failures
   new wire by layer: Metal3 1080.2 um, Metal2 1302.6 um
   eco check: 41 nets in 2 boxes, 0 rule markers, 0 antenna violations
   changed layers: Metal1, Metal2, Via1, Via2, Metal3

The final database also matches release 1.1's fingerprint, cells and
every box from Via3 up. ``make signoff SIGNOFF_FLAGS=--record RUN="run 30,
commit 6a5542f" SIGNOFF_CORES=12`` then ran in 1 h 15 min, 53 min of it in
DRC (runs/signoff_run30.txt)::

   PASS  frozen       13 of 13 items passed
   PASS  drc          3 of 3 items passed, 3202 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS whimbrel_fcc: 30 passed; not applicable: rebuilt, levels, faults, record
   own checks passed: check-scan-shift check-four-state check-clock-skew check-clock-drop check-layout
     check-topmetal2 check-exceptions check-proofs check-views check-eco-tests check-eco-faults check-eco-faults-rtl

Every figure of sign-off's report equals run 29's but the bench's wall
time. The ``frozen`` figures are 0 cells added, removed, resized or moved
and 41 nets rerouted. ``make bist-record`` on its gatesim output passes:
the four ``+test=bist`` runs on the final netlist pass with 109 checks
each. The own checks give the same skew as release 1.1 (0.503, 0.310 and
0.199 ns) and the spare figures of the layout check: 947 free and 16 used
of 963, every type within 146.0 um.

Against release 1.1
-------------------

Worst slack in ns from sign-off, run 28 (release 1.1) and run 29. The only
move above 1 ps is the datapath reset's recovery check at slow, whose
branch near ``g26`` now runs beside new wires (E12-6).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Corner, check
     - func and mbist, 1.1
     - func and mbist, 1.2
     - shift, 1.1
     - shift, 1.2
   * - slow, setup
     - +0.510
     - +0.499
     - +7.628
     - +7.628
   * - slow, hold
     - +0.181
     - +0.181
     - +0.181
     - +0.181
   * - typical, setup
     - +1.744
     - +1.745
     - +8.509
     - +8.509
   * - typical, hold
     - +0.134
     - +0.134
     - +0.134
     - +0.134
   * - fast, setup
     - +2.451
     - +2.452
     - +9.018
     - +9.018
   * - fast, hold
     - +0.068
     - +0.068
     - +0.068
     - +0.068

Power at the virus load stays at 140.81 mW and the worst rail drop at
7.05 mV. The wire grows by 1,991 um (3,316,988 to 3,318,979 um) and the
vias by 98. The synthesised netlist, which equivalence compares with, has
14 cells more (59,430).
