# Whimbrel-FCC

Whimbrel-FCC is the receive channelizer of an analog radio-over-fiber remote
unit, built for IHP SG13G2 at 137.5 MHz. It takes complex 12-bit ADC samples
at 68.75 MS/s, transforms 256-sample blocks that overlap by half, weights and
rotates the bins of up to four carriers, rebuilds each carrier with one shared
IFFT of up to `IFFT_POINTS` = 16 points, and sends them on a 32-bit
AXI4-Stream. A pilot-driven phase loop removes the residual clock offset of
the fiber link. Configuration is over APB3; memory BIST and an IEEE 1149.1 TAP
are built in. It has eleven SRAM macros and about 58,800 logic cells.

![Routed layout, run 22](runs/layout_route.png)

*GDS of run 22 (commit 9923cfb), drawn with the kit's layer colours by
scripts/draw_gds.py: the eleven memories in their rows along the south and
north edges, the TopMetal1 straps with the five wide tap pairs, and the
routed standard cells between. Die 3,812.64 x 888.30 um.*

## Status

**Release 1.0** is commit aab041d. The block is **signed off**: the whole sign-off of run 22
ends SIGNOFF PASS, with 29 checks passed and none open, the locked die-area
goal included, and every one of the project's own checks passes on the same
layout. The run of record is run 22: `make` and then
`make signoff SIGNOFF_FLAGS=--record` in a clean checkout with an empty
build folder. Its flow was built from commit cd8b5c2 and its sign-off and
own checks ran after a fast-forward to commit 9923cfb, which changes no
file that a flow stage reads (no stage reran). runs/signoff_run22.txt is the
sign-off's output, runs/signoff.csv its recorded figures, and
runs/closure.rst the record of runs 21 and 22. The documents and records
that carry these figures were committed after the run. Run 23 then rebuilt
the release commit once from scratch: `make` and `make signoff` (without
`--record`) in a clean checkout of aab041d with an empty build folder. It
ends SIGNOFF PASS with 30 checks passed (sign-off's `record` check among
them, which holds the figures to runs/signoff.csv), every own check passes,
and its layout is byte for byte run 22's apart from the dates in the GDS.
No figure in this README differs (runs/release_check.rst,
runs/signoff_run23.txt).

**RTL freeze** is at commit ce515c6 (rtl/ and design.json), and the RTL has
not changed since. **Outline**, frozen with the RTL and held by the locked
`die_area_um2` goal: die 3,812.64 x 888.30 um, 3,386,768 um2, core
3,772.32 x 842.94 um (4.48:1) at 52% utilization.

Figures below are from run 22 unless the row says otherwise. "Sign-off" is
`signoff run signoff/whimbrel_fcc.toml` (1.6d, report.json in its output
folder), "flow" the flow's own reports.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Main clock | 137.5 MHz at slow, 1.08 V, 125 C | setup met in every mode and corner, worst +0.713 ns | sign-off slack |
| Hold at slow and fast | at least 0 ns | met in every mode and corner, worst +0.049 ns | sign-off slack |
| Clock skew | at most 0.6 ns | 0.482 ns slow, 0.267 ns typical, 0.191 ns fast, the same in every mode (`clk`, each corner on its own RC) | `make check-clock-skew` |
| Port timing and clock pins | port budgets, 150 ps clock-pin slew | met (33 of 33 items); clock-pin slew 62.6 ps | sign-off clocks |
| Static IR per rail | at most 24 mV at 1.25 x virus power | 5.34 mV VDD, 5.41 mV VSS at virus power (0.45%), so 6.8 mV at 1.25 x | sign-off ir |
| IR at clock-tree cells | at most 18 mV at 1.25 x virus power | 6.75 mV on one rail, 13.17 mV both rails together, over 2,057 cells | `make check-clock-drop` |
| Electrical | Liberty's slew, capacitance, fanout | met at every corner; worst slew 0.554 ns against 0.595 at a memory input (slow) | sign-off electrical |
| RTL against the final netlist | every register matched | 9,128 of 9,128 registers, 72 outputs and 1,938 memory inputs proved equal | sign-off rtl |
| Routing | no marker, Metal2 to Metal5 | 0 markers, 0 antenna violations, no wire above Metal5 | sign-off routing, antenna |
| DRC, LVS | clean | clean: the kit's main and extra rules (862 rules, 64 min), and every pin of every instance | sign-off drc, lvs |
| Power at the virus load | - | 138.1 mW at typical | sign-off power |
| Hold cells | - | 1,138 (1,134 `sg13g2_dlygate4sd3_1`, 4 `sg13g2_buf_4`), against about 6,400 `sg13g2_buf_1` in run 19 | final netlist |
| Scan | 8 chains, each shifting | 7 chains of 1,224 or 1,225 flops on `clk`, 266 on `pclk`, all shift | `make check-scan-shift` |
| Four-state | no unknown control output after reset | none | `make check-four-state` |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | the block draws no TopMetal2 | `make check-topmetal2` |
| Constraint exceptions | none inside one clock on a functional path | 44 exceptions over 21,876 of 70,217 timed endpoints, none inside one clock on a functional or memory path | `make check-exceptions` |
| Hand-off views | agree with one another and the layout | LEF, Liberty at 3 corners, netlists, SPEF and SDC agree | `make check-views` |
| Throughput | one block every 256 cycles | 256 cycles a block, no drop (`+test=virus`) | sign-off bench |
| Cell count | about 33,000 planned | 58,800 logic cells at 16 points | synthesis, run 22 |
| `IFFT_POINTS` | 16 to 64, nearest 33,000 cells | 16 | run 3 |
| Outline | about 4.5:1, die at most 3,387,000 um2 | die 3,812.64 x 888.30 um, 3,386,768 um2; core 4.48:1 | floorplan, sign-off goals |
| Utilization | 52% at the start | 51.9% of logic and memories, 57.2% with buffers, ties and delay cells (58.1% in run 19) | `make check-layout` |
| Mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30), 100% (20 of 20); the three survivors are proved equivalent | sign-off mutants |
| Coverage | 90% of lines and branches | 98.0% of lines, 94.6% of branches | sign-off coverage |

The planned 33,000 cells assumed 900 cells per real multiplier; the kit has
no full-adder cell, and each of the 20 multipliers takes about 1,450. The
setting nearest the plan is 16 points, and the planned size is corrected to
the measured count (runs/first_synthesis.rst).

### Open and known weaknesses

- The memory clock schedule falls short of its aim. It is set on placement
  estimates, and after routing, with the derates, the memories still arrive
  0.07 to 0.73 ns (median over their inputs) after the flip-flop on their
  worst hold path, less than in run 19 for nine of the eleven
  (doc/architecture.rst, Clock tree; doc/design_review.rst, C3). Hold
  repair covers the rest, with 1,138 cells.
- The flow times with the kit's cell library of revision 0.1.4, while
  sign-off reads the platform's copy of revision 0.1.3. The flow's figures
  are therefore about 0.1 to 0.2 ns more pessimistic on setup than
  sign-off's (doc/design_review.rst, C10).
- Worst hold at fast is thin, +0.049 ns by sign-off, at a memory input.
- No repair stage fails on a SPEF name that the timer cannot find; the
  project's skew check and scripts/memory_paths.tcl do (C2).
- The APB and clk-control units sit at the east end, by measurement
  (runs/apb_placement.rst).
- Three surviving mutants (12, 18, 19) are equivalent, shown by proofs in
  tb/proofs that sign-off does not run; `make check-proofs` runs them in CI
  and after sign-off.
- The typical-workload power in the integration notes comes from
  sign-off's power check on a copy of the configuration with another
  workload (`make power-typical`), outside the sign-off.
- The four-state check uses memory models of its own, since Icarus cannot
  read the bench's.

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

`make` builds the GDS (build/flow/6_final.gds), the final timing report
and the hand-off views. `make signoff` runs the whole sign-off on it and
then the project's own checks (`make own-checks`): scan shift through every
chain, the four-state simulation, clock skew at every corner and mode on
that corner's RC, the drop at every clock-tree cell, the floorplan and scan
targets on the final layout, the TopMetal2 spacing rule, the endpoints
under every constraint exception, the equivalence proofs of the surviving
mutants and the agreement of the hand-off views. It then writes the pin
table, the drop maps, the clock insertion delays and the margins table
from the run. A run of record is `make signoff SIGNOFF_FLAGS=--record
RUN="run N, commit C"`: `--record` renews runs/signoff.csv, and `RUN`
puts the tables and maps, labelled with the run, into doc/ and runs/.
Without `RUN` they go to build/integration/, so the checkout stays clean.
Without `--record`, sign-off holds the run's main figures to
runs/signoff.csv within 2%. The whole
sign-off takes about 65 minutes at 12 jobs, most of it in DRC, and the own
checks about 20 more. Other
targets: `make synth`, `floorplan`, `place`, `cts`, `groute`, `route`,
`eco`, `final`, `gds`, `cases` (regenerate the bench cases from the model)
and `picture`. Set `THREADS` (default 8) to pin the thread count; each stage
reruns when the content of its inputs changes, and the thread count is one
of them, so a target given another `THREADS` rebuilds the flow. Make `build/` a link to a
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
