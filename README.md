# cabanatuan-arf: azimuth reconstruction filter bank

The four-channel azimuth reconstruction filter bank of a high-resolution wide-swath SAR
on-board processor. Four along-track channels each deliver a 512-bin azimuth spectrum
undersampled at the PRF. For every Doppler bin of every 8-gate range block the block
builds the 4x4 complex matrix of channel transfer functions over four PRF segments,
inverts it by Gauss-Jordan elimination with diagonal loading, and applies the inverse
to each gate's channel samples, giving the unambiguous spectrum at f, f+PRF, f+2PRF and
f+3PRF. It is built in IHP SG13G2 as a top, `arf_top`, with four hardened lane
partitions, `arf_lane`, and 17 SRAMs. The main line is revision 3.0 in progress, the 16-gate
derivative of release 2.0 (the 130 MHz grade), configured as `arf_lane_16gate` and
`arf_top_16gate`. Release 2.0 rebuilds from 025fdda, and releases 1.0 to 1.3 (the 115 MHz
part) from their own commits.

![Routed top: four lanes west to east between the north and south calibration banks](doc/images/arf_top_routed.png)

**Status: revision 2.0, the 130 MHz grade (core clock 7.692 ns), gives SIGNOFF PASS at
`arf_lane_130` and `arf_top_130` and is not signed off as a whole: one own target is open.**
One `make signoff SIGNOFF_ARGS=--record` from a clean checkout of c62a249 rebuilt both levels
to GDS and gave SIGNOFF PASS at `arf_lane_130` (29 checks), `arf_top_130` (30) and the lane's
metal-only trial, `arf_lane_130_metal_fix` (30, frozen against the routed lane). The kit's
extra DRC rules passed on both levels, and every own check passed but one: at the top, 2
of the 70 spare flops see their clock at the fast corner 0.4 and 0.1 ps outside the range
of the functional registers within 250 um of them. It stands in `signoff/pending` after
four attempts (run records, *The 130 MHz grade*). `signoff run --release` on the record
commit, 025fdda, gave SIGNOFF PASS at `arf_lane_130` (30) and `arf_top_130` (31). Release 2.0 is 025fdda; release 1.3 (the 115
MHz part) stays 090cd2f.
The grade has release 1.3's function, register interface and `REVISION` value (0x0103),
outline, pins, straps and SRAMs; its RTL differs in the solver multiplier's sum stage (no
added register), in `REVISION` coming from kept tie pairs that a metal-only fix can flip
bit by bit, and in an assertion on writes to addresses without a writable register.

## Releases

| release | commit | what it is | kit | rebuild |
| --- | --- | --- | --- | --- |
| 1.0 | a024545 | frozen design, signed off, and its kit-update ECO, signed off | installed kit (frozen), new release (ECO) | `git checkout a024545`, then `make signoff` (frozen and ECO, both levels) |
| 1.1 | dfb07a7 | revision 1.1, power recovery, built natively, signed off | new release | `git checkout dfb07a7`, then `make signoff` |
| 1.2 | e803a00 | revision 1.2, tape-out base with spare islands, signed off with the kit's extra DRC rules | new release | `git checkout e803a00`, then `make signoff` |
| 1.3 | 090cd2f | revision 1.3, `REVISION` and a saturating `DROPPED` by a metal-only fix of 1.2's top, signed off against 1.2; the 115 MHz part | new release | `git checkout 090cd2f`, then `make signoff` (rebuilds 1.2 and applies the fix) |
| 2.0 | 025fdda | revision 2.0, the 130 MHz grade of 1.3's function, built anew; SIGNOFF PASS at both levels, one own target pending | new release | `git checkout 025fdda`, then `make signoff` |

## Targets and results

Slow corner (slow_1p08V_125C) with extracted parasitics unless stated; hold is the worst
over the slow, typical and fast corners. Revision 2.0's figures are from the sign-off
reports and own checks of the clean run at c62a249, and release 1.3's from its clean run at
27b234e (its lane is release 1.2's).

| target | specification (revision 2.0) | 1.3 `arf_lane` | 1.3 `arf_top` | 2.0 `arf_lane` | 2.0 `arf_top` |
| --- | --- | --- | --- | --- | --- |
| core clock, setup in every mode | 7.692 ns (8.695 in 1.3), 260 ps uncertainty, 5% OCV | +0.879 ns | +1.730 ns | +0.687 ns | +0.976 ns |
| hold, every mode and corner | 50 ps uncertainty; at least +0.030 ns at the fast corner (reserve for metal-only fixes) | +0.061 ns | +0.088 ns | +0.069 ns | +0.046 ns |
| scan shift, setup | 40 ns | +13.384 ns | +4.499 ns | +13.843 ns | +3.859 ns |
| flat timing, top with its lanes (own check) | no negative setup slack; hold at least +0.030 ns | | setup +0.674, hold +0.068 ns | | setup +0.442, hold +0.054 ns |
| power, workload run, typical | at most 24.0 mW a lane and 118.0 mW for the block (21.0 and 102.0 in 1.3) | 20.68 mW | 101.38 mW | 22.91 mW | 110.80 mW |
| throughput | at most 4.0 cycles a beat | 4.0 | 4.0 | 4.0 | 4.0 |
| utilization, routed | lane at most 55.0% with spares (52% within 3 points) | 54.5% (53.9% without spares) | | 54.5% (53.9% without spares) | |
| functional registers' skew, slow / fast (own table) | at most 0.20 ns (lane) and 0.40 ns (top) at slow; the check fails above | 0.158 / 0.108 ns | 0.684 / 0.170 ns | 0.168 / 0.069 ns | 0.211 / 0.144 ns |
| functional registers' mean insertion delay, slow / fast | | 1.603 / 0.737 ns | 3.221 / 1.404 ns | 1.537 / 0.655 ns | 2.921 / 1.244 ns |
| spare flops' clocks (own check) | on functional leaves only; fast-corner arrival within the range of the functional registers within 250 um | not checked | 74 on island buffers, up to +1.21 ns | 48 of 48 on functional leaves, all in range | 70 of 70 on functional leaves, 2 outside by 0.4 and 0.1 ps (pending) |
| spare cells (own check) | at least 1% of the standard-cell area, every register within 250 um of an island | 24 islands, 1.27% | 55 islands, 4.25% | 24 islands, 1.25% | 35 islands, 2.54% |
| clock skew, insertion delay (sign-off, every register) | | 0.494, 1.525 ns | 1.402, 3.065 ns | 0.349, 1.469 ns | 0.387, 2.761 ns |
| cells after synthesis | ceiling 36,000 and 22,000 | 31,928 | 8,901 | 32,118 | 8,962 |
| die area (outline) | release 1.0's, 1,530 x 880 and 6,240 x 1,560 um | 1,346,400 um2 | 9,734,400 um2 | 1,346,400 um2 | 9,734,400 um2 |
| pin order, outline, supply straps against release 1.0 (own check) | identical | 502 pins, 32 straps | 322 pins, 412 straps | 502 pins, 32 straps identical | 322 pins, 412 straps identical |
| static IR drop | 2.0% lane, 1.0% top, 3% together | 0.116% | 0.126% (0.241% together) | 0.114% | 0.155% (0.268% together) |
| current density, supply wires and vias at the fast corner (own check) | within the technology LEF's DC limits | 0.33 of the limit | 0.29 | 0.40 of the limit (Metal1) | 0.67 (Metal1) |
| DRC with the kit's extra rules, LVS, antennas | clean | clean | clean | clean | clean |
| strict antenna deck on the top's GDS (own check) | no marker | | 0 markers | | 0 markers |
| equivalence of each routed level with the RTL (own check) | proved | proved | proved | proved | proved |
| scan shift through every chain (own check) | all 11 chains | 2,141 and 2,140 flops | 2,001, 2,000 and 138 | 2,141 and 2,140 flops | 2,001, 2,000 and 138 |
| mutants caught | 85% of 30, 70% of 20 in control | 30/30, 20/20 | 27/30, 15/20 | 30/30, 20/20 | 27/30, 15/20 |
| coverage | 90% of lines and branches | 99.8%, 99.5% | 99.9%, 99.5% | 99.8%, 99.5% | 99.9%, 99.5% |
| banned cells (own check) | none in any netlist | 0 | 0 | 0 | 0 |
| channels between lanes, routing layers | at most 40 um; lane Metal1 to Metal5, top to TopMetal1 | Metal2 to Metal5 | 30 um, to TopMetal1 | Metal2 to Metal5 | 30 um, to TopMetal1 |

Not run: the kit's density rules. The top's IR figure feeds it at the crossings of the
chip's TopMetal2 grid that the block assumes (*Azimuth reconstruction filter bank:
integration notes*, Supply feed from TopMetal2), and the lane's at its own TopMetal1 pins.
Two of the top's spare flops miss the fast-corner arrival rule by under half a picosecond,
since every leaf within their reach is full or would put them outside; a fix that puts one
of them in place of a register should check that register's hold. About three quarters of
the spare flops share a gated leaf, so a fix that replaces a free-running register with
one of them also moves its clock pin. The sign-off power and IR figures of the lane rest on
the lane's own run, and the block's on the lanes' figures given to the top. The current
density check judges cell-pin segments at the least width, so its worst ratios are
pessimistic. A lane's metal-only fix also needs the top's wires over that lane rerouted.
`runs/` records each run that decided something.

## Using it

The test command of every landing is

    make ci

It regenerates and compares the bench cases, runs `signoff` on function (lock, design,
bench, coverage and mutants) at both levels, the counters' own bench and the four-state
check, synthesizes and places the lane at 7.692 ns, holds the placed lane to the flow gate
and the floorplan and scan targets, proves the placed lane netlist equal to its RTL, and
runs `signoff run --early` on both levels. It prints one line per step and a closing
`N passed, N failed`. `make signoff` rebuilds both levels to GDS on the new kit release,
runs the whole sign-off on `arf_lane_130` and `arf_top_130`, then the project's own checks
(scan shift, four-state, flat timing, equivalence, floorplan, spare and scan targets, clock
table of the functional registers and the spare flops, IR of both levels together, strict
antenna deck, counters' bench, banned cells, the match with release 1.0, current density),
signs off the lane's metal-only trial (`eco/trial_patch.txt`) against the routed lane, runs
the kit's extra DRC rules on both levels, and writes hand-off set 2.0 (about an hour on 8
threads at c62a249). `make signoff-metal-fix` runs the trial alone. `make handoff` writes the
hand-off set alone, and `make help` lists the other targets; `flow/flow.mk` holds the
stages.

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
| `rtl/` | SystemVerilog, one module per file, and the tie cells' simulation views |
| `eco/` | the lane's metal-only trial patch and the kit-update ECO's check of release 1.0 |
| `tb/`, `tests/cases/` | self-checking testbench, scan and four-state benches, the model's generated cases |
| `model/` | bit-exact reference model and double-precision reference |
| `constraints/` | SDC by level and mode |
| `flow/`, `tools/` | the new kit release, layout stages, hand-off rules and the tool-specific scripts |
| `signoff/`, `designs/` | sign-off configurations (the grade's levels, their DRC runs, the lane's metal-only trial, the top's feed points), the pending list and design descriptions |
| `tests/fixtures/` | release 1.0's pin order, outline and straps, for the match check |
| `scripts/` | the project's own checks |
| `runs/` | run table and records |
