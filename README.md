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

**Status: frozen design and its ECO signed off; release 1.0 is a024545.**
One `make signoff` from a clean checkout of aaa7eb6 rebuilt both levels to GDS, frozen and after
the kit-update ECO, and gave SIGNOFF PASS on all four configurations (`arf_lane`,
`arf_top`, `arf_lane_eco`, `arf_top_eco`); the project's own checks passed and the
hand-off sets were written. a024545 records those figures, and `signoff run --release`
on it gave SIGNOFF PASS on all four configurations (run records, *Clean sign-off of the
frozen design and its ECO*, "Release runs"). From aaa7eb6 on, the frozen levels are
signed off on the kit's cell Liberty, which synthesis and the layout read too; before
it, sign-off had read an older copy of it. Nothing is pending in `signoff/`.
RTL freeze is at bed8969, and the ECO left the RTL as it is.

## Targets and results

Slow corner (slow_1p08V_125C) with extracted parasitics unless stated; hold is the
worst over the slow, typical and fast corners. Figures are from the sign-off reports of
the clean run at aaa7eb6, and the ECO's own targets from `eco/check_eco.py` in that run.
The ECO column is timed under the new kit release.

| target | specification | `arf_lane` | `arf_top` | ECO: `arf_lane` / `arf_top` |
| --- | --- | --- | --- | --- |
| core clock, setup | 8.695 ns, 260 ps uncertainty, 5% OCV | +0.801 ns | +1.267 ns | +0.760 ns / +1.310 ns |
| hold, every mode and corner | 50 ps uncertainty | +0.060 ns (fast) | +0.024 ns (fast) | +0.078 ns / +0.085 ns |
| scan shift, setup | 40 ns | +13.525 ns | +4.603 ns | +13.401 ns / +4.507 ns |
| flat timing, top with its lanes (own check) | no negative slack | | setup +0.707 ns, hold +0.023 ns (fast) | setup +0.506 ns, hold +0.091 ns (fast) |
| throughput | at most 4.0 cycles a beat | 4.0 (bench) | 4.0 (bench) | same RTL |
| die area (outline) | at most 1,380,000 and 10,000,000 um2 | 1,346,400 (1,530 x 880 um) | 9,734,400 (6,240 x 1,560 um) | unchanged |
| cells after synthesis | estimate 18,000 and 11,000; ceiling 36,000 and 22,000 | 32,323 | 9,024 | same netlist |
| utilization, routed | 52% per partition (lane band 52 +/- 2, ECO +/- 3) | 53.7% | | 54.2% |
| channels between lanes | at most 40 um | | 30 um | unchanged |
| static IR drop | 2.0% lane, 1.0% top, 3% together | 0.080% | 0.203% (0.28% together) | 0.096% / 0.208% |
| clock skew, insertion delay | | 0.111 ns, 1.519 ns | 0.299 ns, 2.753 ns | 0.109 ns, 1.522 ns / 0.302 ns, 2.721 ns |
| power, workload run, typical | | 22.7 mW | 111.1 mW | 23.3 mW / 114.1 mW |
| DRC (main rules), LVS, antennas | clean | clean | clean | clean / clean |
| strict antenna deck on the top's GDS (own check) | no marker | | 0 markers | 0 markers |
| equivalence of the routed netlist with the RTL (own check) | proved | proved | proved | proved / proved |
| scan shift through every chain (own check) | all 11 chains | 2,140 and 2,139 flops | 1,996, 1,996 and 138 flops | all 11 chains |
| routing layers | lane Metal1 to Metal5, top to TopMetal1 | Metal2 to Metal5 | to TopMetal1 | unchanged |
| mutants caught | 85% of 30, 70% of 20 in control | 30/30, 19/20 | 27/30, 17/20 | same RTL and bench |
| coverage | 90% of lines and branches | 99.8%, 99.5% | 99.9%, 99.6% | same RTL and bench |
| banned cells (own check) | none in any netlist | 1,262 | 344 | 0 / 0 |
| frozen instances kept in place on their masters (own check) | at least 85%, per level and block | | | 100% per level and block (fill left out) |

Not run: the kit's extra DRC rules (allowed off over 10,000 cells) and density. The IR
figures feed each level at all its TopMetal1 pin shapes, not at the chip's bumps. Flat
timing reads the lane's multiplier path 0.09 ns slower than the lane's sign-off (flat
+0.707 ns, lane +0.801 ns): the flow's extraction is the more pessimistic. Up to 122cc8f
the frozen sign-off read an older copy of the cell Liberty and gave the lane +1.107 ns;
the trace is in the run records, *Closure at the outline goals*, "Worst paths". The
top's hold at the fast corner, +0.024 ns in sign-off and +0.023 ns flat, is the thinnest
margin of the frozen design; the ECO top gives +0.085 ns there under the new kit
release. `runs/` records each run that decided something.

## Using it

The test command of every landing is

    make ci

It regenerates and compares the bench cases, runs `signoff` on function (lock, design,
bench, coverage and mutants) at both levels and the four-state check, synthesizes and
places the lane, holds the placed lane to the flow gate and the floorplan and scan
targets, proves the placed lane netlist equal to its RTL, and runs `signoff run
--early` on both levels. It prints one line per step and a closing `N passed, N
failed`. `make signoff` builds both levels to GDS, then the ECO of both, runs the whole
sign-off on the four configurations and then the project's own checks, and writes the
hand-off sets (91 minutes on 8 threads). `make handoff` writes the hand-off
sets alone, `make eco` the ECO, and `make help` lists the other targets; `flow/flow.mk`
and `eco/eco.mk` hold the stages.

Required tools: the machine's `signoff` command (the project's sign-off), the
synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD, OpenSTA, Yosys, Verilator, KLayout and
Python 3 with NumPy. The IHP SG13G2 kit is read from `$PDK_ROOT` and the flow's
platform files from `$FLOW_HOME`; nothing of either is copied here, and the new kit
release is written from them at build time.

## Where things are

| folder | contents |
| --- | --- |
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/cases/` | self-checking testbench, scan and four-state benches, the model's generated cases |
| `model/` | bit-exact reference model and double-precision reference |
| `constraints/` | SDC by level and mode |
| `flow/`, `tools/` | layout stages, hand-off rules and the tool-specific scripts |
| `eco/` | the new kit release, the ECO stage, its timing and its targets |
| `signoff/`, `designs/` | sign-off configurations (frozen and ECO) and design descriptions |
| `scripts/` | the project's own checks |
| `runs/` | run table and records |
