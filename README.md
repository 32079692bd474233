# Whimbrel-FCC

Whimbrel-FCC is the receive channelizer of an analog radio-over-fiber remote
unit, built for IHP SG13G2 at 137.5 MHz. It takes complex 12-bit ADC samples
at 68.75 MS/s, transforms 256-sample blocks that overlap by half, weights and
rotates the bins of up to four carriers, rebuilds each carrier with one shared
IFFT of up to `IFFT_POINTS` = 16 points, and sends them on a 32-bit
AXI4-Stream. A pilot-driven phase loop removes the residual clock offset of
the fiber link. Configuration is over APB3; memory BIST and an IEEE 1149.1 TAP
are built in. It has eleven SRAM macros and about 58,600 logic cells.

![Placed layout, run 6](runs/layout_place.png)

*Placed layout of run 6 (commit c008ff0): memories in dark grey, FFT red,
output and IFFT yellow, bin path green, capture blue, APB and clk control
grey, BIST purple, TAP cyan. Die 3,812.64 x 888.30 um.*

## Status

The RTL, the reference model, the testbench and the flow through detailed
placement are complete at full size. The design is **not signed off**: the
clock tree, routing, GDS and the whole sign-off run come next, and RTL freeze
has not been declared. What CI checks passes: lock, design, the twelve bench
runs, the mutants and coverage on the RTL, the flow through placement, the early
sign-off run on the placed database and the floorplan check.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Main clock | 137.5 MHz at slow, 1.08 V, 125 C | setup WNS +0.426 ns at placement, ideal clocks, func and mbist | run 6, c008ff0 |
| Trial setup slack after placement | at least -0.36 ns | +0.426 ns func, +0.426 ns mbist, +8.40 ns shift | run 6, c008ff0 |
| Hold at slow and fast | at least 0 ns | not measured (no clock tree yet) | - |
| Clock skew | at most 0.6 ns | not measured (no clock tree yet) | - |
| Throughput | one block every 256 cycles | 256 cycles a block, no drop (`+test=virus`) | bench, c008ff0 |
| Cell count | about 33,000 planned | 58,629 logic cells at 16 points, 65,259 at 32 | runs 5 and 1, c008ff0 and e9781de |
| `IFFT_POINTS` | 16 to 64, nearest 33,000 cells | 16 | run 3, af6eedc |
| Outline | about 4.5:1 | core 3,772.32 x 842.94 um (4.48:1) | run 6, c008ff0 |
| Utilization | 52% at the start | 52.0% at floorplan | run 6, c008ff0 |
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
Other targets: `make synth`, `make floorplan`, `make cases` (regenerate the
bench cases from the model), `make picture`. Set `THREADS` (default 8) to
pin the thread count; each stage reruns when the content of its inputs
changes. Make `build/` a link to a cache folder if it should survive a new
checkout.

Tools: the machine's `signoff` command (the project's sign-off, 1.6d), Yosys
with `read_slang`, OpenROAD, Verilator 5, Python 3 with numpy, KLayout's
Python module (`$PYTHON_EXE`) for the picture, and the IHP SG13G2 kit under
`$PDK_ROOT`.
