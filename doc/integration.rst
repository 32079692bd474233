Integration notes
=================

This chapter is for the chip team that places ``whimbrel_fcc`` in the
remote unit's strip between the ADC front end and the fronthaul framer.
Figures come from run 40 (release 1.3, commit 37936a1), whose whole
sign-off ends SIGNOFF PASS from a clean checkout. Release
1.3 is a base-layer respin of release 1.2 with clock gates and the DROPn
clear. Its outline, pins and taps are those of release 1.2. ``make signoff`` regenerates the pin table, the
drop maps and the insertion delay table from the final layout and the
sign-off output of the run it makes.

Placement in the strip
----------------------

The block is a rectangle of 3,812.64 x 888.30 um (about 4.3:1). The ADC data
enters on the south edge, near the west end, beside the overlap buffers. The
clock and ``rst_n`` pins are at the middle of the south edge. The output
stream leaves on the north edge, between the second and third output
buffers. APB and the test pins are on the west end. The east edge has no
pins.

Every signal pin is a 0.20 um wide shape at the die edge, reaching 0.72 um
into the block: Metal2 on the north and south edges, Metal3 on the west edge.
Pin coordinates are the centres of these shapes, in um from the lower-left
corner of the die. The table is written from the final layout by
scripts/pin_table.tcl (``make pin-table``), and the ports' functions are in
:doc:`interface`, Ports.

.. include:: pin_table.rst
   :start-after: .. signal pins
   :end-before: .. tap pairs

Clocks
------

``clk`` comes from the pilot-locked PLL at 137.5 MHz. Drive it into the
mid-south pin; the block's clock tree starts there. ``pclk`` (50 MHz) and
``tck`` (25 MHz) are asynchronous to ``clk`` and to each other. The block
needs no phase relation between them.

The table gives the insertion delay from the rising edge at each clock pin
to the clock pins of the registers and memories at each corner: 8,690 sinks
of ``clk`` (13 of them memory clock pins and 105 spare flip-flops), 267 of
``pclk`` and 97 of ``tck``. The delays are nominal, with the SDC's 5% early and late derates
removed, on sign-off's extracted parasitics of that corner. The register mean
leaves out the memories. It is the clock arrival from which the port budgets
count, so balance the chip's tree to it. The figures are made by
scripts/clock_insertion.tcl and scripts/insertion_table.py
(``make clock-insertion``).

.. include:: clock_insertion.rst

The memories are hung on the register tree through buffers of their own
and scheduled ahead of the registers that write them, so at slow a memory
clock pin sets the early end of the spread (:doc:`architecture`, Clock
tree).

Port budgets
------------

The budgets in :doc:`interface`, Port budgets, are the chip's share of each
path. An input delay is the latest time after the clock edge at which the
chip's data may arrive at the pin, and an output delay is the time that the
chip's path from the pin to its capturing register needs, setup included.
Both count from the mean clock arrival at the block's registers in the table
above, at every corner and in every mode. The chip must therefore launch
and capture with a clock that arrives with that mean, and any skew against
it comes out of the chip's share.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``adc_valid``, ``adc_i``, ``adc_q``
     - ``clk``
     - 2.9 ns
     -
   * - ``m_axis_*``
     - ``clk``
     - 3.3 ns (``m_axis_tready``)
     - 3.3 ns
   * - APB
     - ``pclk``
     - 9.0 ns
     - 9.0 ns
   * - ``tms``, ``tdi``, ``tdo``, ``tdo_en``
     - ``tck``
     - 10 ns
     - 10 ns

The block is timed with a ``sg13g2_buf_4`` driving every input and 20 fF
on every output, at the uncertainties of the specification (220 ps setup,
50 ps hold). A weaker driver or a larger load makes the block's own part of
the path slower than it was signed off with. The scan ports' budgets are in
:doc:`interface`, Port budgets.

Resets
------

Each reset is asynchronous and active low, and the block synchronizes its
release in the reset's own domain. Hold each reset low for at least two
cycles of its own clock, with that clock running (``rst_n`` on ``clk``,
``presetn`` on ``pclk``, ``trst_n`` on ``tck``), because the reset must
clock through its synchronizer. :doc:`interface`, Clocks and resets, gives
what each reset clears.

The resets need no order. Any combination of them, each at or above its
minimum length, leaves the block in the state that the separate resets
define. At power-up, the usual order is:

1. Hold all three resets low while the clocks start.
2. Release ``presetn`` once ``pclk`` runs. APB is then usable: registers in
   the ``pclk`` domain answer, and accesses to the ``clk`` domain end with
   ``pslverr``.
3. Release ``rst_n`` once the PLL has locked. The first sample is accepted
   at the fourth rising edge of ``clk`` after the release.
4. Load the weights and the configuration, then set the weights-valid flag
   (:doc:`interface`, Configuration and Weight table).

If the chip does not use the TAP, hold ``trst_n`` low. The TAP then stays in
Test-Logic-Reset, and memory BIST can not start.

Power
-----

The block has one supply, VDD at 1.2 V, and ground VSS. Its grid uses
Metal1 to TopMetal1. The chip's TopMetal2 straps must cross the block at 10,
30, 50, 70 and 90% of its width, each with a via array onto the block's
TopMetal1 pair at mid-height. No other TopMetal2 connection is needed. Each
pair is a VDD strap on the west and a VSS strap on the east, both 20 um wide
and 2 um apart, running nearly the whole height of the block.

.. include:: pin_table.rst
   :start-after: .. tap pairs
   :end-before: .. end of tables

The chip's VDD and VSS TopMetal2 lines over a pair run side by side over the
block's height, so the kit's TM2.bR applies to them: two TopMetal2 lines run
side by side for over 50 um where one is wider than 5 um must be at least
5 um apart. Over a pair, that leaves at most 18.5 um for each line if it
stays within its TopMetal1 strap, with the 5 um gap centred on the pair.

Power was computed by sign-off at the typical corner (1.2 V, 25 C), with
extracted parasitics, on the activity of the final netlist in a simulated
workload. The virus is the bench's ``+test=virus`` run: full-scale
uncorrelated noise, four carriers of the widest size at full weight and the
phase loop slewing. The typical workload is ``+test=track``: four carriers
of 16, 16, 8 and 4 bins with shaped weights, each on band-limited noise of
200 LSB rms, and a pilot tone that the loop follows. Its figure comes from sign-off's power
check run on that workload alone (``make power-typical``), and is not part
of the sign-off. Both leave out glitch power, because the activity comes
from a simulation without cell delays. The block's current flows in on VDD
and back on VSS, so both rails carry it.

.. list-table:: Power at the typical corner, run 40
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Workload
     - Total mW
     - Clock tree mW
     - Registers mW
     - Logic mW
     - Memories mW
     - VDD and VSS mA
   * - Virus
     - 109.2
     - 26.9
     - 44.0
     - 16.6
     - 21.7
     - 91.0
   * - Virus, 1.25 times
     - 136.6
     -
     -
     -
     -
     - 113.8
   * - Typical (``track``)
     - 106.3
     - 26.3
     - 42.9
     - 15.4
     - 21.7
     - 88.6

The clock tree column includes the 70 clock gates. The 59 datapath gates
of release 1.3 took the block from 140.8 mW at the virus load and 136.3 mW
at the typical load in release 1.2 to the figures above. The typical load
is still only 3% below the virus, because the FFT and its memories, which
work in every cycle, draw more than half of the rest.
runs/power_1_3_groups.rst gives both loads by group and by unit.

Static IR drop is judged at 1.25 times the virus power: at most 24 mV on
each rail, and 18 mV at every clock-tree cell. The block's figures assume
ideal supplies at the five tap points. The drop in the chip's grid up to
those points adds to them, so the chip's share and the block's together
must stay within the chip's budget.

.. list-table:: Static drop at 1.25 times the virus power, run 40
   :header-rows: 1
   :widths: 40 20 20 20

   * - Where
     - VDD
     - VSS
     - Limit
   * - Worst cell pin
     - 6.12 mV
     - 6.41 mV
     - 24 mV
   * - Worst of 3,023 clock-tree cells
     - 6.00 mV
     - 6.41 mV
     - 18 mV

The worst points are ``hold22013`` at (486.9, 26.1) um on VDD, between the
first two taps near the ADC pins, and ``u_fft/u_twiddle4/u_cmul/u_k2/_1348_``
at (638.9, 264.9) um on VSS, between the same taps; the worst clock-tree
cell, ``clkbuf_5_7_0_clk_regs``, sees as much on VSS. runs/ir_maps.rst lists the worst
cell between each pair of taps and the worst clock-tree cells, and holds the
maps, which scripts/draw_ir_maps.py (``make ir-maps``) draws from sign-off's
drop maps.

.. figure:: ../runs/ir_vdd.png
   :alt: VDD drop map

   VDD drop at 1.25 times the virus power, run 40. Red frames are the VDD
   straps of the tap pairs, blue frames the VSS straps, and the small squares
   sign-off's feed points.

.. figure:: ../runs/ir_vss.png
   :alt: VSS drop map

   VSS drop at 1.25 times the virus power, run 40.

.. figure:: ../runs/ir_clock_cells.png
   :alt: drop at the clock-tree cells

   Drop on each rail at every clock-tree cell at 1.25 times the virus power,
   coloured against the 18 mV limit, run 40.

Keep-outs
---------

The block uses Metal1 to TopMetal1 over its whole outline: signals route on
Metal2 to Metal5, and the grid and its ring use Metal1, Metal5 and TopMetal1.
Place no chip cells and route no chip wires inside the outline below
TopMetal2. TopMetal2 is the chip's: the block draws none (``make
check-topmetal2``), so chip straps and wires may cross it on TopMetal2 under
the spacing rule above.

Antennas
--------

The abstract (whimbrel_fcc.lef) carries no antenna values for the block's
pins: no ANTENNAGATEAREA, ANTENNADIFFAREA or ANTENNAPARTIALMETALAREA. A
chip-level check_antennas therefore sees neither the gates behind the
block's inputs nor the block's own wire to them, the same gap that the
block closes at its memories (:doc:`architecture`, Antenna diodes at the
memories). Put an antenna diode beside each input pin of the block, and
judge the chip's GDS, with the block's GDS in it, by the kit's antenna deck
made strict as ``make check-antenna-strict`` makes it.

Test
----

In functional use, tie ``scan_mode`` and ``scan_en`` low. ``scan_out`` is
then 0.

For scan, set ``scan_mode`` high, which takes each domain's reset straight
from its pin and turns the BIST collars' clock gates on. The tester drives
``clk`` and ``pclk`` at 25 MHz and shifts with ``scan_en`` high, which also
opens every datapath clock gate. With ``scan_en`` low the next edge
captures, and each datapath gate passes it only where its enable is 1, so
an ATPG model must keep the gates' enables in the capture cycle. Both are
timed at 40 ns in shift mode, where ``clk``, ``pclk`` and ``tck`` are one
tester waveform and every path between them is timed for setup and hold,
so a capture cycle may pulse all three clocks on one edge. Each scan cell
then takes the value computed from the registers' contents before that
edge. The ``tck`` domain and the
memories are not scanned; the memories are tested by BIST.

.. list-table:: Scan chains, run 44
   :header-rows: 1
   :widths: 20 20 60

   * - Chain
     - Clock
     - Flip-flops
   * - 0 to 6
     - ``clk``
     - 1,226 in each
   * - 7
     - ``pclk``
     - 267

Memory BIST is reached through the TAP: instruction BIST_CTRL selects the
memories and starts March C-, and BIST_STATUS returns done, fail and a fail
bit per memory (:doc:`interface`, Memory BIST and TAP). It runs on ``clk``
at its functional period, so ``clk`` must run and ``rst_n`` be high. APB
shows the same result in STATUS and BIST_RESULT. ``tdo_en`` is the output
enable for a shared TDO line.

Spare cells and metal-only changes
----------------------------------

The block carries spare cells so that a functional fix can be made on a
released layout in the metal and via layers alone, with the base layers
unchanged. They stand in clusters over the whole logic band, with one
more cluster at each control unit (:doc:`architecture`, Spare cells).
The names are ``spare_<cluster>_<type>`` (``spare_g17_nand2``,
``spare_scheduler_flop``) and ``spare_<cluster>_tie<n>`` for the
cluster's ``sg13g2_tielo`` cells, whose nets are
``spare_<cluster>_low<n>``.

A free spare has every input but a flip-flop's clock held by a tie cell of
its own cluster, and every output open. A flip-flop's reset is on a
``sg13g2_tiehi`` (net ``spare_<cluster>_high<n>``), its other inputs and
every gate input on a ``sg13g2_tielo``. Free gates and the tie cells are
dont_touch. The flip-flops are not, because the clock tree builder stops on
a dont_touch register (ODB-0370).

``make views`` lists every spare and tie cell in
build/views/whimbrel_fcc_spares.csv, one row each. A metal-only change
writes the list of the spares it takes, and flow/views.tcl and the layout
check mark them when SPARES_USED names that list.

.. list-table:: Columns of the spare table
   :header-rows: 1
   :widths: 25 75

   * - Column
     - Content
   * - ``instance``
     - instance name
   * - ``master``
     - cell
   * - ``x_um``, ``y_um``
     - lower-left corner of the placement, in um
   * - ``orientation``
     - DEF orientation
   * - ``state``
     - ``free``, ``used`` or ``tie``
   * - ``finding``
     - the finding that a used spare fixes (``F1``), empty in other rows

Making a metal-only change to release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 is frozen at its own commit: its RTL, constraints and flow
scripts stay as they are there, so that ``make`` builds its final database
again. A later change is made as the requirements' ECO rule asks:

1. The RTL change is a patch in eco/ (as eco/release_1_2.patch was for
   release 1.2), which make applies to a copy of release 1.3's RTL. The
   result is the new release's RTL, and the tests of the fix go into the
   review-finding bench first, where they must fail on release 1.3.
2. The change itself is a script on release 1.3's final database that
   takes spares by name, rewires them and routes only the changed nets on
   the lower metals.
3. It has a sign-off configuration of its own, with the same locked limits,
   a ``[frozen]`` table that starts from release 1.3's rebuilt database and
   holds its base layers, ports, pins, outline and clock tree, and goals of
   its own (no cell added, moved or resized, at most the patch's nets
   rerouted).

Release 1.2 was made that way on release 1.1. Its stage (flow/eco.mk, the
gate table flow/eco_patch.tcl, the scratch route flow/eco_route.tcl, the
rule check flow/eco_check.tcl and the fingerprint of the base) is kept at
commit 6a5542f, with its record in runs/release_1_2.rst, and serves as the
pattern for the next change. Release 1.3 does not build it.

Taking a spare
~~~~~~~~~~~~~~

A change takes the first free spare of the type in the named cluster,
clears its dont_touch (the database refuses to change the nets of a
dont_touch cell, ODB-0370), cuts each pin it uses from its tie and
connects it. A gate used as an inverter, or a three-input gate used with
two inputs, has its inputs joined, because the layout check fails on a
used spare with an input left on a tie. A tie net that loses all its loads
is left as it is. The kit's fanout limit of 8 applies to every net, so a
net that gains a load must still have at most 8.

A spare flip-flop (``sg13g2_sdfrbpq_1``) needs a clock, a reset and a
decision about scan, as well as its data:

Clock
   Every spare flip-flop is already a leaf of a clock tree: ``clk`` for the
   lattice clusters and most unit clusters, ``pclk`` for the APB cluster
   and ``tck`` for the TAP cluster. A tied clock would make it an
   unclocked register in the timing checks. For another clock, move CLK to
   the nearest leaf net of that clock that has fewer than 8 loads, because
   the fanout limit of 8 binds clock nets too.
Reset
   RESET_B is tied inactive. In releases 1.1 and 1.2 every spare flip-flop
   sat on the datapath reset's root, which made that reset's tree reach
   across the die, and its recovery checks at the spares were the block's
   worst setup paths (+0.499 ns in release 1.2, against +2.567 ns on that
   reset in release 1.0). A change that uses a spare flip-flop moves
   RESET_B from its tie to the nearest branch of the reset it needs that
   has fewer than 8 loads, and checks that reset's recovery paths.
Scan
   Either connect SCE to the nearest ``scan_en`` branch and splice SCD and
   Q into the nearest chain of the same clock, between two flip-flops that
   follow each other in it, or leave SCE and SCD tied low and list the
   flip-flop as unscanned. The chain file and the scan checks must follow
   the change in either case, and a ``tck`` flip-flop is never scanned.

The spare flip-flops are not in the scan chains of the released layout. The
chains are stitched before the spares are added, and a spare in a chain
could not give up its Q to a fix without the chain being stitched again.

Hand-off views
--------------

``make views`` writes the GDS, the LEF abstract, Liberty timing models of
the ``func`` mode at the slow, typical and fast corners, the netlist with
and without the physical-only cells, the SPEF of each corner, the SDC of
each mode and the spare-cell table into build/views/, and ``make check-views`` holds them to one
another, the die, the taps and the block's own port timing. The README
lists each file and what the models leave out.

What is not signed off
----------------------

Release 1.3 is signed off by run 40 (runs/signoff_run40.txt,
runs/release_1_3.rst), a clean checkout of commit 37936a1 with an empty
build folder. Release 1.2 (commit 6a5542f) was signed off by run 30
(runs/signoff_run30.txt, runs/release_1_2.rst), release 1.1 by run 28 and
release 1.0 by runs 22 and 23. Outside the sign-off:

* The insertion delays, the hand-off views and their agreement are the
  project's own figures and checks, not judged by sign-off.
* The typical-workload power comes from a separate run of sign-off's power
  check, outside the sign-off. Power is known at the typical corner only,
  and without glitch power.
* The drop is static only. Dynamic drop has not been analysed.
* The timing models leave out derates and take the wire to an output port
  as a load, which puts their clock-to-output up to 0.1 ns either side of
  the block's own timing.
