# Whimbrel-FCC

Whimbrel-FCC is the receive channelizer of an analog radio-over-fiber remote
unit, built for IHP SG13G2 at 137.5 MHz. It takes complex 12-bit ADC samples
at 68.75 MS/s, transforms 256-sample blocks that overlap by half, weights and
rotates the bins of up to four carriers, rebuilds each carrier with one shared
IFFT of up to `IFFT_POINTS` = 16 points, and sends them on a 32-bit
AXI4-Stream. A pilot-driven phase loop removes the residual clock offset of
the fiber link. Configuration is over APB3; memory BIST and an IEEE 1149.1 TAP
are built in. It has eleven SRAM macros and about 58,115 logic cells.

![Routed layout, run 52](runs/layout_route.png)

*GDS of run 52, the layout of release 1.5, drawn with the kit's layer
colours by scripts/draw_gds.py: the eleven memories in their rows along the
south and north edges, the TopMetal1 straps with the five wide tap pairs,
and the routed standard cells between. Die 3,812.64 x 888.30 um.*

## Status

**Release 1.5** (antenna diodes at the memories, runs/release_1_5.rst) is
commit ef59c2e, **signed off by run 52**: `make signoff SIGNOFF_CORES=12
SIGNOFF_FLAGS=--record RUN="run 52, commit ef59c2e"` ended
**SIGNOFF PASS** (29 checks passed, none failed or pending) in 60 minutes,
and every own check passed, the strict antenna check, the clock skew, the
spare reach and the power at the typical load among them. The strict antenna check on
its GDS reports no memory net, and lists one net that stands over the
limit of 200 within the allowance of 220 (`trst_n`'s buffer at 200.3;
Open and known weaknesses). Run 52 is a clean clone of ac96ab1 whose build
folder held run 46's synthesis, floorplan, scan and grid stages (run 46 is
a clean clone of 5ce2c47 built whole from an empty build folder, and those
stages' inputs are unchanged); make built every later stage at ac96ab1,
and ef59c2e changes the strict check's scripts and documents only.
runs/signoff_run52.txt is the sign-off's output, runs/signoff.csv its
recorded figures and runs/release_1_5.rst the record of runs 46 to 52.
Release 1.4 (commit 476a3a2, run 45) is the release before it; its GDS
breaks the antenna rule at `u_out_mem3`'s `A_ADDR[7]` (251.0, run 46).

## Release 1.5

Release 1.5 protects every net into and out of a memory against the
antenna rule. Nothing in the function, the RTL or the constraints changes.
Release 1.4's GDS broke the rule at `u_out_mem3`'s `A_ADDR[7]`: 251.0 on
Metal3 against 200 in run 46, which rebuilt release 1.4 whole from commit
5ce2c47. The router's check_antennas does not add a memory's own wire to
its inputs (up to 81.5 of the ratio in the memories' LEFs), and the kit's
KLayout deck takes a net as protected when any diffusion is on it, even
where only a higher metal joins the two (runs/release_1_5.rst).

- **Diodes at the memories** (flow/diodes.tcl, doc/architecture.rst,
  Antenna diodes at the memories): each of the 1,938 memory inputs has an
  `sg13g2_antennanp` of its own. It is fixed before global placement on the
  free site nearest its pin past the halo, at most 10.7 um past it, and
  named after its memory and pin. Each of the 400 gates on a memory
  output has a diode beside it. When repair puts a buffer ahead of a memory
  input, the diode moves to the new net, and a buffer left driving nothing
  is removed. Every stage from global route on stops when a pin lacks its
  diode.
- **Spares fixed after placement:** the placement stage now fixes the
  spare cells, so the later repairs place around them.
- **Strict antenna check** (`make check-antenna-strict`, an own check of
  `make signoff`): the kit's deck, copied at run time with four edits, so
  that a diffusion counts only from the metal layer that joins it. It runs
  on the final GDS with the memories' gates and wire in it. A gate over
  200 with a ratio of at most 220 stands, since the copy's acceptance
  allows 220, and is listed; any other fails. `make
  check-antenna-cases` runs it on four small layouts, where it must fail
  twice and pass twice, one of those passes being a gate that stands.
  CI runs that check.

What else changed from release 1.4 (run 45) to release 1.5 (run 52):

| Figure | Release 1.4 | Release 1.5 |
|---|---|---|
| Strict antenna check on the GDS | not run (run 46, the same layout rebuilt: fails, 251.0 at `u_out_mem3` `A_ADDR[7]`) | passes; one net stands at 200.3 |
| Worst setup at slow, sign-off | +0.365 ns | +0.227 ns |
| Worst hold at fast and slow, sign-off | +0.027, +0.097 ns (`shift`) | +0.044 ns (`shift`), +0.239 ns; `func` +0.064 ns at fast |
| `clk` skew, slow, typical, fast | 0.542, 0.350, 0.242 ns | 0.573, 0.365, 0.235 ns |
| Clock-pin slew at typical | 84.9 ps | 88.7 ps |
| Power at the virus and typical loads | 109.2, 106.3 mW | 109.0, 106.0 mW |
| Static IR, worst rail at virus power | 5.07 mV | 5.09 mV |
| Exceptions | 36 | 36 |
| Worst spare reach | 146.3 um | 144.9 um |
| Wire | 3,414,243 um, 485,438 vias | 3,431,654 um, 488,799 vias |
| Antenna diodes | 118, all from repair (run 46) | 1,938 at memory inputs, 408 at gates on memory outputs, 49 from repair |

## Release 1.4

Release 1.4 fixes two faults of release 1.3 (doc/design_review.rst, Faults
found in release 1.3). Nothing else in the function changes.

- **F5, APB time-out:** a clk-domain access that times out keeps its
  request and held data even when the request had not been raised yet,
  because the previous acknowledge was still high (`clk` stopped just after
  the previous access). ACCESS_STUCK is 1 from the time-out, the request is
  raised once the previous acknowledge is seen low, and the handshake is
  held until that request's own acknowledge has risen and fallen, or until
  a `clk` reset. A write that timed out so takes effect once `clk` runs.
  `+test=timeout_unraised` of the ECO bench covers it; it fails on release
  1.3's RTL.
- **F6, shift mode:** `clk`, `pclk` and `tck` are one tester waveform in
  shift mode, so constraints/shift.sdc times every path between them for
  setup and hold and holds no path exception. A capture cycle may pulse
  all three clocks on one edge. The flow repairs that hold in the tree
  stage and again, on extracted wires, in a shift round of the ECO stage.
- **ECO stage:** besides the shift round, it buffers a pin over its slew
  limit behind a delay cell, and brings a BIST collar whose flip-flops are
  clocked outside the other registers' arrivals back into them, one tree
  level higher or behind delay buffers.

What else changed from release 1.3 (run 40) to release 1.4 (run 45):

| Figure | Release 1.3 | Release 1.4 |
|---|---|---|
| Worst setup at slow, sign-off | +0.264 ns | +0.365 ns |
| Worst hold at fast and slow, sign-off | +0.062, +0.163 ns (`func`) | +0.027, +0.097 ns (`shift`); `func` +0.047, +0.187 ns |
| `clk` skew, slow, typical, fast | 0.501, 0.331, 0.225 ns | 0.542, 0.350, 0.242 ns |
| Clock-pin slew at typical | 60.0 ps | 84.9 ps |
| Power at the virus and typical loads | 109.2, 106.3 mW | 109.2, 106.3 mW |
| Static IR, worst rail at virus power | 5.13 mV | 5.07 mV |
| Exceptions and endpoints covered | 44, 22,092 of 70,551 | 36, 796 of 70,567 |
| Worst spare reach | 146.5 um | 146.3 um |
| Wire | 3,435,778 um, 481,801 vias | 3,414,243 um, 485,438 vias |

## Release 1.3

Release 1.3 recovers power by clock gating and fixes F4. Nothing else in the
function changes. The plan came from a measurement of release 1.2
(runs/power_1_2.rst): registers and the clock tree were 71% of its power,
and every register except the BIST collars' was clocked in every cycle,
though the datapath after the FFT is idle for most of each block.

- **Gates:** 59 `wfcc_clock_gate` cells (`sg13g2_slgcp_1`), 55 on `clk` and
  4 on `pclk`, beside the 11 BIST collars' gates. 4,142 of the
  8,944 flip-flops (46%) are behind the new gates. doc/units.rst
  lists each gate with its bank, enable and duty; the IFFT's stages run at
  about 0.2 of the cycles, the rotator's multiplier 0.27, the output buffers
  under 0.07 and the configuration banks near 0.
- **Test:** the new gates take `scan_en` as their test enable, so they are
  open during shift and follow their enables in capture; the collars' gates
  keep `scan_mode`.
- **F4:** DROPn is now cleared by software. Write 1 to bit 0 of DROPn; other
  bits are ignored, and a write with bit 0 = 0 does nothing. The write
  returns PRDATA 0 without PSLVERR, and a read that follows returns the
  drops since the clear. A clear in the `clk` cycle of a drop of the same
  carrier clears the old count and counts the new drop, so DROPn reads 1
  and no drop is lost. While the `clk` domain is in reset the write ends
  with PSLVERR and clears nothing.
- **Spare flip-flops:** their resets are tied inactive, so the datapath
  reset's tree no longer reaches across the die. An ECO that takes a spare
  flip-flop connects its reset (doc/integration.rst).

Power at the typical corner, from sign-off's power check (virus, the
sign-off's own workload) and `make power-typical` (`+test=track`):

| Group | Release 1.2, typical | Release 1.3, typical | Release 1.2, virus | Release 1.3, virus |
|---|---|---|---|---|
| Clock tree | 34.3 | 26.1 | 34.3 | 26.7 |
| Registers | 62.6 | 42.9 | 64.5 | 44.0 |
| Clock gates | 0.0 | 0.2 | 0.0 | 0.2 |
| Logic | 17.6 | 15.4 | 20.3 | 16.6 |
| Memories | 21.7 | 21.7 | 21.7 | 21.7 |
| Total | 136.3 | 106.3 | 140.8 | 109.2 |

By unit at the virus load, the IFFT fell from 12.1 to 3.5 mW, the rotator from
8.1 to 2.8 mW, the four output buffers from 3.1 to 0.3 mW, the weighting from
2.1 to 0.9 mW, the scheduler and clk control from 3.1 to 0.8 mW and the phase
loop from 1.2 to 0.1 mW. The FFT, which takes a point in every cycle, and the
memories are unchanged. build/measure/power_table.rst (`make power-table`)
lists every unit at both loads.

What else changed from release 1.2 (run 30):

| Figure | Release 1.2 | Release 1.3 |
|---|---|---|
| Worst setup at slow, sign-off | +0.499 ns (the datapath reset's recovery check at a spare flip-flop) | +0.264 ns |
| Datapath reset, worst recovery at slow | +0.499 ns | +2.27 ns, the spares' resets tied |
| Worst hold at fast and slow, sign-off | +0.068, +0.181 ns | +0.062, +0.163 ns |
| `clk` skew, slow, typical, fast | 0.503, 0.310, 0.199 ns | 0.501, 0.331, 0.225 ns |
| Clock-pin slew at typical | 71.5 ps | 60.0 ps |
| Static IR, worst rail at virus power | 7.05 mV | 5.13 mV |
| Drop at clock-tree cells, 1.25 x virus power | 8.79 mV on one rail | 6.41 mV on one rail, 3,023 cells |
| Clock gates | 11 (BIST collars) | 70 (59 new) |
| Logic cells | 58,814 | 58,115 |
| Wire | 3,318,979 um, 474,164 vias | 3,435,778 um, 481,801 vias |
| Coverage with the extra benches | 98.5% lines, 95.3% branches | 98.5%, 95.6% |

**Releases 1.4, 1.3, 1.2, 1.1 and 1.0** stay buildable from their commits. Check one
out in a folder of its own (`git worktree add ../whimbrel-1.4 476a3a2`),
link its `build/` to an empty folder, and run `make` and `make signoff`
there. Release 1.2 (6a5542f, run 30) builds release 1.1 from 13c8994 inside
its build folder and then makes its metal-only change; its log carries a
harmless `fatal: not a git repository` from release 1.1's Makefile, which
takes a table label from git inside the unpacked archive. Release 1.4 is
476a3a2 (run 45), release 1.3 37936a1 (run 40), release 1.1 13c8994 (run 28) and release 1.0 aab041d
(runs 22 and 23). The metal-only change of release 1.2 is kept outside the build
and CI: eco/release_1_2.patch is its RTL change, and eco/release_1_2/
holds its scripts and base fingerprint at the paths they had in commit
6a5542f, where `make metal-eco` runs them. The layouts of releases 1.4 and
1.5 need none of them.

**RTL freeze** is at commit ce515c6 (rtl/ and design.json). Release 1.2
lifted it for its three fixes (4157f48), and release 1.3 for F4 (bdf5376)
and the clock gates (cedb7fd), and release 1.4 for F5 (943c69d).
**Outline**, frozen with the RTL and held by
the locked `die_area_um2` goal: die 3,812.64 x 888.30 um, 3,386,768 um2,
core 3,772.32 x 842.94 um (4.48:1) at 52% utilization.

Figures below are from run 52 unless the row says otherwise. "Sign-off" is
`signoff run signoff/whimbrel_fcc.toml` (1.6d, report.json in its output
folder), "flow" the flow's own reports.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Main clock | 137.5 MHz at slow, 1.08 V, 125 C | setup met in every mode and corner, worst +0.227 ns | sign-off slack |
| Hold at slow and fast | at least 0 ns | met in every mode and corner, worst +0.044 ns (fast, `shift`) and +0.239 ns (slow); `func` +0.064 ns at fast | sign-off slack |
| Shift-mode hold between clocks | `clk`, `pclk` and `tck` timed together, setup and hold | met at slow and fast, no path exception in `shift` | sign-off slack |
| Clock gate enables | setup and hold at every gate | met at every corner; worst setup +2.112 ns at slow, hold +0.172 ns at fast, listed gate by gate in build/flow/6_final_modes.rpt | flow final report |
| Clock skew | at most 0.6 ns | 0.573 ns slow, 0.365 ns typical, 0.235 ns fast, the same in every mode (`clk`, each corner on its own RC) | `make check-clock-skew` |
| Port timing and clock pins | port budgets, 150 ps clock-pin slew | port budgets met; clock-pin slew at most 88.7 ps | sign-off clocks |
| Static IR per rail | at most 24 mV at 1.25 x virus power | 5.09 mV worst rail at virus power (0.42%), so 6.4 mV at 1.25 x | sign-off ir |
| IR at clock-tree cells | at most 18 mV at 1.25 x virus power | 6.36 mV on one rail, 12.38 mV both rails together, over 2,976 cells | `make check-clock-drop` |
| Electrical | Liberty's slew, capacitance, fanout | met at every corner | sign-off electrical |
| RTL against the final netlist | every register matched | passed (sign-off rtl, equiv) | sign-off rtl, equiv |
| Routing | no marker, Metal2 to Metal5 | 0 markers, 0 antenna violations | sign-off routing, antenna |
| Antennas on the GDS, with the memories' gates and wire | ratio at most 200 (the kit's strict deck; up to 220 may stand) | no memory net reported; one net stands at 200.3 (`trst_n`'s `sg13g2_buf_8`) | `make check-antenna-strict` |
| DRC, LVS | clean | clean: the kit's main and extra rules (862 rules), and every pin of every instance | sign-off drc, lvs |
| Power at the virus load | at most 119.7 mW (15% below release 1.2) | 109.0 mW at typical | sign-off power, goals |
| Power at the typical load | at most 115.9 mW | 106.0 mW | `make check-power-typical` |
| Scan | 8 chains, each shifting | all chains shift | `make check-scan-shift` |
| Four-state | no unknown control output after reset | none | `make check-four-state` |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | the block draws no TopMetal2 | `make check-topmetal2` |
| Constraint exceptions | none inside one clock on a functional path | 36 exceptions (30 path exceptions, none in `shift`, and 6 case analyses) over 792 of 70,565 timed endpoints, none inside one clock on a functional or memory path | `make check-exceptions` |
| Hand-off views | agree with one another and the layout | agree | `make check-views` |
| Throughput | one block every 256 cycles | 256 cycles a block (`+test=virus`) | sign-off bench |
| Outline | about 4.5:1, die at most 3,387,000 um2 | die 3,812.64 x 888.30 um, 3,386,768 um2; core 4.48:1 | floorplan, sign-off goals |
| Utilization | 52% at the start | 52.7% of logic, spares and memories, 59.7% with buffers, ties and delay cells | `make check-layout` |
| Spare cells | about 1% of the logic, each type within about 150 um | 963 in 107 clusters (1.65%), all free and fixed since placement; worst reach 144.9 um (`nand2`) | `make check-layout` |
| Mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30), 90% (18 of 20) | sign-off mutants |
| Coverage | 90% of lines and branches | 98.6% of lines, 95.6% of branches with the three benches | sign-off coverage |
| Review findings | each test fails before its fix and passes after | F1 to F5 pass on the RTL and the final netlist; `drop_clear` fails on release 1.2's RTL and `timeout_unraised` on release 1.3's | sign-off coverage and mutants, `make check-review-tests`, `check-review-faults-rtl` |
| Clock gating | each gate within its duty at the typical load; each reset alone with the gates closed | `gating_track` and `gating_resets` pass on the RTL and in the mutants netlist | sign-off coverage and mutants |

The planned 33,000 cells assumed 900 cells per real multiplier; the kit has
no full-adder cell, and each of the 20 multipliers takes about 1,450. The
setting nearest the plan is 16 points, and the planned size is corrected to
the measured count (runs/first_synthesis.rst).

### Open and known weaknesses

- The tree builder clusters sinks by count, not by distance. A gated bank
  whose flip-flops lie far apart (the count bank of `u_out_buffer2` spans
  1,000 um) got a leaf net that reached 160.8 ps of clock slew in run 37.
  The tree stage now splits each leaf of a gated tree or of `pclk`'s whose
  flip-flops spread over 300 um, and gives the other leaves of that tree a
  buffer each (131 buffers in run 40, worst clock pin 60.0 ps). `clk`'s
  own leaves are left as built: its longest reach 660 um, with clock pins
  under 68 ps in run 37, and a stage on them raised the spread of `clk`
  (runs/release_1_3.rst, runs 38a and 38b).
- The memory schedule falls short of its aim of no positive median lag at
  slow, more than in release 1.2: in run 52 (release 1.5) the memories' clocks trail the
  writers of their inputs by a median of -0.16 to 0.60 ns at slow
  (`u_bin_mem1` 0.60, `u_wgt_mem` 0.51; `make memory-paths`, which
  `make signoff` runs), and hold repair covers them (worst memory-input
  hold +0.24 ns at slow). The schedule keeps the skew within 0.6 ns first.
- Hold repair in the tree stage runs on placement estimates, since the
  resizer stops with EST-0104 on global routes there (run 27).
- The spares are 1.65% of the logic, not 1%, because the 150 um reach sets
  the count. Since release 1.5 the placement stage fixes them, so repairs
  no longer push them aside (run 50, before: 154 and 155 um), and the
  spare stage after the ECO moved none in run 52.
- The strict antenna check lists one net over the limit of 200 that
  stands within the allowance of 220: the input of `wire12454`, an
  `sg13g2_buf_8` on `trst_n`, at 200.3, almost all on Metal5 (199.1), in
  run 52. The router's check, which takes gate areas from the LEF, passes
  it, and its repair after routing and in the ECO rounds keeps no margin.
  No memory net is reported.
- The strict check names the instance over each gate, not the pin: a gate
  inside a memory is given by its place. Run 46's second fault, at 209.9,
  is an input of `u_out_mem0` near `A_ADDR[0]` and `A_ADDR[1]`.
- A gate on a memory output in a crowded row can be pushed from its diode
  by legalization again after it gets a new one. In run 52 each of the ECO
  rounds' six calls added one diode beside a gate, and the farthest gate
  ended 30.8 um from its nearest diode, within the check's 40 um.
- The abstract carries no antenna values for the block's pins
  (doc/integration.rst, Antennas), so the chip's check_antennas does not
  see the block's gates and wire behind them.
- The tree stage places the BIST collars' clock gates on global-route
  estimates, which can miss the routed tree by 0.6 ns (run 42,
  `u_bin_mem1`). The ECO stage moves a collar back inside the other
  registers' arrivals, one tree level or one delay buffer at a time.
- The shift-mode hold between clocks depends on the routed trees and is
  met by the ECO stage's shift round; before it, run 42 missed by 0.38 ns.
  Its margin at fast is small: +0.044 ns in sign-off (run 52).
- A simulation that starts with the resets already low gives the
  flip-flops behind a closed clock gate no reset edge, so the BIST
  collars, whose gates are closed outside BIST, can start at random
  values; silicon resets them. `timeout_unraised` pulses `rst_n` with
  the clocks running for this. The locked bench does not, and sign-off's
  gate-level runs passed.
- `timeout_unraised` sweeps a timed-out weight write. A timed-out DROPn
  clear or read, and `rst_n` during a held, unraised request, are not
  swept there.
- The scheduler's copy of the configuration bank is gated on `!busy`, so
  its gate is open in 0.70 of the cycles; a strobe from `u_clk_ctrl` when a
  bank is applied would close it almost always (about 0.4 mW).
- `drop_clear`'s check of a clear in the cycle of a drop, and
  `gating_resets`' register probes, need the RTL's hierarchy. On netlists
  and in the flattened mutants netlist those runs make their port checks
  alone and say so. A mutant in which the clear wins over the drop would
  survive the mutants check.
- Release 1.3's surviving mutants have no proofs (doc/verification.rst).
  The locked proof script reads a fixed list of RTL files and maps to an
  AIG, which the gated rotator does not allow, so `make check-proofs` runs
  it on release 1.2's RTL, outside CI.
- The benches share much of their set-up code with the locked bench, which
  cannot be changed to share it.
- E12-7 (the F1 gates' latency is not specified) and the other notes of
  release 1.2's review stand.
- Typical-workload power comes from sign-off's power check run on a copy of
  the configuration with the `track` workload (`make power-typical`),
  outside the sign-off, and both figures leave out glitch power.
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
on the placed database (`make early`), the floorplan and scan check
(`make check-floorplan`) and the strict antenna check on its three small
layouts (`make check-antenna-cases`). The flow fails on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply.

`make` builds release 1.5 through the flow's stages into build/flow
(`make synth`, `floorplan`, `place`, `cts`, `groute`, `route`, `eco`,
`final` and `gds`; `eco` ends with the spare stage), then writes the
hand-off views. `make signoff` runs the
whole sign-off on build/flow and then the project's own checks (`make
own-checks`): the review-finding bench on the final netlist, its
`drop_clear` run on release 1.2's RTL and its `timeout_unraised` run on
release 1.3's RTL, where each must fail; the power at the
typical load against 115.9 mW; scan shift through every chain; the
four-state simulation; clock skew at every corner and mode on that corner's
RC; the drop at every clock-tree cell; the floorplan and scan targets on
the final layout; the TopMetal2 spacing rule; the antenna rules on the
final GDS with the kit's deck made strict (`make check-antenna-strict`,
over half an hour) and that deck on its three small layouts; the
endpoints under every
constraint exception; the equivalence proofs of release 1.2's surviving
mutants, on release 1.2's RTL; and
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
3 with numpy, KLayout (the `klayout` command for the strict antenna check,
its Python module `$PYTHON_EXE` for the GDS and the pictures), and the IHP
SG13G2 kit under `$PDK_ROOT`, whose KLayout antenna deck the strict check
copies at run time.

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
