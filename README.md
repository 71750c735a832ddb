# cabanatuan-arf: azimuth reconstruction filter bank

The four-channel azimuth reconstruction filter bank of a high-resolution wide-swath SAR
on-board processor. Four along-track channels each deliver a 512-bin azimuth spectrum
undersampled at the PRF. For every Doppler bin of every 8-gate range block the block
builds the 4x4 complex matrix of channel transfer functions over four PRF segments,
inverts it by Gauss-Jordan elimination with diagonal loading, and applies the inverse
to each gate's channel samples, giving the unambiguous spectrum at f, f+PRF, f+2PRF and
f+3PRF. It is built in IHP SG13G2 at 115 MHz as a top, `arf_top`, with four hardened
lane partitions, `arf_lane`, and 17 SRAMs.

![Placed top: lanes west to east between the north and south calibration banks](doc/images/arf_top_placed.png)

**Status: not signed off.** The design is placed at both levels; clock tree, routing,
GDS and the whole sign-off runs are not done yet. Open items stand in `signoff/pending`.

## Targets and results

Slow corner (slow_1p08V_125C) unless stated. Each figure names the commit whose tree
produced it.

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock | 8.695 ns (115 MHz) | placed WNS +0.733 ns lane, +0.257 ns top (func, ideal clocks) | flow at b5a3647 |
| shift mode | 40 ns | placed WNS +13.45 ns lane, +0.322 ns top | flow at b5a3647 |
| throughput | one beat every 4 cycles (`bench_beat_cycles` at most 4.0) | 4.0 | bench at 4faa0eb |
| cells per lane | 18,000 (estimate), 36,000 ceiling | 32,325 after synthesis | flow at b5a3647 |
| cells in the top | 11,000 (estimate), 22,000 ceiling | 9,033 after synthesis | flow at b5a3647 |
| utilization per lane | 52% | 46.7% placed, before clock tree and repair | flow at b5a3647 |
| channels between lanes | at most 40 um | 30 um | floorplan |
| static IR drop | 2.0% lane, 1.0% top | not yet run | |
| setup and hold with extracted parasitics, all corners | no negative slack | not yet run | |
| DRC, LVS | clean | not yet run | |
| kit update ECO | no banned instance, 85% of instances kept | not started | |

## Using it

The test command of every landing is

    make ci

It regenerates and compares the bench cases, runs `signoff` on function (lock, design,
bench and mutants) at both levels, synthesizes and places the lane, holds the placed
lane to the flow gate and the floorplan and scan targets, proves the placed lane
netlist equal to its RTL, and runs `signoff run --early` on both levels. It prints one
line per step and a closing `N passed, N failed`. `make help` lists the other targets;
`flow/flow.mk` holds the layout stages.

Required tools: the machine's `signoff` command (the project's sign-off), the
synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD, Yosys, Verilator, KLayout and Python 3
with NumPy. The IHP SG13G2 kit is read from `$PDK_ROOT` and the flow's platform files
from `$FLOW_HOME`; nothing of either is copied here.

## Where things are

| folder | contents |
| --- | --- |
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/cases/` | self-checking testbench and the model's generated cases |
| `model/` | bit-exact reference model and double-precision reference |
| `constraints/` | SDC by level and mode |
| `flow/`, `tools/` | layout stages and the tool-specific scripts |
| `signoff/`, `designs/` | sign-off configurations and design descriptions |
| `scripts/` | the project's own checks |
| `runs/` | run table and records |
