# Sabalpalm-STB

Sabalpalm-STB is the coalescing write-combining store buffer that sits between a server core's store queue and its L1 data cache. Retired stores from two retire ports merge into 64-byte line entries, closed lines drain to eight L1 banks through a 4x8 crossbar, and store fences order the drain by epoch. The block is built in ASAP7 at 1.2 GHz as two levels: the top `stb_top` and the hardened slice `stb_slice`, placed four times, each slice with 32 line entries and thirteen `fakeregfile_32x46` macros (52 in all).

![Placed top level](doc/images/stb_top_layout.png)

The picture shows the placed top with the four slice abstracts, east copies R0 and west copies MY, around the spine.

## Status

The design is not signed off. The RTL, the testbench, the constraints and the flow exist for both levels, and both levels are placed at 833 ps. The open items stand in `signoff/pending` and `tb/pending`, each with its figure and cause.

| area | state |
|---|---|
| specification, interface, review table | written (`doc/`) |
| protocol models | both pass; each review fault gives a counterexample (`make model-faults`) |
| RTL | complete at both levels, ENTRIES = 32 |
| testbench | twelve runs, all passing; mutants and coverage not yet run in CI |
| slice layout | routed at 833 ps with 0 router violations |
| top layout | placed at 833 ps; the first global route overflows in the north band |
| full sign-off | not run yet at either level |

## Targets and measured results

Figures come from the runs in `runs/runs.rst` (2026-12-23). Slack that rests on the typical-only SRAM Liberty, or on slice views made from it, is an estimate.

| target | limit | slice | top |
|---|---|---|---|
| setup slack at SS, func, 833 ps | at least 0 | +30.5 ps routed and extracted (est.) | -1.8 ps placed, -190.5 ps at the first global route (est.) |
| hold slack at FF | at least 0 | +7.6 ps routed (est.) | not yet repaired after global route |
| router violations | 0 | 0 | not routed |
| global route overflow | 0 | 0 after repair | 78,621 tracks |
| sustained stores per cycle | at least 2.0 | 2.000 (bench workload) | |
| retire to array latency | at most 6 cycles | 6 | |
| grant to L1 port latency | at most 6 cycles | 5 | |
| placed cells | at most 105,000 slice, 90,000 top | 33,377 (+2,933 taps) | 56,680 (+ taps) |
| planned placed cells | 255,000 in all | 193,535 in all as built, ENTRIES at its top value of 32 | |
| slice utilization | 62% | 60.5% | |
| channel between slices | at most 10 um | | 8.08 um |
| SLVT share | at most 28% | 6.6% synthesized | 12.2% after hold repair |
| scan chain length | at most 600 flops | 16 chains of 435 | 24 chains, longest 393 |
| static IR drop | 1.0% slice, 2.0% top | not run | not run |
| flat timing across both levels | closes in every mode and corner | not run | |

## Running it

The test command, which CI runs on every landing, is:

    make ci

It runs `signoff lock`, reads the documents, runs the sign-off's design and bench checks at both levels, synthesizes and places both levels at full size, runs the sign-off's early checks on each placed level, proves the last netlist of each level equal to its RTL, and runs the project's own checks (four-state reset, scan shift through every chain) together with the bad inputs on which each of them must fail. `make help` lists the other targets; `make model` runs the protocol models, which CI does not run.

The project needs these tools on the machine:

- `signoff`, the project's sign-off command (configured in `signoff/`), which judges every level;
- the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, with OpenROAD-flow-scripts in `$FLOW_HOME` and the ASAP7 platform;
- Verilator (the sign-off runs the testbench in it), OpenROAD and KLayout for pictures and views;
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
