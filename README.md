# Whimbrel-FCC

Whimbrel-FCC is the receive channelizer of an analog radio-over-fiber remote
unit, built for IHP SG13G2 at 137.5 MHz. It takes complex 12-bit ADC samples
at 68.75 MS/s, transforms 256-sample blocks that overlap by half, weights and
rotates the bins of up to four carriers, rebuilds each carrier with one shared
IFFT of up to `IFFT_POINTS` = 16 points, and sends them on a 32-bit
AXI4-Stream. A pilot-driven phase loop removes the residual clock offset of
the fiber link. Configuration is over APB3; memory BIST and an IEEE 1149.1 TAP
are built in. It has eleven SRAM macros and about 58,800 logic cells.

![Routed layout, run 28](runs/layout_route.png)

*GDS of run 28 (release 1.1, commit 13c8994), drawn with the kit's layer
colours by scripts/draw_gds.py: the eleven memories in their rows along the
south and north edges, the TopMetal1 straps with the five wide tap pairs,
and the routed standard cells between. Die 3,812.64 x 888.30 um.*

## Status

**Release 1.1** is commit 13c8994, the base-layer respin of release 1.0
before metal-only changes. The block is **signed off**: the whole
sign-off of run 28 ends SIGNOFF PASS, with 29 checks passed and none open,
and every one of the project's own checks passes on the same layout. Run 28
is the run of record: `make` in a clean checkout of commit 6ac6ce1 with an
empty build folder, then `make signoff SIGNOFF_FLAGS=--record RUN="run 28,
commit 13c8994"` after a fast-forward to 13c8994, which changes only the
exceptions report script (no flow stage reran; `make` found every stage up
to date). The first `make signoff` at 6ac6ce1 also ended SIGNOFF PASS, but
the own exceptions check stopped on sign-off's SPEF, which that script read
with the wrong divider. runs/release_1_1.rst is the record of runs 24 to
28, runs/signoff_run28.txt the sign-off's output and runs/signoff.csv its
recorded figures. The documents and records that carry these figures were
committed after the run and change no file that a flow stage or a check
reads.

What changed from release 1.0 (run 22, and run 23 rebuilt it unchanged):

| Figure | Release 1.0 | Release 1.1 |
|---|---|---|
| Cell Liberty in flow and sign-off | kit 0.1.4 in the flow, platform 0.1.3 in sign-off | kit 0.1.4 in both |
| Worst setup at slow, sign-off | +0.713 ns (+0.571 ns with 0.1.4, run 24) | +0.510 ns |
| Worst hold at fast, sign-off | +0.049 ns (+0.021 ns with 0.1.4, run 24) | +0.068 ns |
| Worst hold at slow, sign-off | +0.181 ns (+0.171 ns with 0.1.4) | +0.181 ns |
| Hold repair cells (named `hold<n>` in the final database) | 1,149 | 1,162 |
| `clk` skew, slow, typical, fast | 0.482, 0.267, 0.191 ns | 0.503, 0.310, 0.199 ns |
| Memory lag at slow, median per memory | +0.07 to +0.73 ns | -0.01 to +0.31 ns; net of pessimism, nine of eleven lead |
| Utilization with buffers (logic and memories alone) | 57.2% (51.9%) | 57.8% (52.4%) |
| Spare cells | none | 963 in 107 clusters of nine types, with 321 tie cells |
| Power at the virus load, typical | 138.1 mW | 140.8 mW |
| Static IR, worst rail at virus power | 5.41 mV | 7.05 mV |

**Release 1.0** is commit aab041d (runs 22 and 23) and stays buildable
from its own commit: check it out in a folder of its own
(`git worktree add ../whimbrel-1.0 aab041d`), link its `build/` to an empty
folder, and run `make` and `make signoff` there. Its sign-off configuration
reads the platform's Liberty 0.1.3, so it repeats run 22's figures
(runs/release_check.rst).

**RTL freeze** is at commit ce515c6 (rtl/ and design.json), and the RTL has
not changed since. **Outline**, frozen with the RTL and held by the locked
`die_area_um2` goal: die 3,812.64 x 888.30 um, 3,386,768 um2, core
3,772.32 x 842.94 um (4.48:1) at 52% utilization.

Figures below are from run 28 unless the row says otherwise. "Sign-off" is
`signoff run signoff/whimbrel_fcc.toml` (1.6d, report.json in its output
folder), "flow" the flow's own reports.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Main clock | 137.5 MHz at slow, 1.08 V, 125 C | setup met in every mode and corner, worst +0.510 ns | sign-off slack |
| Hold at slow and fast | at least 0 ns | met in every mode and corner, worst +0.068 ns (fast), +0.181 ns (slow) | sign-off slack |
| Clock skew | at most 0.6 ns | 0.503 ns slow, 0.310 ns typical, 0.199 ns fast, the same in every mode (`clk`, each corner on its own RC) | `make check-clock-skew` |
| Port timing and clock pins | port budgets, 150 ps clock-pin slew | met (33 of 33 items); clock-pin slew 71.5 ps | sign-off clocks |
| Static IR per rail | at most 24 mV at 1.25 x virus power | 7.05 mV VDD, 5.60 mV VSS at virus power (0.59%), so 8.8 mV at 1.25 x | sign-off ir |
| IR at clock-tree cells | at most 18 mV at 1.25 x virus power | 8.79 mV on one rail, 15.68 mV both rails together, over 2,098 cells | `make check-clock-drop` |
| Electrical | Liberty's slew, capacitance, fanout | met at every corner; worst slew 0.525 ns against 0.595 at a memory input (slow) | sign-off electrical |
| RTL against the final netlist | every register matched | 9,128 of 9,128 registers, 72 outputs and 1,938 memory inputs proved equal | sign-off rtl |
| Routing | no marker, Metal2 to Metal5 | 0 markers, 0 antenna violations, no wire above Metal5 | sign-off routing, antenna |
| DRC, LVS | clean | clean: the kit's main and extra rules (862 rules, 52 min), and every pin of every instance | sign-off drc, lvs |
| Power at the virus load | - | 140.8 mW at typical | sign-off power |
| Hold cells | - | 1,162 (1,159 `sg13g2_dlygate4sd3_1`, 3 `sg13g2_buf_4`), against about 6,400 `sg13g2_buf_1` in run 19 | final database |
| Scan | 8 chains, each shifting | 7 chains of 1,224 or 1,225 flops on `clk`, 266 on `pclk`, all shift | `make check-scan-shift` |
| Four-state | no unknown control output after reset | none | `make check-four-state` |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | the block draws no TopMetal2 | `make check-topmetal2` |
| Constraint exceptions | none inside one clock on a functional path | 44 exceptions over 22,088 of 70,538 timed endpoints, none inside one clock on a functional or memory path | `make check-exceptions` |
| Hand-off views | agree with one another and the layout | LEF, Liberty at 3 corners, netlists, SPEF, SDC and the spare table agree | `make check-views` |
| Throughput | one block every 256 cycles | 256 cycles a block, no drop (`+test=virus`) | sign-off bench |
| Cell count | about 33,000 planned | 58,800 logic cells at 16 points | synthesis |
| `IFFT_POINTS` | 16 to 64, nearest 33,000 cells | 16 | run 3 |
| Outline | about 4.5:1, die at most 3,387,000 um2 | die 3,812.64 x 888.30 um, 3,386,768 um2; core 4.48:1 | floorplan, sign-off goals |
| Utilization | 52% at the start | 52.4% of logic, spares and memories, 57.8% with buffers, ties and delay cells | `make check-layout` |
| Spare cells | about 1% of the logic, each type within about 150 um of every point of the rows | 963 (1.63%) in 107 clusters; worst reach 146.0 um (`inv`) | `make check-layout` |
| Mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30), 100% (20 of 20); the three survivors are proved equivalent | sign-off mutants |
| Coverage | 90% of lines and branches | 98.0% of lines, 94.6% of branches | sign-off coverage |

The planned 33,000 cells assumed 900 cells per real multiplier; the kit has
no full-adder cell, and each of the 20 multipliers takes about 1,450. The
setting nearest the plan is 16 points, and the planned size is corrected to
the measured count (runs/first_synthesis.rst).

### Open and known weaknesses

- The memory schedule falls short of its aim of no positive median lag at
  slow. Net of the clock reconvergence pessimism that the hold check takes
  back, nine of the eleven memories lead their writers, `u_out_mem3` is
  level and `u_out_mem1` lags by 0.31 ns. By release 1.0's measure, which
  counts that pessimism, only `u_fdl_mem0` leads: a lead there needs about
  0.35 ns more than the 0.6 ns skew target leaves (doc/architecture.rst,
  Clock tree; doc/design_review.rst, R11-2 and R11-3).
- Hold repair in the clock-tree stage runs on placement estimates, since
  the resizer stops with EST-0104 on global routes there (run 27), so the
  hold cells did not fall: 1,162 against 1,149.
- Every `clk` spare flip-flop sits on the datapath reset (`dp_rst_n`), so
  that reset's tree now reaches across the die through slow fanout buffers.
  Its worst recovery check became the block's worst setup path, +0.510 ns,
  where release 1.0 had +2.567 ns on that reset. A reset branch of its own
  for the spares of each region would keep the tree short.
- The spares number 1.63% of the logic, not 1%, because the 150 um reach
  over 2.23 mm2 of rows sets the count. No metal-only change has been made
  with them yet; that is the next release's job.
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
| Spare cells: instance, cell, location, orientation | `views` | whimbrel_fcc_spares.csv |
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
