# cabanatuan-arf: azimuth reconstruction filter bank

The four-channel azimuth reconstruction filter bank of a high-resolution wide-swath SAR
on-board processor. Four along-track channels each deliver a 512-bin azimuth spectrum
undersampled at the PRF. For every Doppler bin of every 8-gate range block the block
builds the 4x4 complex matrix of channel transfer functions over four PRF segments,
inverts it by Gauss-Jordan elimination with diagonal loading, and applies the inverse
to each gate's channel samples, giving the unambiguous spectrum at f, f+PRF, f+2PRF and
f+3PRF. It is built in IHP SG13G2 at 115 MHz as a top, `arf_top`, with four hardened
lane partitions, `arf_lane`, and 17 SRAMs.

![Routed top: four lanes west to east between the north and south calibration banks](doc/images/arf_top_routed.png)

**Status: frozen design signed off.** One `make signoff` from a clean checkout of
039ffd8 gave SIGNOFF PASS at both levels, and the project's own checks passed.
The kit-update ECO is not started. RTL freeze is at bed8969: since then an RTL change
needs a reason from a report, a review or a failing test, named in its commit message.

## Targets and results

Slow corner (slow_1p08V_125C) with extracted parasitics unless stated; hold is the
worst over the slow, typical and fast corners. Figures are from the sign-off reports of
the clean run at 039ffd8 unless another commit is named.

| target | specification | `arf_lane` | `arf_top` |
| --- | --- | --- | --- |
| core clock, setup | 8.695 ns, 260 ps uncertainty, 5% OCV | +0.988 ns | +1.320 ns |
| hold, every mode and corner | 50 ps uncertainty | +0.072 ns (fast) | +0.080 ns (fast) |
| scan shift, setup | 40 ns | +13.87 ns | +3.71 ns |
| flat timing, top with its lanes (own check) | no negative slack | | setup +0.719 ns, hold +0.070 ns (fast) |
| throughput | at most 4.0 cycles a beat | 4.0 (bench) | 4.0 (bench) |
| cells after synthesis | estimate 18,000 and 11,000; ceiling 36,000 and 22,000 | 32,323 | 9,024 |
| utilization | 52% per partition | 53.3% | |
| channels between lanes | at most 40 um | | 30 um |
| static IR drop | 2.0% lane, 1.0% top, 3% together | 0.086% | 0.194% (0.28% together) |
| power, workload run, typical | | 21.7 mW | 106.7 mW |
| DRC (main rules), LVS, antennas | clean | clean | clean |
| equivalence of the routed netlist with the RTL (own check) | proved | proved | proved |
| scan shift through every chain (own check) | all 11 chains | 2,140 and 2,139 flops | 1,996, 1,996 and 138 flops |
| routing layers | lane Metal1 to Metal5, top to TopMetal1 | Metal2 to Metal5 | to TopMetal1 |
| mutants caught | 85% of 30, 70% of 20 in control | 30/30, 19/20 | 27/30, 16/20 |
| coverage | 90% of lines and branches | 99.8%, 99.5% | 99.9%, 99.6% |
| kit update ECO | no banned instance, 85% of instances kept | not started | not started |

The lane is 1.8 times its cell estimate; `runs/` records why and how the floorplan was
derived again from it. Not run: the kit's extra DRC rules (allowed off over 10,000
cells), density, and the stricter antenna deck on the top's GDS.

## Using it

The test command of every landing is

    make ci

It regenerates and compares the bench cases, runs `signoff` on function (lock, design,
bench, coverage and mutants) at both levels and the four-state check, synthesizes and
places the lane, holds the placed lane to the flow gate and the floorplan and scan
targets, proves the placed lane netlist equal to its RTL, and runs `signoff run
--early` on both levels. It prints one line per step and a closing `N passed, N
failed`. `make signoff` builds both levels to GDS and the hand-off views, runs the whole
sign-off on each and then the project's own checks (about 70 minutes on 8 threads).
`make help` lists the other targets, and `flow/flow.mk` holds the layout stages.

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
| `tb/`, `tests/cases/` | self-checking testbench, scan and four-state benches, the model's generated cases |
| `model/` | bit-exact reference model and double-precision reference |
| `constraints/` | SDC by level and mode |
| `flow/`, `tools/` | layout stages and the tool-specific scripts |
| `signoff/`, `designs/` | sign-off configurations and design descriptions |
| `scripts/` | the project's own checks |
| `runs/` | run table and records |
