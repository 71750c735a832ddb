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

**Status: revision 1.2, the tape-out base, signed off on the new kit release; release 1.2
is e803a00, release 1.1 is dfb07a7 and release 1.0 is a024545.**
Revision 1.2 is revision 1.1 made into a base for metal-only fixes, with the same RTL
(freeze at 38e5c23): spare islands at both levels (24 in the lane, 55 in the top, every
register within 250 um of one), hold repaired at its cause with a reserve of 0.030 ns at
the fast corner, the lane back inside its band, and the kit's extra DRC rules run at both
levels. It drops into the chip in place of release 1.1: the same function, clocks, modes,
port budgets, outline, pin order, supply straps and SRAMs. One `make signoff
SIGNOFF_ARGS=--record` from a clean checkout of 9f70d39 rebuilt both levels to GDS and gave
SIGNOFF PASS at `arf_lane` (29 checks) and `arf_top` (30), the extra DRC rules passed at
both levels, every own check passed and the hand-off set was written (run records,
*Tape-out base (revision 1.2)*). A scripted metal-only fix moved a register bit and a
gate of the lane onto spares and passed its own sign-off with the base layers frozen.
e803a00 records those figures, and `signoff run --release` on it gave SIGNOFF PASS at both
levels (the release leaves the extra DRC rules out, which the clean run ran on the same
GDS). Nothing is pending in `signoff/`.

## Releases

| release | commit | what it is | kit | rebuild |
| --- | --- | --- | --- | --- |
| 1.0 | a024545 | frozen design, signed off, and its kit-update ECO, signed off | installed kit (frozen), new release (ECO) | `git checkout a024545`, then `make signoff` (frozen and ECO, both levels) |
| 1.1 | dfb07a7 | revision 1.1, power recovery, built natively, signed off | new release | `git checkout dfb07a7`, then `make signoff` |
| 1.2 | e803a00 | revision 1.2, tape-out base with spare islands, signed off with the kit's extra DRC rules | new release | `git checkout e803a00`, then `make signoff` |

## Targets and results

Slow corner (slow_1p08V_125C) with extracted parasitics unless stated; hold is the worst
over the slow, typical and fast corners. Revision 1.2's figures are from the sign-off
reports and own checks of the clean run at 9f70d39, and revision 1.1's from its clean run
at af2038d.

| target | specification | 1.2 `arf_lane` | 1.2 `arf_top` | 1.1 `arf_lane` / `arf_top` |
| --- | --- | --- | --- | --- |
| power, workload run, typical | at most 21.0 mW a lane and 102.0 mW for the block | 20.68 mW | 101.38 mW | 20.29 mW / 98.45 mW |
| core clock, setup | 8.695 ns, 260 ps uncertainty, 5% OCV | +0.879 ns | +1.731 ns | +0.620 ns / +1.310 ns |
| hold, every mode and corner | 50 ps uncertainty; at least +0.030 ns at the fast corner (reserve for metal-only fixes) | +0.061 ns (fast) | +0.088 ns (fast) | +0.077 ns / +0.074 ns |
| hold buffers (record, not a target) | | 643 (5,910 um2) | 1,562 (14,405 um2) | 1,779 / 3,338 |
| scan shift, setup | 40 ns | +13.384 ns | +4.499 ns | +13.125 ns / +3.599 ns |
| flat timing, top with its lanes (own check) | no negative slack; hold at least +0.030 ns | | setup +0.674 ns, hold +0.068 ns (fast) | setup +0.376 ns, hold +0.064 ns |
| spare cells (own check) | at least 1% of the standard-cell area, every register within 250 um of an island | 24 islands, 1.27%, 4,281 registers within reach | 55 islands, 4.25%, 4,139 registers within reach | none |
| throughput | at most 4.0 cycles a beat | 4.0 (bench) | 4.0 (bench) | 4.0 |
| die area (outline) | at most 1,380,000 and 10,000,000 um2 | 1,346,400 (1,530 x 880 um) | 9,734,400 (6,240 x 1,560 um) | the same |
| cells after synthesis | estimate 18,000 and 11,000; ceiling 36,000 and 22,000 | 31,928 | 8,870 | the same |
| utilization, routed | lane 52% within 3 points with spares; at most 54.0% without (specification, Floorplan) | 54.5% (53.9% without spares) | | 54.6% |
| channels between lanes | at most 40 um | | 30 um | the same |
| static IR drop | 2.0% lane, 1.0% top, 3% together | 0.116% | 0.126%, fed at the TopMetal2 crossings (0.241% together) | 0.118% / 0.132% |
| current density, supply wires and vias at the fast corner (own check) | within the technology LEF's DC limits | worst 0.33 of the limit (Metal1) | worst 0.29 (Metal1) | 0.33 / 0.51 |
| clock skew, insertion delay | | 0.494 ns, 1.525 ns | 1.403 ns, 3.063 ns | 0.115 ns, 1.527 ns / 0.337 ns, 2.663 ns |
| DRC with the kit's extra rules, LVS, antennas | clean | clean | clean | main rules only / main rules only |
| strict antenna deck on the top's GDS (own check) | no marker | | 0 markers | 0 markers |
| equivalence of the routed netlist with the RTL (own check) | proved | proved | proved | proved / proved |
| scan shift through every chain (own check) | all 11 chains | 2,141 and 2,140 flops | 2,001, 2,000 and 138 flops | the same |
| routing layers | lane Metal1 to Metal5, top to TopMetal1 | Metal2 to Metal5 | to TopMetal1 | the same |
| mutants caught | 85% of 30, 70% of 20 in control | 30/30, 20/20 | 27/30, 15/20 | the same |
| coverage | 90% of lines and branches | 99.8%, 99.5% | 99.9%, 99.5% | the same |
| banned cells (own check) | none in any netlist | 0 | 0 | 0 / 0 |
| pin order, outline, supply straps against release 1.0 (own check) | identical | 502 pins, outline and 32 straps identical | 322 pins, outline and 412 straps identical | the same |

Not run: the kit's density rules. The top's IR figure feeds it at the crossings of the
chip's TopMetal2 grid that the block assumes (*Azimuth reconstruction filter bank:
integration notes*, Supply feed from TopMetal2), and the lane's at its own TopMetal1 pins.
The clock skew figures count the clock gates that are shifted on purpose at the ports and
the spare flops, and a top spare on its island's clock buffer far from the tree sees its
clock up to 1.16 ns late; a fix that uses one moves its clock pin to a nearby leaf. The
block's power keeps 0.6% of headroom. The metal-only fix was tried on the lane only, and a
lane fix also needs the top's wires over that lane rerouted. The current density check
judges cell-pin segments at the least width, so its worst ratios are pessimistic. `runs/`
records each run that decided something.

## Using it

The test command of every landing is

    make ci

It regenerates and compares the bench cases, runs `signoff` on function (lock, design,
bench, coverage and mutants) at both levels and the four-state check, synthesizes and
places the lane, holds the placed lane to the flow gate and the floorplan and scan
targets, proves the placed lane netlist equal to its RTL, and runs `signoff run
--early` on both levels. It prints one line per step and a closing `N passed, N
failed`. `make signoff` builds both levels to GDS on the new kit release, runs the whole
sign-off on both configurations and then the project's own checks (scan shift, four-state,
flat timing, equivalence, floorplan, spare and scan targets, IR of both levels together,
strict antenna deck, banned cells, the match with release 1.0, current density), runs the
kit's extra DRC rules on both levels, and writes the hand-off set (57 minutes on 8
threads at 9f70d39, most of it the extra DRC rules). `make metal-fix-lane` wires a
patch into the routed lane's spares, and `make signoff-metal-fix` signs it off against the
base. `make handoff` writes the hand-off set
alone, and `make help` lists the other targets; `flow/flow.mk` holds the stages.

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
