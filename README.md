# Sabalpalm-STB

Sabalpalm-STB is the coalescing write-combining store buffer that sits between a server core's store queue and its L1 data cache. Retired stores from two retire ports merge into 64-byte line entries, closed lines drain to eight L1 banks through a 4x8 crossbar, and store fences order the drain by epoch. The block is built in ASAP7 at 1.2 GHz as two levels: the top `stb_top` and the hardened slice `stb_slice`, placed four times, each slice with 32 line entries and thirteen `fakeregfile_32x46` macros (52 in all).

![Routed top level](doc/images/stb_top_layout.png)

The picture shows the routed and repaired top (run 46) with the four slice abstracts, east copies R0 and west copies MY, around the spine, the north band and its eight L1 bank pin groups. The darker boxes in the spine are the placement regions of the retire registers (south), the four slices' drain spine registers and the arbiter. M7 is drawn over the rest; the supply grid is left out.

## Status

Both levels are routed at 833 ps and streamed to GDS. The RTL was frozen at commit `581cfcc` and changed once since, at commit `5816949`, which adds the register bridge's flag for a request that falls during a repeated access and sets `CLOSE_THRESHOLD`'s reset value to 16 (see the specification's RTL freeze section). The slice, with its port budgets rebudgeted once from flat timing, passes its whole sign-off. The top of record is run 46, built from commit `691afd3` and clocked as the specification's Clocking section gives: the tree builder builds the top's own register tree, a trunk up the spine with one tap a slice pair and equal branches reaches the four slice clock pins within 3.3 ps, and the balance on the routed top adds a delay stage while hold out of the slices is negative at FF (one stage in run 46). Run 46 routes with no router violation, its flow report reads +2.8 ps setup and +5.2 ps hold in both the functional and the shift constraints, and flat timing meets in every mode and corner. CI judges the repaired top's functional and shift slack, and checks every M7 shape of the routed top against the 2,222 reserved tracks. The slice's whole sign-off with `--record` gives SIGNOFF PASS (26 checks), and the top's whole run of run 46 with `--record` gives SIGNOFF PASS (28 checks, gatesim, electrical, ir, lvs and drc included; `lock` not applicable in that folder, LOCK PASS in the checkout). `make signoff` ran as one job on commit `a6081f0` (run 46) and passed every part, and both whole runs repeated the recorded figures. drc passed on its default draw of 284 of the top's 1,419 windows and on a second draw (`--seed 2`) of 284 more; windows that no draw held were not checked. The mutants check of the top catches 29 of the 30 mutants of its default draw. The survivor, slice 3's drain spine valid stuck at 1, changes no output by reasoning, which the check's proof did not decide; a second draw (`--seed 2`) left one more (slice 1's idle tick phase after a reset, inside the stated close window), and the slice's own mutants check passes with four survivors in the entry control and the age matrix (see the run record *Top sign-off runs*, section *Run 46, checked again*). `signoff/pending` is empty. The repair after routing still takes back rounds whose edits do not route, and its outcome varies between close layouts; the cause is not found.

| area | state |
|---|---|
| specification, interface, review table | written (`doc/`) |
| protocol models | both pass; each review fault gives a counterexample (`make model-faults`) |
| RTL | frozen at `581cfcc`, changed once since at `5816949` (register bridge, threshold reset value), ENTRIES = 32, with the spine register on the drain buses |
| testbench | twelve runs, all passing; each reset run includes a reset in the hold phase of an acknowledged read and a write held across the reset, the conflict run four lines ready together in a nearly full slice, and the workload a spread stream of new partial lines and a stream of nine-cycle runs of new lines to each slice in turn; coverage and mutants pass at both levels and run in CI |
| slice layout | routed and streamed to GDS with 0 router violations |
| top layout | clock trunk to the slices, routed with 0 router violations, repaired after routing (timing, then slew, with the flow's cell list), M7 strap ends carried past their vias, streamed to GDS (run 46, from commit `691afd3`) |
| sign-off | slice: SIGNOFF PASS (26 checks, `--record`); top: SIGNOFF PASS (28 checks, `--record`, run 46), drc passing on its default draw of 284 windows; `make signoff` last run as one job on commit `a6081f0` (run 46), where every part passed; drc also on a second draw (`--seed 2`) |

## Targets and measured results

Slack, power and drop that rest on the typical-only SRAM Liberty, or on slice views made from it, are estimates (est.). Slice figures are from the slice's whole sign-off run with `--record` of 2026-12-26 (SIGNOFF PASS), on the slice rebuilt from commit `691afd3`. Top figures are from run 46, built from commit `691afd3`, its whole sign-off run of 2026-12-26 and its flat timing. The runs are listed in the run list (*Runs*), and described in the run records *Top runs 44 to 46: register bridge and threshold* and *Top sign-off runs* (section *Run 46*).

| target | limit | slice | top |
|---|---|---|---|
| setup slack at SS, func, 833 ps | at least 0 | +27.7 ps (est.) | +8.5 ps sign-off, +2.8 ps flow report (est.) |
| hold slack at FF | at least 0 | +5.4 ps (est.) | +2.9 ps sign-off, every mode (est.) |
| flat timing across both levels | closes in every mode and corner | | closes: func +2.8 ps setup at SS, +20.0 ps hold at SS and +5.2 ps at FF; shift +5.2 ps hold at FF; every path across a slice edge meets, worst +63.3 ps setup and +5.3 ps hold (est.) |
| top clock to the slices | trunk with symmetric taps, top tree balanced to the slices' insertion delay | | met: trunk with one tap a slice pair, slice pins at 166.7 to 170.0 ps in the clock check at SS; by the means the slices' registers lay 4.2 ps before the top's, and one delay stage for hold out of the slices leaves them 15.3 ps after; top registers at 332.7 to 380.8 ps, the line registers of banks 0 and 7 delayed on purpose |
| router violations | 0 | 0 | 0 |
| global route overflow | 0 | 0 after repair | 49,521 tracks (the detailed route ends clean) |
| slew limit (320 ps at SS) | no pin over | met | met at SS, TT and FF (worst 305.6 ps at SS) |
| port skew at the port registers | within the port budgets | met | met (27.3 ps of 41.7 ps) |
| static IR drop | 1.0% slice, 2.0% top, 3% together | 0.74% (est.) | VDD 0.99%, VSS 1.44%; 2.18% with the slice's (est.) |
| power on the sustained workload | | 27.7 mW (est.) | 164.9 mW (est.) |
| sustained stores per cycle | at least 2.0 | | 2.000 (bench workload, with the spread stream of new partial lines at the reset configuration) |
| retire to array latency | at most 6 cycles | | 6 |
| grant to L1 port latency | at most 6 cycles | | 6 |
| placed cells | at most 105,000 slice, 90,000 top | 34,512 (+2,933 taps) | 81,466 (+ taps) |
| planned placed cells | 255,000 in all | 219,514 in all as built, ENTRIES at its top value of 32 | |
| slice utilization | 62% | 61.2% | |
| channel between slices | at most 10 um | | 8.08 um |
| SLVT share | at most 28% | 8.7% | 6.1% |
| scan chain length | at most 600 flops | 16 chains, longest 435 | 24 chains, longest 512 |
| routing layers | M1 to M6 slice, M1 to M7 top, M8 and M9 power | signals end at M6 | signals end at M7 |
| reserved M7 tracks | every third M7 track of the top free of the block's shapes | | met: 2,222 of 6,664 tracks reserved, no signal (223,864) or supply (127,853) M7 shape on one |

## Running it

The test command, which CI runs on every landing, is:

    make ci

It runs `signoff lock` and reads the documents. Beside the layout, it runs the sign-off's design, bench, coverage and mutant checks at both levels (about 25 minutes). The layout part synthesizes, places and routes both levels at full size, the top on the routed slice's views, repairs the routed top, and fails on a router violation or negative slack after routing (after the repair, for the top, in the functional and the shift constraints) that `signoff/pending` does not list. It then runs the sign-off's early checks on each placed level, proves the last netlist of each level equal to its RTL, and runs the project's own checks: floorplan and scan targets, four-state reset, scan shift through every chain, SLVT share and routing layers, the top's M7 shapes against the reserved tracks, clock tree structure, and the bad inputs on which each of them and the flat timing script must fail. A clean-clone run took about 47 minutes on four threads a job.

Outside CI:

- `make signoff` builds both levels to GDS from what is committed, runs the whole sign-off of the slice and then of the top, flat timing across both levels and the project's own checks of what the sign-off does not measure (floorplan, threshold voltage and layer, reserved M7 tracks, clock and routed-stage checks, equivalence, the four-state reset and the scan shift). Every part runs even when one before it fails; the target then fails and names each part that failed. Its failures are the next work.
- `make handoff` writes the hand-off views of both final layouts (LEF, Liberty for each corner from a session of its own, netlist, SPEF) and lists them in a manifest. On run 46 it wrote all 15 views (top and slice LEF, Liberty at the slow and fast corners, netlists, SPEF, GDS and constraints).
- `make flat-timing` times the top with its four slices flat, with extracted parasitics, in `func` and `shift` at the slow and fast corners.
- `make model` runs the protocol models; `make help` lists the other targets.

The tools that run each step are listed in `tools/README.rst`.

The project needs these tools on the machine:

- `signoff`, the project's sign-off command (configured in `signoff/`), which judges every level;
- the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, with OpenROAD-flow-scripts in `$FLOW_HOME` and the ASAP7 platform;
- Verilator (the sign-off runs the testbench in it), OpenROAD and KLayout for pictures and views, and ImageMagick (`convert`) for `make top-picture`;
- rumur (Debian package) for `make model`.

## Where things are

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package and wrappers), `slice/`, `top/` |
| `tb/` | testbench, reference model, SRAM model and its write record |
| `model/` | Murphi models of the fence, epoch and drain protocol |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | layout settings and hooks by level |
| `tools/` | everything that names the tools: make includes, synthesis scripts, equivalence jobs |
| `scripts/` | the project's own checks |
| `signoff/`, `designs/` | sign-off configuration and each level's design description |
| `doc/` | specification, interface, integration notes, review table, protocol models |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/cases/` | bad inputs for the project's own checks |
