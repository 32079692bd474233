# Whimbrel-FCC

Whimbrel-FCC is the receive channelizer of an analog radio-over-fiber remote
unit, built for IHP SG13G2 at 137.5 MHz. It takes complex 12-bit ADC samples
at 68.75 MS/s, transforms 256-sample blocks that overlap by half, weights and
rotates the bins of up to four carriers, rebuilds each carrier with one shared
IFFT of up to `IFFT_POINTS` = 16 points, and sends them on a 32-bit
AXI4-Stream. A pilot-driven phase loop removes the residual clock offset of
the fiber link. Configuration is over APB3; memory BIST and an IEEE 1149.1 TAP
are built in. It has eleven SRAM macros and about 58,600 logic cells.

![Placed layout, run 7](runs/layout_place.png)

*Placed layout of run 7's flow, reproduced on commit 59af61b by the CI dry
run: memories dark grey, FFT red, IFFT and output yellow, bin path green,
capture blue, APB and clk control grey, BIST purple, TAP cyan. Die
3,812.64 x 888.30 um. The east fence keeps the bin path beside the bin
buffers, but the APB and clk control units have followed it east, away from
their pins (runs/layout_16.rst); that is the next floorplan fix.*

## Status

The RTL, the reference model, the testbench and the flow through global
routing are complete at full size. The design is **not signed off**: detailed
routing stops at 971 router markers (run 11), so no final database, GDS or
whole sign-off run exists yet, and RTL freeze has not been declared. What CI
checks passes: lock, design, the twelve bench runs, the mutants and coverage
on the RTL, the flow through placement, the early sign-off run on the placed
database and the floorplan check. The open items are in signoff/pending.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Main clock | 137.5 MHz at slow, 1.08 V, 125 C | setup WNS +0.07 ns after global route, flow's own estimate | run 10, 59af61b |
| Trial setup slack after placement | at least -0.36 ns | +0.593 ns func and mbist, +7.41 ns shift | run 7, 59af61b |
| Hold at slow and fast | at least 0 ns | +0.197 ns slow, +0.088 ns fast after the clock tree; +0.07 ns after global route | runs 9 and 10, 59af61b |
| Clock skew | at most 0.6 ns | 0.538 ns slow, 0.247 ns fast (`clk`), flow's own measure | run 9, 59af61b |
| Throughput | one block every 256 cycles | 256 cycles a block, no drop (`+test=virus`) | bench, c008ff0 |
| Cell count | about 33,000 planned | 58,629 logic cells at 16 points, 65,259 at 32 | runs 5 and 1, c008ff0 and e9781de |
| `IFFT_POINTS` | 16 to 64, nearest 33,000 cells | 16 | run 3, af6eedc |
| Outline | about 4.5:1 | core 3,772.32 x 842.94 um (4.48:1) | run 6, c008ff0 |
| Utilization | 52% at the start | 52.0% at floorplan | run 6, c008ff0 |
| Routing | no overflow, no router marker | 0 overflow (run 10); 971 markers, 958 of them shorts to the grid under the tap pairs (run 11) | runs 10 and 11, 59af61b |
| Static IR per rail | at most 24 mV at 1.25 x virus power | not measured | - |
| IR at clock buffers | at most 18 mV | not measured | - |
| Mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30), 90% (18 of 20) | signoff mutants, c008ff0 |
| Coverage | 90% of lines and branches | 98.0% of lines, 94.3% of branches | signoff coverage, c008ff0 |
| DRC, LVS | clean | not run (no GDS yet) | - |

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
| scripts/ | floorplan check, table generators, layout picture |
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
Other targets: `make synth`, `make floorplan`, `make cts`, `make groute`,
`make route` (the `eco`, `final` and `gds` stages are written but have not run
yet), `make cases` (regenerate the bench cases from the model) and
`make picture`. Set `THREADS` (default 8) to
pin the thread count; each stage reruns when the content of its inputs
changes. Make `build/` a link to a cache folder if it should survive a new
checkout.

Tools: the machine's `signoff` command (the project's sign-off, 1.6d), Yosys
with `read_slang`, OpenROAD, Verilator 5, Python 3 with numpy, KLayout's
Python module (`$PYTHON_EXE`) for the picture, and the IHP SG13G2 kit under
`$PDK_ROOT`.
