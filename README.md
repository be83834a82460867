# Quarry-PGD

Quarry-PGD is an NR paging decoder with SSB-based resynchronisation, built
as one flat ASAP7 macro (`pgd_top`) for a handset modem's idle mode. Between
paging occasions it measures the serving cell's SSBs and steers the front
end's timing and frequency through coupled second-order loops. At a paging
occasion it de-rate-matches the demapper's LLRs, decodes one base graph 2
code block with layered offset min-sum on 48 lanes, checks the CRC and
streams the transport block out. It runs at 1.0627 GHz (941 ps) with about
89,000 synthesized cells and seven SRAM macros.

![Routed pgd_top](doc/images/pgd_routed.png)

*The routed block of run route-2 (274.5 x 171.2 um core), drawn by
`flow/picture.tcl` from the routed DEF. The RE buffers and loop state are in
the west, the decoder column with its APP and check-node macros in the
middle, and the output unit and APB in the east.*

**Status: not signed off.** The whole sign-off command has run on the
routed design; what it still fails is listed in `signoff/pending` and
below. RTL freeze is at commit `90e96c6`.

## Targets and results

Figures are from the runs named in the last column (records in `runs/`).

| Target | Required | Measured | Run |
|---|---|---|---|
| Main clock, SS 0.63 V 100 C, 5% OCV, setup | 941 ps, slack >= 0 | PENDING | signoff-2 |
| Hold at SS and FF | slack >= 0 | PENDING | signoff-2 |
| APB clock | 10 ns | met | signoff-2 |
| Port budgets, clock slew, port skew | as locked | PENDING | signoff-2 |
| Decoder iteration | <= 800 cycles | 551 | bench (`bench_iteration_cycles`) |
| SSB record after the last RE | <= 2,000 cycles | 569 | bench (`bench_ssb_latency_cycles`) |
| Loop convergence in four bursts | < 50 Hz, < 1 sample | 3.4 Hz, 0.23 samples | bench (`loop` run) |
| SLVT share | <= 28% | 5.0% | route-2, `make check_routed` |
| Outline | 1.6:1, 46% at first synthesis | 274.482 x 171.180 um, 46.0% | place-5 |
| M7 tracks kept for the top | one third | 33.5% free in 10 bands | route-2, `make check_routed` |
| Lane registers at their sites | <= 1.5 um | 0.27 um worst | route-2, `make check_routed` |
| Static IR drop | <= 2% a rail | PENDING | signoff-2 |
| Scan chains | 16, shift at 100 MHz | 16 chains, 20,174 flops shift clean | route-2, `make scan_shift` |
| DRC, LVS | clean | PENDING | signoff-2 |
| Coverage | 90% lines and branches | 99.5% / 98.5% | CI |
| Mutants | 85% and 70% caught | passed | CI |

## Closed and open

Closed: the specification and interface, the bit-exact model, the RTL, the
top-level testbench (ten runs, all passing) with coverage and mutants in CI,
constraints for both modes, the floorplan, placement at the trial target,
clock tree, routing and GDS, the project's own checks, and RTL freeze.

Open: see `signoff/pending` and the closing section of `runs/README.rst`.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's
self-tests and the generated-file check, the unit benches, the four-state
simulation, `signoff run --only lock,design,bench,coverage,mutants`, the
flow through placement with the floorplan check, the equivalence proof of
the placed netlist, and `signoff run --early` on the placed DEF. It takes
about 20 minutes.

`make signoff` rebuilds everything from a clean checkout to GDS and the
hand-off views, runs the project's own checks of the routed design and then
the whole sign-off command.

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform, Verilator 5, OpenROAD, Yosys,
KLayout, Python 3.11 (the model's packages are installed into `build/venv`
from `model/requirements.txt`) and the synthesis, layout, simulation and
equivalence tools that `tools/README.rst` names, with their versions and the
steps they run.

## Where things are

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/files.f` lists them in order |
| `model/` | bit-exact Python model and the generators of the test vectors and the base graph ROM |
| `tb/`, `tests/` | top-level testbench, unit benches, vectors, four-state and scan shift benches |
| `constraints/` | SDC: a common part and one file per mode |
| `flow/` | floorplan, pins, macros, power grid, M7 bands, scan, placement, clock tree, routing and checks |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration, locked limits, pending list, own checks |
| `doc/` | specification (`plan.rst`), interface, integration notes, design review |
| `runs/` | the table of runs and a record of each run that decided something |
