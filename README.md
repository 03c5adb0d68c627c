# Sabalpalm-STB

Sabalpalm-STB is the coalescing write-combining store buffer that sits between a server core's store queue and its L1 data cache. Retired stores from two retire ports merge into 64-byte line entries, closed lines drain to eight L1 banks through a 4x8 crossbar, and store fences order the drain by epoch. The block is built in ASAP7 at 1.2 GHz as two levels: the top `stb_top` and the hardened slice `stb_slice`, placed four times, each slice with 32 line entries and thirteen `fakeregfile_32x46` macros (52 in all).

![Routed top level](doc/images/stb_top_layout.png)

The picture shows the routed and repaired top (run 37) with the four slice abstracts, east copies R0 and west copies MY, around the spine, the north band and its eight L1 bank pin groups. The darker boxes in the spine are the placement regions of the retire registers (south), the four slices' drain spine registers and the arbiter. M7 is drawn over the rest; the supply grid is left out.

## Status

Both levels are routed at 833 ps and streamed to GDS. The slice, with its port budgets rebudgeted once from flat timing, passes its whole sign-off. The top of record is run 37: run 30's placement, clock tree and route (the trunk off), repaired after routing with the flow's cell list (the repair sessions had not set it, and put in barred hold buffers in run 30) and with the M7 supply strap ends that the grid leaves flush with their last via carried 0.1 um past it on the routed top (rule V7.M7.EN.1, which a third draw of drc windows found on run 30). It routes with no router violation, its flow report reads +1.0 ps setup and +5.7 ps hold, and flat timing meets in every mode and corner. `make signoff` was run as one job from a clean clone of commit `ffb402a` (see the run record *Top sign-off runs*, section *Run 37*): it rebuilt both levels to GDS, the slice's whole sign-off passed, every own check passed, and the top's whole run was stopped by the machine's out-of-memory killer while other runs shared the machine. That whole run then passed alone on the same build (SIGNOFF PASS, 29 checks, electrical, ir, lvs and drc included; `lock` not applicable in that folder, LOCK PASS in the checkout), and `make signoff` run again in the same clone, with every stage up to date, ended `signoff: every level signed off, every own check passed`. The drc check has drawn five sets of 284 of the top's 1,419 windows on run 37 (the default and `--seed 2` to `--seed 5`, seed 3 being the draw that failed on run 30); all pass. How many windows the draws share was not read, and windows no draw held were not checked. `signoff/pending` is empty. The clock trunk of the plan's Clocking section is built by the flow with `TOP_CLOCK_TRUNK=1` (off by default), but the repair after routing has not closed on it (runs 31 to 35 and 38 to 40, run record *Top clock trunk, trials*: the last three end at -6.5 and -27.5 ps on paths from the spine registers to the far L1 banks), so the layout of record is clocked by the tree builder alone. The repair after routing still takes back rounds whose edits do not route (every functional round of runs 38 to 40), and its outcome varies between close layouts; the cause is not found. The RTL is frozen at commit `581cfcc` (see the plan's RTL freeze section); from here on an RTL change needs a reason from a report, a review or a failing test.

| area | state |
|---|---|
| specification, interface, review table | written (`doc/`) |
| protocol models | both pass; each review fault gives a counterexample (`make model-faults`) |
| RTL | frozen at `581cfcc`, ENTRIES = 32, with the spine register on the drain buses |
| testbench | twelve runs, all passing; coverage and mutants pass at both levels and run in CI |
| slice layout | routed and streamed to GDS with 0 router violations |
| top layout | routed with 0 router violations, repaired after routing (timing, then slew, with the flow's cell list), M7 strap ends carried past their vias, streamed to GDS (run 37, from commit `ffb402a`); the clock trunk to the slices is built only with `TOP_CLOCK_TRUNK=1` (trials) |
| sign-off | slice: SIGNOFF PASS (27 checks); top: SIGNOFF PASS (29 checks, run 37), drc passing on five draws of 284 windows (default, seeds 2 to 5); `make signoff` from a clean clone of `ffb402a`: first run, every part passed but the top's whole run (killed for memory); second run in the same clone, every part passed |

## Targets and measured results

Slack, power and drop that rest on the typical-only SRAM Liberty, or on slice views made from it, are estimates (est.). Slice figures are from the whole sign-off run of the rebudgeted slice on 2026-12-24 (SIGNOFF PASS). Top figures are from run 37, built from commit `ffb402a`, its sign-off runs of 2026-12-25 (the clean-clone build of `make signoff`) and its flat timing. The runs are listed in the run list (*Runs*), and described in the run records *Top sign-off runs* (sections *Run 30* and *Run 37*) and *Top limits, supply and port rebudget* (section *Slew repair after routing*).

| target | limit | slice | top |
|---|---|---|---|
| setup slack at SS, func, 833 ps | at least 0 | +27.7 ps (est.) | +3.1 ps sign-off, +1.0 ps flow report (est.) |
| hold slack at FF | at least 0 | +5.4 ps (est.) | +5.0 ps sign-off, every mode (est.) |
| flat timing across both levels | closes in every mode and corner | | closes: func +1.0 ps setup at SS, +0.6 ps hold at SS and +1.9 ps at FF; shift +0.6 ps hold; every path across a slice edge meets, worst +39.8 ps setup and +14.7 ps hold (est.) |
| top clock to the slices | trunk with symmetric taps, top tree balanced to the slices' insertion delay | | not met in run 37: the tree builder's tree (run 30's), slice pins at 188.7 to 194.7 ps and top registers at 392.8 to 436.4 ps in the clock check at SS (trunk trials: pins within 2 to 4 ps, balance 2 to 4 ps, repair not closed) |
| router violations | 0 | 0 | 0 |
| global route overflow | 0 | 0 after repair | 51,492 tracks (the detailed route ends clean) |
| slew limit (320 ps at SS) | no pin over | met | met at SS, TT and FF (worst 309.8 ps at SS, run 37) |
| port skew at the port registers | within the port budgets | met | met |
| static IR drop | 1.0% slice, 2.0% top, 3% together | 0.74% (est.) | VDD 0.97%, VSS 1.41%; 2.15% with the slice's (est.) |
| power on the sustained workload | | 27.1 mW (est.) | 161.6 mW (est.) |
| sustained stores per cycle | at least 2.0 | | 2.000 (bench workload) |
| retire to array latency | at most 6 cycles | | 6 |
| grant to L1 port latency | at most 6 cycles | | 6 |
| placed cells | at most 105,000 slice, 90,000 top | 34,512 (+2,933 taps) | 87,187 (+ taps) |
| planned placed cells | 255,000 in all | 225,235 in all as built, ENTRIES at its top value of 32 | |
| slice utilization | 62% | 61.2% | |
| channel between slices | at most 10 um | | 8.08 um |
| SLVT share | at most 28% | 8.7% | 9.4% |
| scan chain length | at most 600 flops | 16 chains, longest 435 | 24 chains, longest 512 |
| routing layers | M1 to M6 slice, M1 to M7 top, M8 and M9 power | signals end at M6 | signals end at M7, every third M7 track reserved |

## Running it

The test command, which CI runs on every landing, is:

    make ci

It runs `signoff lock` and reads the documents. Beside the layout, it runs the sign-off's design, bench, coverage and mutant checks at both levels (about 25 minutes). The layout part synthesizes, places and routes both levels at full size, the top on the routed slice's views, repairs the routed top, and fails on a router violation or negative slack after routing (after the repair, for the top) that `signoff/pending` does not list. It then runs the sign-off's early checks on each placed level, proves the last netlist of each level equal to its RTL, and runs the project's own checks: floorplan and scan targets, four-state reset, scan shift through every chain, SLVT share and routing layers, clock tree structure, and the bad inputs on which each of them and the flat timing script must fail. A clean-clone run took about 47 minutes on four threads a job.

Outside CI:

- `make signoff` builds both levels to GDS from what is committed, runs the whole sign-off of the slice and then of the top, flat timing across both levels and the project's own checks of what the sign-off does not measure (floorplan, threshold voltage and layer, clock and routed-stage checks, equivalence, the four-state reset and the scan shift). Every part runs even when one before it fails; the target then fails and names each part that failed. Its failures are the next work.
- `make handoff` writes the hand-off views of both final layouts (LEF, Liberty for each corner from a session of its own, netlist, SPEF) and lists them in a manifest. On run 37 (the clean-clone build of `make signoff`) it wrote all 15 views (top and slice LEF, Liberty at the slow and fast corners, netlists, SPEF, GDS and constraints).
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
