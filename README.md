# Whimbrel-FCC

Whimbrel-FCC is the receive channelizer of an analog radio-over-fiber remote
unit, built for IHP SG13G2 at 137.5 MHz. It takes complex 12-bit ADC samples
at 68.75 MS/s, transforms 256-sample blocks that overlap by half, weights and
rotates the bins of up to four carriers, rebuilds each carrier with one shared
IFFT of up to `IFFT_POINTS` = 16 points, and sends them on a 32-bit
AXI4-Stream. A pilot-driven phase loop removes the residual clock offset of
the fiber link. Configuration is over APB3; memory BIST and an IEEE 1149.1 TAP
are built in. It has eleven SRAM macros and about 58,800 logic cells.

![Routed layout, run 30](runs/layout_route.png)

*GDS of run 30 (release 1.2, commit 6a5542f), drawn with the kit's layer
colours by scripts/draw_gds.py: the eleven memories in their rows along the
south and north edges, the TopMetal1 straps with the five wide tap pairs,
and the routed standard cells between. At this scale it is release 1.1's
picture; the change is drawn below. Die 3,812.64 x 888.30 um.*

## Status

**Release 1.3** (clock gating and the DROPn clear, F4) is in progress and
**not signed off**. Its layout at commit 2fa4f4d (run 37) meets both power
targets, 109.3 mW at the virus load against 119.7 and about 106 mW at the
typical load against 115.9, and its timing and electrical checks pass, but
four clock pins of one gated bank reach 160.8 ps of slew at typical against
the limit of 150 ps (signoff/pending). runs/release_1_3.rst records runs
31 to 37. **Release 1.2** (commit 6a5542f, run 30) remains the signed-off
release, as described below.

What software sees:

| Finding | Release 1.1 | Release 1.2 |
|---|---|---|
| F1: BIST_CTRL.START cleared while the datapath is being stopped (BIST_CTRL update, `trst_n` or Test-Logic-Reset) | the datapath is reset at once; a packet held by `m_axis_tready` is cut, `m_axis_tvalid` falls and TLAST never comes | the abort waits until the datapath is at rest, so the packet ends through TLAST, then the datapath restarts; STATUS.BIST_ACTIVE stays 1 meanwhile |
| F2: PILOT.BIN = 0 with CTRL.LOOP_EN = 1 | the loop runs without feedback, and SLOPE ramps to its limit within a few blocks | the block runs with the loop off (SLOPE = SLOPE_SET), and the loop starts from SLOPE_SET once a pilot bin is set; CTRL.LOOP_EN reads back as written |
| F3: START = 1 with SELECT = 0 | DONE is never set, so a program polling it hangs | the test ends at once with DONE = 1, FAIL = 0 and no fail bit; the datapath is not stopped and the weights stay valid |

The change in the layout:

- **Spares used:** 16 gates and no flip-flop. F1 takes the `bist`
  cluster's `mux2`, `nor2` and `nand2`; F3 takes `g26`'s `xor2`, `inv`,
  `oai21` and `aoi21`, the lattice cluster beside the sequencer, for types
  whose `bist` spare stays free; F2 takes the `scheduler` cluster's `nor2`,
  `aoi21`, `nand2`, `mux2`, `oai21` and `inv` and `clk_ctrl`'s `nor2`,
  `aoi21` and `nand2`. The farthest pin is 234 um from its spare
  (`cfg_q[87]` to `spare_clk_ctrl_aoi21`). build/views/whimbrel_fcc_spares.csv
  marks each used spare with its finding.
- **Spares left:** 947 of 963 (1.61% of the logic), every type still
  within 150 um of every point of the rows (worst 146.0 um, `inv`).
- **Masks changed:** Metal1, Via1, Metal2, Via2 and Metal3. Metal4,
  Metal5, TopMetal1 and Via3, Via4 and TopVia1 keep release 1.1's shapes,
  as do all base layers, by sign-off's `frozen` check against the rebuilt
  base, by the layer comparison with release 1.1's GDS
  (build/eco/layers.rpt) and by the fingerprint of release 1.1, which
  holds every box on Via3 and above.
- **Nets:** 41 changed, 25 routed whole and 16 kept with a branch, 2.3 mm
  of new wire on Metal2 and Metal3; `u_bist/start_held` keeps the
  synchronizer's old wire with its Metal4 jog.

![Changes around the BIST sequencer, run 30](runs/eco_bist.png)

*New wires of release 1.2 around the BIST sequencer, drawn by
scripts/draw_eco.py from run 30's GDS against release 1.1's: added Metal2
red, added Metal3 blue, added vias and Metal1 black, removed wires in
orange (Metal2, vias) and magenta (Metal3) outline, cells in beige.
runs/eco_scheduler.png shows the bin scheduler's part.*

What changed from release 1.1 (run 28):

| Figure | Release 1.1 | Release 1.2 |
|---|---|---|
| Worst setup at slow, sign-off | +0.510 ns | +0.499 ns (the datapath reset's recovery check, beside new wires near `g26`) |
| Worst hold at fast and slow, sign-off | +0.068, +0.181 ns | +0.068, +0.181 ns |
| `clk` skew, slow, typical, fast | 0.503, 0.310, 0.199 ns | the same |
| Spares free | 963 | 947 |
| Masks | - | Metal1, Via1, Metal2, Via2, Metal3 changed |
| Wire | 3,316,988 um, 474,066 vias | 3,318,979 um, 474,164 vias |
| Power at the virus load, typical | 140.81 mW | 140.81 mW |
| Static IR, worst rail at virus power | 7.05 mV | 7.05 mV |
| Coverage with both benches | 98.0% lines, 94.6% branches | 98.5%, 95.3% |

**Release 1.1** is commit 13c8994 (run 28). `make metal-eco` rebuilds it
from that commit by itself (build/base), and you can build and sign it off
alone: check it out in a folder of its own (`git worktree add
../whimbrel-1.1 13c8994`), link its `build/` to an empty folder, and run
`make` and `make signoff` there. **Release 1.0** is commit aab041d (runs
22 and 23) and builds the same way from its commit. Its sign-off
configuration reads the platform's Liberty 0.1.3, so it repeats run 22's
figures (runs/release_check.rst).

**RTL freeze** is at commit ce515c6 (rtl/ and design.json). Release 1.2
lifts it for the three fixes alone (4157f48), and eco/release_1_2.patch is
their difference from release 1.1. **Outline**, frozen with the RTL and held by the locked
`die_area_um2` goal: die 3,812.64 x 888.30 um, 3,386,768 um2, core
3,772.32 x 842.94 um (4.48:1) at 52% utilization.

Figures below are from run 30 unless the row says otherwise. "Sign-off" is
`signoff run signoff/whimbrel_fcc.toml` (1.6d, report.json in its output
folder), "flow" the flow's own reports.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Main clock | 137.5 MHz at slow, 1.08 V, 125 C | setup met in every mode and corner, worst +0.499 ns | sign-off slack |
| Hold at slow and fast | at least 0 ns | met in every mode and corner, worst +0.068 ns (fast), +0.181 ns (slow) | sign-off slack |
| Clock skew | at most 0.6 ns | 0.503 ns slow, 0.310 ns typical, 0.199 ns fast, the same in every mode (`clk`, each corner on its own RC) | `make check-clock-skew` |
| Port timing and clock pins | port budgets, 150 ps clock-pin slew | met (33 of 33 items); clock-pin slew 71.5 ps | sign-off clocks |
| Static IR per rail | at most 24 mV at 1.25 x virus power | 7.05 mV VDD, 5.60 mV VSS at virus power (0.59%), so 8.8 mV at 1.25 x | sign-off ir |
| IR at clock-tree cells | at most 18 mV at 1.25 x virus power | 8.79 mV on one rail, 15.68 mV both rails together, over 2,098 cells | `make check-clock-drop` |
| Electrical | Liberty's slew, capacitance, fanout | met at every corner; worst slew 0.525 ns against 0.595 at a memory input (slow) | sign-off electrical |
| RTL against the final netlist | every register matched | release 1.2's RTL: 9,128 of 9,128 registers, 72 outputs and 1,938 memory inputs proved equal; equivalence with the release 1.2 synthesis: 8,934 of 8,934 registers | sign-off rtl, equiv |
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
| Spare cells | about 1% of the logic, each type within about 150 um of every point of the rows | 963 in 107 clusters, 16 used by release 1.2 and 947 free (1.61%); worst reach of the free ones 146.0 um (`inv`) | `make check-layout` |
| Mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30), 100% (20 of 20); the three survivors are proved equivalent | sign-off mutants |
| Coverage | 90% of lines and branches | 98.5% of lines, 95.3% of branches, the locked bench and the release 1.2 bench together | sign-off coverage |
| Release 1.2 fixes | each finding's test fails on release 1.1 and passes on release 1.2 | `abort_stall`, `pilot_zero` and `bist_empty` pass on the RTL and the final netlist, and fail on release 1.1's RTL and final netlist | sign-off coverage and mutants, `make check-eco-tests`, `check-eco-faults`, `check-eco-faults-rtl` |
| Metal-only change | base layers, cells and masks from Via3 up as release 1.1 | no cell added, removed, resized or moved; 41 nets rerouted; Metal1, Via1, Metal2, Via2, Metal3 changed | sign-off frozen and goals, build/eco/layers.rpt |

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
  Its worst recovery check is the block's worst setup path, +0.499 ns in
  release 1.2 (+0.510 ns in 1.1), where release 1.0 had +2.567 ns on that
  reset. A reset branch of its own for the spares of each region would
  keep the tree short; that needs a base-layer respin.
- The spares number 1.61% of the logic after release 1.2 (947 free), not
  1%, because the 150 um reach over 2.23 mm2 of rows sets the count.
- F4 of the functional review is open: DROPn saturates at 0xFFFF and only
  `rst_n` or a BIST run clears it, so a carrier stalled for about 0.12 s
  shows no further drops. A clear on read or by a write of 1 needs a clear
  on 64 counter bits, beyond any spare set within reach; it is left for
  the next base-layer respin (doc/design_review.rst, F4).
- The F1 fix holds the start through the datapath stop. A variant without
  the idle condition (every abort leaves through HOLD and the settle
  states) gives the same ports, a few cycles later, and passes the ECO
  bench; the specification sets no abort latency, and only equivalence
  tells them apart (doc/design_review.rst, E12-7).
- rtl/ holds release 1.2's RTL, as the release asks, rather than release
  1.1's with the change applied to a copy. eco/release_1_2.patch is the
  difference, and `make metal-eco` applies it to release 1.1's RTL, unpacked
  from 13c8994, and requires the result to equal rtl/ (E12-9).
- Sign-off runs the release 1.2 bench only in its coverage and mutant
  checks (extra benches), and not at a `--release` run; its gate-level
  runs on the final netlist are the project's own `make check-eco-tests`.
- The ECO's route reads a scratch copy from DEF and holds every other net
  as blockages of its exact shapes. A blockage carries only the minimum
  spacing, widened for clock nets and by the wide-metal table, so the
  route's own markers are checked again by flow/eco_check.tcl and by
  sign-off's routing and DRC checks, not trusted alone.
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

`make` builds release 1.3 through the flow's stages into build/flow
(`make synth`, `floorplan`, `place`, `cts`, `groute`, `route`, `eco`,
`final` and `gds`), then writes the hand-off views. `make signoff` runs the
whole sign-off on build/flow and then the project's own checks (`make
own-checks`): the review-finding bench on the final netlist, and its
`drop_clear` run on release 1.2's RTL, where it must fail; the power at the
typical load against 115.9 mW; scan shift through every chain; the
four-state simulation; clock skew at every corner and mode on that corner's
RC; the drop at every clock-tree cell; the floorplan and scan targets on
the final layout; the TopMetal2 spacing rule; the endpoints under every
constraint exception; the equivalence proofs of the surviving mutants; and
the agreement of the hand-off views. It then writes the pin table, the drop
maps, the clock insertion delays and the margins table from the run. A run
of record is `make signoff SIGNOFF_FLAGS=--record RUN="run N, commit C"`:
`--record` renews runs/signoff.csv, and `RUN` puts the tables and maps,
labelled with the run, into doc/ and runs/. Without `RUN` they go to
build/integration/, so the checkout stays clean. Without `--record`,
sign-off holds the run's main figures to runs/signoff.csv within 2%. The
whole sign-off takes about 70 minutes at 12 jobs, most of it in DRC, and
the own checks about 20 more. Other targets: `power-typical`,
`power-table` (power by group and unit at both loads, from the last
sign-off), `bank-duty` (register-bank duty from RTL runs of `track` and
`virus`), `eco-patch` (write eco/release_1_2.patch from the two commits),
`cases` (regenerate the bench cases from the model) and `picture`. Set
`THREADS` (default 8) to pin the thread count; each stage reruns when the
content of its inputs changes, and the thread count is one of them, so a
target given another `THREADS` rebuilds the flow. Make `build/` a link to a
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
| Spare cells: instance, cell, location, orientation, state (free, used or tie) and the finding of a used one | `views` | whimbrel_fcc_spares.csv |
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
