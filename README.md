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

**Status: revision 1.1 signed off on the new kit release; release 1.1 is dfb07a7, release
1.0 is a024545.**
Revision 1.1 is the block of release 1.0 at lower power, built from its RTL on the kit
release that bans delay cells and drive-1 buffers and inverters and adds 12% to the
Metal2 to Metal5 capacitance. It drops into the chip in place of release 1.0: the same
function, clocks, modes, port budgets, outline, pin order, supply straps and SRAMs. One
`make signoff SIGNOFF_ARGS=--record` from a clean checkout of af2038d rebuilt both levels
to GDS and gave SIGNOFF PASS at `arf_lane` (29 checks) and `arf_top` (30), with both power
goals met; every own check passed and the hand-off set was written. dfb07a7 records those
figures, and `signoff run --release` on it gave SIGNOFF PASS at both levels (run records,
*Clean sign-off and release of revision 1.1*). Nothing is pending in `signoff/`. The RTL
freeze of revision 1.1 is at 38e5c23: its only changes from release 1.0 are clock gates
(*Azimuth reconstruction filter bank: specification*, Power).

## Releases

| release | commit | what it is | kit | rebuild |
| --- | --- | --- | --- | --- |
| 1.0 | a024545 | frozen design, signed off, and its kit-update ECO, signed off | installed kit (frozen), new release (ECO) | `git checkout a024545`, then `make signoff` (frozen and ECO, both levels) |
| 1.1 | dfb07a7 | revision 1.1, power recovery, built natively, signed off | new release | `git checkout dfb07a7`, then `make signoff` |

## Targets and results

Slow corner (slow_1p08V_125C) with extracted parasitics unless stated; hold is the worst
over the slow, typical and fast corners. Revision 1.1's figures are from the sign-off
reports and own checks of the clean run at af2038d. Release 1.0's are those of its ECO,
under the new kit release, from the clean run at aaa7eb6.

| target | specification | 1.1 `arf_lane` | 1.1 `arf_top` | 1.0 ECO: `arf_lane` / `arf_top` |
| --- | --- | --- | --- | --- |
| power, workload run, typical | at most 21.0 mW a lane and 102.0 mW for the block | 20.29 mW | 98.45 mW (own cells 17.29) | 23.31 mW / 114.12 mW |
| idle power, end of the workload run (record, not a goal) | | 7.20 mW | 35.49 mW | 11.51 mW / 56.94 mW |
| core clock, setup | 8.695 ns, 260 ps uncertainty, 5% OCV | +0.620 ns | +1.310 ns | +0.760 ns / +1.310 ns |
| hold, every mode and corner | 50 ps uncertainty | +0.077 ns (fast) | +0.074 ns (fast) | +0.078 ns / +0.085 ns |
| scan shift, setup | 40 ns | +13.125 ns | +3.599 ns | +13.401 ns / +4.507 ns |
| flat timing, top with its lanes (own check) | no negative slack | | setup +0.376 ns, hold +0.064 ns (fast) | setup +0.506 ns, hold +0.091 ns (fast) |
| throughput | at most 4.0 cycles a beat | 4.0 (bench) | 4.0 (bench) | 4.0 |
| die area (outline) | at most 1,380,000 and 10,000,000 um2 | 1,346,400 (1,530 x 880 um) | 9,734,400 (6,240 x 1,560 um) | the same |
| cells after synthesis | estimate 18,000 and 11,000; ceiling 36,000 and 22,000 | 31,928 | 8,870 | 32,323 / 9,024 |
| utilization, routed | 52% per partition (lane band 52 +/- 3, specification, Floorplan) | 54.6% | | 54.2% |
| channels between lanes | at most 40 um | | 30 um | the same |
| static IR drop | 2.0% lane, 1.0% top, 3% together | 0.118% | 0.132%, fed at the TopMetal2 crossings (0.25% together) | 0.096% / 0.208%, fed at TopMetal1 pins |
| current density, supply wires and vias at the fast corner (own check) | within the technology LEF's DC limits | worst 0.33 of the limit (Metal1) | worst 0.51 (Metal1) | not checked |
| clock skew, insertion delay | | 0.115 ns, 1.527 ns | 0.337 ns, 2.663 ns | 0.109 ns, 1.522 ns / 0.302 ns, 2.721 ns |
| DRC (main rules), LVS, antennas | clean | clean | clean | clean / clean |
| strict antenna deck on the top's GDS (own check) | no marker | | 0 markers | 0 markers |
| equivalence of the routed netlist with the RTL (own check) | proved | proved | proved | proved / proved |
| scan shift through every chain (own check) | all 11 chains | 2,141 and 2,140 flops | 2,001, 2,000 and 138 flops | all 11 chains |
| routing layers | lane Metal1 to Metal5, top to TopMetal1 | Metal2 to Metal5 | to TopMetal1 | the same |
| mutants caught | 85% of 30, 70% of 20 in control | 30/30, 20/20 | 27/30, 15/20 | 30/30, 19/20 / 27/30, 17/20 |
| coverage | 90% of lines and branches | 99.8%, 99.5% | 99.9%, 99.5% | 99.8%, 99.5% / 99.9%, 99.6% |
| banned cells (own check) | none in any netlist | 0 | 0 | 0 / 0 |
| pin order, outline, supply straps against release 1.0 (own check) | identical | 502 pins, outline and 32 straps identical | 322 pins, outline and 412 straps identical | |

Not run: the kit's extra DRC rules (allowed off over 10,000 cells) and density. The top's
IR figure feeds it at the crossings of the chip's TopMetal2 grid that the block assumes
(*Azimuth reconstruction filter bank: integration notes*, Supply feed from TopMetal2), and the lane's at its own TopMetal1 pins.
The lane's routed utilization is 54.6%, over the first band of 2 points and within the 3
points that its budget in the specification allows: without delay cells its hold buffers
are drive-2 buffers, and the input captures behind the new gates need more of them. The
current density check judges cell-pin segments at the least width, so its worst ratios are
pessimistic. The top's control mutants fell from 17/20 to 15/20 (the bar is 14), since the
mutants are drawn anew from the changed RTL; the survivors are listed in the sign-off
report. `runs/` records each run that decided something, and the power record,
*Power recovery (revision 1.1)*, has the breakdown before and after.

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
flat timing, equivalence, floorplan and scan targets, IR of both levels together, strict
antenna deck, banned cells, the match with release 1.0, current density), and writes the
hand-off set (25 minutes on 8 threads at af2038d). `make handoff` writes the hand-off set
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
