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

*The routed block (run route-2, 274.5 x 171.2 um core), drawn by
`flow/picture.tcl` from the routed DEF and scaled down. The RE buffers and
loop state are in the west, the decoder column with its APP and check-node
macros in the middle, and the output unit and APB in the east.*

**Status: signed off.** The whole sign-off command gave `SIGNOFF PASS` (28 checks passed, none open) on run release-2: a clean checkout of commit `5992c75` rebuilt to GDS by the prerequisites of `make signoff`, with the project's own checks passing on the same layout. No item stands in a pending list.

RTL freeze is at commit `90e96c6`, which also froze the outline
(274.482 x 171.180 um core). No RTL, bench, model or vector has changed since.

## Targets and results

Measured figures come from the runs named in the last column; each run has a
record in `runs/`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Main clock, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | setup slack >= 0 at 941 ps | +30.7 ps at SS | release-2 |
| Hold, SS and FF, 8 ps uncertainty | slack >= 0 | +6.4 ps at FF, +22.2 ps at SS | release-2 |
| APB clock 100 MHz, scan shift 100 MHz | slack >= 0 in both modes | met | release-2 |
| Port budgets, clock slew (60 ps), port skew | as locked | met; clock slew 45.4 ps, skew 21.2 ps, port skew 11.0 ps | release-2 |
| Static IR drop, 1.5 / 0.3 mW in the SRAMs | <= 2% a rail | 1.05% (7.4 mV at the typical corner), 44.5 mW | release-2 |
| DRC, LVS, routing | clean | 0 DRC and router violations, LVS clean | release-2 |
| Decoder iteration | <= 800 cycles | 551 | bench `workload` |
| SSB record after the last RE | <= 2,000 cycles | 569 | bench `workload` |
| Loop convergence in four bursts, from 2 kHz and 16 samples | < 50 Hz, < 1 sample | 3.4 Hz, 0.23 samples | bench `loop` |
| SLVT share | <= 28% of cells | 5.0% | release-2, `make check_routed` |
| Outline | 1.6:1, 46% at first synthesis | 274.482 x 171.180 um (1.603:1), 46.0% | place-5 |
| M7 tracks kept for the top | one third | 33.5% free in 10 bands | release-2, `make check_routed` |
| Lane registers at their sites | <= 1.5 um | 0.27 um worst | release-2, `make check_routed` |
| Scan | full scan, 16 chains | 16 chains, 20,174 flops, shift clean | release-2, `make scan_shift` |
| Coverage | 90% lines and branches | 99.5%, 98.5% | release-2 |
| Mutants | 85% and 70% caught | 90%, 90% | signoff-3 |
| Size | about 50,000 cells planned, ceiling 100,000 | 88,914 synthesized, 99,025 placed | release-2 |

## Closed and open

Closed: the specification, interface and design review table; the bit-exact
model; the RTL at 48 lanes; the top-level testbench (ten runs, all passing)
with coverage and mutants in CI; constraints for both modes; the floorplan;
placement; clock tree, routing, GDS and the hand-off views; the project's own
checks of the routed design; RTL freeze; and a whole sign-off run that passed.

Open, and not measured by any run here:

- The size is above the plan. 48 lanes were chosen as the count nearest the
  planned 50,000 cells, but the decoder keeps two layers in flight and the SSB
  engine's correlator is twice its estimate, so 88,914 cells were synthesized
  and 99,025 placed (hold and tree cells included), just under the 100,000
  ceiling. Transport blocks are limited to 360 bits with CRC24A.
- The placement of a clean build missed the trial target of -47 ps by
  15 ps (release-1, -61.7 ps); the working tree's place-5 met it. Routing
  closes both.
- Timing through the SRAMs and the power figures rest on the macros'
  typical-only views and are estimates.
- The frequency loop meets 50 Hz in four bursts from about 15 dB SNR a RE
  (model, 300 trials); the bench runs at a higher SNR.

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
