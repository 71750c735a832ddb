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

**Status: revision 1.3, a metal-only fix of the top on release 1.2's base layers, signed
off; release 1.3 is 090cd2f, release 1.2 (the tape-out base) is e803a00, 1.1 is dfb07a7
and 1.0 is a024545.**
Revision 1.3 adds two register changes to release 1.2: `REVISION` (0x05) reads 0x0103, and
`DROPPED` holds at 0xFFFF instead of wrapping. The RTL, model and bench changes are patches
in `eco/revision_1.3` that the build applies to a copy of release 1.2's sources, and the
layout change is a patch of 28 spare cells of the top, wired and rerouted by the metal-only
fix stage with no cell added, removed, moved or resized. Only the Metal2 to Metal5 and Via1
to Via4 masks change; the lane is release 1.2's. One `make signoff SIGNOFF_ARGS=--record`
from a clean checkout of 27b234e rebuilt release 1.2's lane and top (equal to the committed
checksums of its routed DEF and GDS), applied the fix and gave SIGNOFF PASS at `arf_lane`
(29 checks), at the base `arf_top` (30) and at the fixed top, `arf_top_metal_fix` (31, with
its base layers, pins, pin order and outline frozen against release 1.2). The kit's extra
DRC rules passed on the lane and the fixed top, every own check passed and hand-off set 1.3
was written (run records, *Metal-only revision 1.3*). `signoff run --release` on the
record commit, 090cd2f, gave SIGNOFF PASS at `arf_lane` (30) and `arf_top_metal_fix` (32). Nothing is pending
in `signoff/`.

## Releases

| release | commit | what it is | kit | rebuild |
| --- | --- | --- | --- | --- |
| 1.0 | a024545 | frozen design, signed off, and its kit-update ECO, signed off | installed kit (frozen), new release (ECO) | `git checkout a024545`, then `make signoff` (frozen and ECO, both levels) |
| 1.1 | dfb07a7 | revision 1.1, power recovery, built natively, signed off | new release | `git checkout dfb07a7`, then `make signoff` |
| 1.2 | e803a00 | revision 1.2, tape-out base with spare islands, signed off with the kit's extra DRC rules | new release | `git checkout e803a00`, then `make signoff` |
| 1.3 | 090cd2f | revision 1.3, `REVISION` and a saturating `DROPPED` by a metal-only fix of 1.2's top, signed off against 1.2 | new release | `git checkout 090cd2f`, then `make signoff` (rebuilds 1.2 and applies the fix) |

## Targets and results

Slow corner (slow_1p08V_125C) with extracted parasitics unless stated; hold is the worst
over the slow, typical and fast corners. Revision 1.3's figures are from the sign-off
reports and own checks of the clean run at 27b234e, and revision 1.2's from its clean run
at 9f70d39. The lane of 1.3 is release 1.2's, and its figures are the same in both runs.

| target | specification | `arf_lane` (1.2 and 1.3) | 1.3 `arf_top` | 1.2 `arf_top` |
| --- | --- | --- | --- | --- |
| function | specification and interface | as 1.2 | `REVISION` reads 0x0103, `DROPPED` holds at 0xFFFF | `DROPPED` wraps, 0x05 reads 0 |
| cells added, removed, moved, resized against 1.2 (metal-only fix) | 0 each | 0 (unchanged) | 0, 0, 0, 0; 28 spares wired, 71 nets rerouted | |
| base layers, pins, pin order, outline against 1.2 | unchanged | unchanged (checksums) | frozen check 4 of 4 passed | |
| masks changed | interconnect and vias only | none | Metal2 to Metal5, Via1 to Via4 | |
| power, workload run, typical | at most 21.0 mW a lane and 102.0 mW for the block | 20.68 mW | 101.38 mW | 101.38 mW |
| core clock, setup | 8.695 ns, 260 ps uncertainty, 5% OCV | +0.879 ns | +1.730 ns | +1.731 ns |
| hold, every mode and corner | 50 ps uncertainty; at least +0.030 ns at the fast corner (reserve for metal-only fixes) | +0.061 ns (fast) | +0.088 ns (fast); new paths +0.409 ns or more | +0.088 ns (fast) |
| hold buffers (record, not a target) | | 643 (5,910 um2) | 1,562 (14,405 um2) | the same |
| scan shift, setup | 40 ns | +13.384 ns | +4.499 ns | +4.499 ns |
| flat timing, top with its lanes (own check) | no negative slack; hold at least +0.030 ns | | setup +0.674 ns, hold +0.068 ns (fast) | the same |
| spare cells (own check) | at least 1% of the standard-cell area, every register within 250 um of an island | 24 islands, 1.27%, 4,281 registers within reach | 55 islands, 4.25%, 28 spares in use | 55 islands, 4.25% |
| throughput | at most 4.0 cycles a beat | 4.0 (bench) | 4.0 (bench) | 4.0 |
| die area (outline) | at most 1,380,000 and 10,000,000 um2 | 1,346,400 (1,530 x 880 um) | 9,734,400 (6,240 x 1,560 um) | the same |
| cells after synthesis | estimate 18,000 and 11,000; ceiling 36,000 and 22,000 | 31,928 | 8,901 (the 1.3 RTL) | 8,870 |
| utilization, routed | lane 52% within 3 points with spares; at most 54.0% without (specification, Floorplan) | 54.5% (53.9% without spares) | | |
| channels between lanes | at most 40 um | | 30 um | the same |
| static IR drop | 2.0% lane, 1.0% top, 3% together | 0.116% | 0.126%, fed at the TopMetal2 crossings (0.241% together) | 0.126% |
| current density, supply wires and vias at the fast corner (own check) | within the technology LEF's DC limits | worst 0.33 of the limit (Metal1) | worst 0.29 (Metal1) | 0.29 (Metal1) |
| clock skew, insertion delay (sign-off, every register) | | 0.494 ns, 1.525 ns | 1.402 ns, 3.065 ns | 1.403 ns, 3.063 ns |
| clock skew, insertion delay of the functional registers alone, slow / fast (own table) | | 0.158 / 0.108 ns, 1.603 / 0.737 ns mean | 0.684 / 0.170 ns, 3.221 / 1.404 ns mean | not measured |
| DRC with the kit's extra rules, LVS, antennas | clean | clean | clean | clean (at 1.2) |
| strict antenna deck on the top's GDS (own check) | no marker | | 0 markers | 0 markers |
| equivalence of the routed netlist with the RTL (own check) | proved | proved | proved against the 1.3 RTL | proved against 1.2's |
| scan shift through every chain (own check) | all 11 chains | 2,141 and 2,140 flops | 2,001, 2,000 and 138 flops | the same |
| routing layers | lane Metal1 to Metal5, top to TopMetal1 | Metal2 to Metal5 | to TopMetal1 | the same |
| mutants caught | 85% of 30, 70% of 20 in control | 30/30, 20/20 | 27/30, 15/20 | 27/30, 15/20 |
| coverage | 90% of lines and branches | 99.8%, 99.5% | 99.9%, 99.5% | 99.9%, 99.5% |
| banned cells (own check) | none in any netlist | 0 | 0 | 0 |
| pin order, outline, supply straps against release 1.0 (own check) | identical | 502 pins, outline and 32 straps identical | 322 pins, outline and 412 straps identical | the same |

Not run: the kit's density rules. The top's IR figure feeds it at the crossings of the
chip's TopMetal2 grid that the block assumes (*Azimuth reconstruction filter bank:
integration notes*, Supply feed from TopMetal2), and the lane's at its own TopMetal1 pins.
The top's functional registers spread over 0.684 ns at the slow corner, of which about
0.15 ns comes from the leaves that spare flops joined after the tree was built; the table
is printed, not bounded. A top spare flop on its island's clock buffer sees its clock up
to 1.21 ns after the registers' mean. The block's power keeps 0.6% of headroom, of which
the spares' clocks and the clock shift buffers take 2.55 mW. A write to `REVISION` that
started an empty control transfer would not be seen at the ports, and `BLOCKS` wrapping is
shown by a bench of the counters alone. A metal-only fix of a lane also needs the top's
wires over that lane rerouted; only the top's fix and a lane trial have been run. The
current density check judges cell-pin segments at the least width, so its worst ratios
are pessimistic. The layout pictures are revision 1.2's; the fix changes 71 nets and
no cell. `runs/` records each run that decided something.

## Using it

The test command of every landing is

    make ci

It regenerates and compares the bench cases, runs `signoff` on function (lock, design,
bench, coverage and mutants) at both levels and the four-state check, synthesizes and
places the lane, holds the placed lane to the flow gate and the floorplan and scan
targets, proves the placed lane netlist equal to its RTL, and runs `signoff run
--early` on both levels. It prints one line per step and a closing `N passed, N failed`; it also runs revision
1.3's bench on its patched copy and the counters' own bench. `make signoff` rebuilds
release 1.2's lane and top to GDS on the new kit release and checks them against their
committed checksums, applies revision 1.3's patches and the metal-only fix of the top, runs
the whole sign-off on the lane, the base top and the fixed top, then the project's own
checks on the lane and the fixed top (scan shift, four-state, flat timing, equivalence,
floorplan, spare and scan targets, clock arrivals of the functional registers, IR of both
levels together, strict antenna deck, mask list, counters' bench, banned cells, the match
with release 1.0, current density), runs the kit's extra DRC rules on the lane and the
fixed top, and writes hand-off set 1.3 (60 minutes on 8 threads at 27b234e).
`make revision-top` runs the fix stage alone and `make signoff-revision` signs it off.
`make handoff` writes the hand-off set alone, and `make help` lists the other targets;
`flow/flow.mk` and `flow/revision.mk` hold the stages.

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
| `flow/`, `tools/` | the new kit release, layout stages, hand-off rules and the tool-specific scripts |
| `signoff/`, `designs/` | sign-off configurations (signed off, idle power, the top's feed points) and design descriptions |
| `tests/fixtures/` | release 1.0's pin order, outline and straps, for the match check |
| `scripts/` | the project's own checks |
| `runs/` | run table and records |
