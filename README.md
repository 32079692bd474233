# Whimbrel-FCC

Whimbrel-FCC is the receive channelizer of an analog radio-over-fiber remote
unit, built for IHP SG13G2 at 137.5 MHz. It takes complex 12-bit ADC samples
at 68.75 MS/s, transforms 256-sample blocks that overlap by half, weights and
rotates the bins of up to four carriers, rebuilds each carrier with one shared
IFFT of up to `IFFT_POINTS` = 16 points, and sends them on a 32-bit
AXI4-Stream. A pilot-driven phase loop removes the residual clock offset of
the fiber link. Configuration is over APB3; memory BIST and an IEEE 1149.1 TAP
are built in. It has eleven SRAM macros and about 58,600 logic cells.

![Routed layout, run 19](runs/layout_route.png)

*GDS of run 19 (commit f81f822), drawn with the kit's layer colours by
scripts/draw_gds.py: the eleven memories in their rows along the south and
north edges, the TopMetal1 straps with the five wide tap pairs, and the
routed standard cells between. Die 3,812.64 x 888.30 um.*

## Status

The design has been taken through every stage to a GDS, and the whole
sign-off has been run on it in the `func`, `shift` and `mbist` modes. It is
**not signed off**: the run of record (run 19) ends SIGNOFF OPEN, with 27
checks passed and two open, which signoff/pending lists
(runs/signoff_run19.txt). Setup and hold pass in every mode
and corner, as do DRC, LVS, IR drop, power, routing, antennas, crossings,
clocks, the gate-level runs and equivalence with synthesis. Two pins miss an electrical
limit at the slow corner, and the RTL comparison cannot match the FFT's
flip-flop delay lines by name (runs/route_signoff.rst). The project's own
checks pass on the same layout. The flow at HEAD adds a second ECO round
(commit 5af5408), tried on run 19's routed database as run 20 with the
timing, routing and electrical checks only; the whole sign-off has not been
run on it.

**RTL freeze** is declared at commit ce515c6 (rtl/ and design.json). From
there on, an RTL change needs a reason from a report, a review or a failing
test, stated in its commit message.

**Outline at freeze.** The frozen netlist has 1,036,870 um2 of cells with
scan flip-flops and 616,568 um2 of memories. At 52% utilization and about
4.5:1 this gives a core of 3,772.32 x 842.94 um (4.48:1) and a die of
3,812.64 x 888.30 um, 3,386,768 um2 (3.39 mm2). The floorplan derives it
from the netlist (build/flow/2_floorplan.rpt), and the floorplan check holds
the layout to it.

Figures below are from run 19 on commit f81f822 unless the row says
otherwise. "Sign-off" is `signoff run signoff/whimbrel_fcc.toml` (1.6d,
build/signoff/whimbrel_fcc/report.json), "flow" the flow's own reports.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Main clock | 137.5 MHz at slow, 1.08 V, 125 C | setup met in every mode and corner (63 of 63 slack items), worst +0.669 ns | sign-off slack |
| Hold at slow and fast | at least 0 ns | met in every mode and corner, worst +0.024 ns | sign-off slack |
| Clock skew | at most 0.6 ns | 0.540 ns slow, 0.310 ns typical, 0.199 ns fast (`clk`) | `make check-clock-skew` |
| Port timing and clock pins | port budgets, 150 ps clock-pin slew | met (33 of 33 clocks items) | sign-off clocks |
| Static IR per rail | at most 24 mV at 1.25 x virus power | 5.25 mV VDD, 5.54 mV VSS at virus power (0.46%), so 6.9 mV at 1.25 x | sign-off ir |
| IR at clock-tree cells | at most 18 mV at 1.25 x virus power | 6.92 mV on one rail, 13.5 mV both rails together, over 2,118 cells | `make check-clock-drop` |
| Electrical | Liberty's slew, capacitance, fanout | 2 pins over at slow: a memory address slew 0.6046 ns (limit 0.5952), one ECO buffer at 317 fF (limit 300); the second ECO round of run 20 (5af5408, trial checks) clears the second | sign-off electrical, open |
| Routing | no marker, Metal2 to Metal5 | 0 markers, 0 antenna violations, no wire above Metal5 | sign-off routing, antenna |
| DRC, LVS | clean | clean: the kit's main and extra rules (52 min), and every pin of every instance | sign-off drc, lvs |
| Power at the virus load | - | 140.4 mW at typical | sign-off power |
| Scan | 8 chains, each shifting | 7 chains of 1,224 or 1,225 flops on `clk`, 266 on `pclk`, all shift | `make check-scan-shift` |
| Four-state | no unknown control output after reset | none | `make check-four-state` |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | the block draws no TopMetal2 | `make check-topmetal2` |
| Throughput | one block every 256 cycles | 256 cycles a block, no drop (`+test=virus`) | sign-off bench |
| Cell count | about 33,000 planned | 58,629 logic cells at 16 points, 65,259 at 32 | runs 5 and 1 |
| `IFFT_POINTS` | 16 to 64, nearest 33,000 cells | 16 | run 3 |
| Outline | about 4.5:1 | core 3,772.32 x 842.94 um (4.48:1) | floorplan |
| Utilization | 52% at the start | 52.0% at floorplan, 51.9% of logic and memories in the final layout, 58.1% with buffers | floorplan, `make check-layout` |
| Mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30), 90% (18 of 20) | sign-off mutants |
| Coverage | 90% of lines and branches | 98.0% of lines, 94.3% of branches | sign-off coverage |

The planned 33,000 cells assumed 900 cells per real multiplier; the kit has
no full-adder cell, and each of the 20 multipliers takes about 1,450. The
setting nearest the plan is 16 points, and the planned size is corrected to
the measured count (runs/first_synthesis.rst).

## Repository

| Folder | Content |
|---|---|
| doc/ | specification (architecture, interface, datapath arithmetic, units), verification plan, design review, integration notes |
| rtl/ | SystemVerilog RTL, one module per file; top `whimbrel_fcc` |
| model/ | bit-exact reference model |
| tests/ | case generator and the generated cases the bench reads |
| tb/ | testbench and the memory models with a fault hook |
| constraints/ | SDC for the `func`, `shift` and `mbist` modes |
| flow/ | Yosys and OpenROAD scripts, one per stage, and the make fragment |
| scripts/ | own checks, table generators, GDS writer, layout pictures |
| signoff/ | sign-off configuration, locked limits and the open items |
| runs/ | runs table and run records |

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/whimbrel_fcc.toml --only lock,design,bench,mutants,coverage`
beside the flow through placement (`make place`), then the early sign-off run
on the placed database (`make early`) and the floorplan and scan check
(`make check-floorplan`). The flow fails on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply.

`make` builds the GDS (build/flow/6_final.gds) and the final timing report.
`make signoff` runs the whole sign-off on it and then the project's own
checks (`make own-checks`): scan shift through every chain, the four-state
simulation, clock skew at every corner and mode, the drop at every
clock-tree cell, the floorplan and scan targets on the final layout, and the
TopMetal2 spacing rule. It takes about two hours, most of it in DRC. Other
targets: `make synth`, `floorplan`, `place`, `cts`, `groute`, `route`,
`eco`, `final`, `gds`, `cases` (regenerate the bench cases from the model)
and `picture`. Set `THREADS` (default 8) to pin the thread count; each stage
reruns when the content of its inputs changes. Make `build/` a link to a
cache folder if it should survive a new checkout.

Tools: the machine's `signoff` command (the project's sign-off, 1.6d), Yosys
with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog 12 or later, Python
3 with numpy, KLayout's Python module (`$PYTHON_EXE`) for the GDS and the
pictures, and the IHP SG13G2 kit under `$PDK_ROOT`.

## Hand-off views

`make views` writes the views for chip integration from the final database
(build/flow/6_final.odb) into build/views/. `make` builds them too, and
`make signoff` builds and checks them. None is committed.

| View | Make target | Path in build/views/ |
|---|---|---|
| GDS, the file that sign-off checks | `views` | whimbrel_fcc.gds |
| LEF abstract | `views` | whimbrel_fcc.lef |
| Liberty timing model, `func` mode, slow, typical and fast | `views` | whimbrel_fcc_slow.lib, whimbrel_fcc_typ.lib, whimbrel_fcc_fast.lib |
| Netlist without physical-only cells | `views` | whimbrel_fcc.v |
| Netlist with the fill, decap and antenna cells | `views` | whimbrel_fcc_physical.v |
| SPEF of each corner | `views` | whimbrel_fcc_slow.spef, whimbrel_fcc_typ.spef, whimbrel_fcc_fast.spef |
| SDC of each mode | `views` | whimbrel_fcc_func.sdc, whimbrel_fcc_shift.sdc, whimbrel_fcc_mbist.sdc |
| Agreement of the views | `check-views` | work/ (logs and the port timing that the models are held to) |

Each file is also a make target of its own. The abstract has the die
outline, every signal pin, obstructions over Metal1 to TopMetal1, and VDD and
VSS on the TopMetal1 ring and straps, including the five 20 um tap pairs where the
chip's TopMetal2 lands. TopMetal2 is left free.

The timing models come from OpenROAD's `write_timing_model`, one corner to a
session, on the `func` constraints without their driving cells. They carry no
derate, so apply the chip's own derates to them as to any cell. Their
clock-to-output tables take the wire to an output port as a load on the cell
that drives it, which puts them up to 0.1 ns either side of the block's own
timing on a long port wire. The SPEF of a corner is the flow's extraction with the capacitance
scaled in its `*C_UNIT` header, as sign-off scales it: 1.12 at slow, 1 at
typical and 0.88 at fast. It names the antenna cells, so read it with the
physical netlist. The SDC files source nothing and have every number written
out. Their port budgets count from a named register clock pin, so read them
with a netlist.

`make check-views` (scripts/check_views.py) holds the LEF's pins and size to
the netlist and the die, the tap pins to sign-off's supply points, the
models' pins and clock pins to the netlist and the constraints, and their
port arcs to the block's own port timing at each corner: 2 ps for setup and
hold, 0.1 ns for clock-to-output. It then reads the netlists, the SPEF, the
SDC of every mode and the models into OpenSTA, where any warning fails.
