# Quarry-PGD

Quarry-PGD is an NR paging decoder with SSB-based resynchronisation, built
as one flat ASAP7 macro (`pgd_top`) for a handset modem's idle mode. Between
paging occasions it measures the serving cell's SSBs and steers the front
end's timing and frequency through coupled second-order loops. At a paging
occasion it de-rate-matches the demapper's LLRs, decodes one base graph 2
code block with layered offset min-sum on 48 lanes, checks the CRC and
streams the transport block out. It runs at 1.0627 GHz (941 ps) with about
89,000 synthesized cells and seven SRAM macros.

![Floorplan of pgd_top](doc/images/pgd_floorplan.png)

*Release 3.0 (244.5 x 152.8 um core), drawn by `flow/floorplan_picture.py`
(`make floorplan_picture`) from the routed DEF of commit `1588996` without
its wiring: the RE buffers, loop state and SSB engine in the west, the
decoder lanes around the APP and check-node macros, the QSN and the paging
chain below them, and the M7 bands kept for the top hatched. The clock gates
and the registers they feed are in `doc/images/pgd_clock_tree.png`
(`make clock_tree_picture`).*

**Status: release 3.0 is signed off, and nothing is pending.** Release 3.0
is release 2.1's RTL, constraints and floorplan in a compact outline whose
die is 38,229 um2, 20.3% smaller than release 2.1's, and it holds every
target of release 2.1 (whole sign-off run signoff-30-2 of level
`pgd_compact` on the layout of commit `1588996`, `SIGNOFF PASS`). The release run release-30 (`make signoff
SIGNOFF_ARGS="--release -v"` in a clean checkout of commit `a995a07`)
rebuilt it equal to `releases/3.0.sums` and gave `SIGNOFF PASS` with the
release bars.
Release 2.1 stays the released layout of level `pgd`, rebuilt equal to
`releases/2.1.sums` from its own commit (release-rebuild-3), and the history
of all releases is in `doc/releases.rst`.

## Targets and results

Release 3.0's figures come from signoff-30-2, power-8, paths-30-1 and the
project's checks on the build of commit `1588996`, release 2.1's from
signoff-21-1, power-7 and paths-21-1 on the layout of commit `17502de`. Each
run has a record in `runs/`. Figures that rest on the SRAMs' typical-only
views are estimates.

| Target | Required | Release 2.1 | Release 3.0 | Run (3.0) |
|---|---|---|---|---|
| Die area | <= 38,360 um2 for 3.0 (80% of 2.1's); 2.1 frozen at RTL freeze | 47,953.1 um2 (276.642 x 173.340 um) | 38,229.2 um2 (246.672 x 154.980 um) | signoff-30-2 |
| Core area | 1.6:1 | 46,985.8 um2 (274.482 x 171.180 um) | 37,366.3 um2 (244.512 x 152.820 um) | signoff-30-2 |
| Utilisation (cells and macros over the core) | - | 45.9% at synthesis, 51.3% placed | 57.8% at synthesis, 64.8% placed | `make place`, compact-G |
| Placed cells, cell area | ceiling 100,000 synthesized cells | 99,883, 15,119 um2 (88,954 synthesized) | 99,729, 15,250 um2 (88,629 synthesized) | signoff-30-2 |
| Wire length | - | 692,421 um | 706,073 um | signoff-30-2 |
| Main clock, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | setup slack >= 0 at 941 ps | +59.9 ps | +46.7 ps | signoff-30-2 |
| Hold at FF, 8 ps uncertainty | slack >= 0 | +4.1 ps | +4.6 ps | signoff-30-2 |
| APB clock 100 MHz, scan shift 100 MHz with `scan_en` timed | slack >= 0 in both modes | met; shift +3.25 ns setup | met; shift +3.88 ns setup, +4.6 ps hold | signoff-30-2 |
| Clock gate enables | setup and hold met | +232 ps setup, +48 ps hold | +231 ps setup (`fe_corr_ready`), +52 ps hold | paths-30-1 |
| Clock slew at register pins at TT | <= 60 ps | 42.1 ps | 42.1 ps | signoff-30-2 |
| Port-register skew | <= 47 ps | 13.8 ps | 18.8 ps | signoff-30-2 |
| Clock slew at every tree pin (buffers, gates, register and SRAM pins), both modes, SS | <= 60 ps, in the SDC | 0 pins over, worst 56.0 ps | 0 of 21,471 pins over, worst 56.5 ps | `make check_clock_slew` |
| The same at FF | <= 60 ps | 48.5 ps | 41.2 ps | `make check_clock_slew` |
| Idle power, TT 0.7 V 25 C, typical SRAM views | <= 1.60 mW | 1.409 mW | 1.398 mW | power-8 |
| One SSB period of `ssb_track` (4,000 cycles, idle included) | <= 17.182 nJ (release 1.2's) | 11.85 nJ | 11.84 nJ | power-8 |
| Average at one SSB every 20 ms | <= 1.60 mW | 1.410 mW | 1.398 mW | power-8 |
| Workload power (sign-off) | <= 44.4 mW | 43.43 mW | 43.53 mW | signoff-30-2 |
| Static IR drop, 1.5 / 0.3 mW in the SRAMs | <= 2% a rail | 1.01% (7.1 mV) | 1.04% (7.3 mV) VDD, 1.02% VSS | signoff-30-2 |
| DRC, LVS, routing | clean | clean | 0 DRC and router violations, LVS clean | signoff-30-2 |
| Decoder iteration | <= 800 cycles | 551 | 551 | bench `workload` |
| SSB record after the last RE | <= 2,000 cycles | 569 | 569 | bench `workload` |
| Loop convergence in four bursts, from 2 kHz and 16 samples | < 50 Hz, < 1 sample | 3.4 Hz, 0.23 samples | 3.4 Hz, 0.23 samples | bench `loop` |
| SLVT share | <= 28% of cells | 4.65% | 4.00% (3,992 of 99,729) | `make check_routed` |
| M7 tracks kept for the top | one third, open in the LEF | 1,450 of 4,323 (33.5%) free | 1,290 of 3,854 (33.5%) free in 10 bands, every band track open in the LEF | `make check_routed`, `make check_lef_bands` |
| Pin sides and order | front end and LLR west, decoded data and APB east | 208 west, 159 east | 208 west, 159 east, in the same order from the same pin script | `make check_routed`, `make check_floorplan` |
| Lane registers at their sites | <= 1.5 um | 0.27 um | 0.27 um | `make check_routed` |
| Scan | full scan, 16 chains | 16 chains, 20,174 flops, shift clean | 16 chains, 20,174 flops, shift clean | `make scan_shift` |
| Timing models | within 1% or 2 ps of flat timing | met | met | `make check_models` |
| Hand-off SDC | stands alone in a plain timer | met | met, with the clock transition limit | `make check_views_sdc` |
| Placed netlist equal to the RTL | proven | proven | proven | `make equiv` |
| Coverage | 90% lines and branches | 99.5%, 98.2% | 99.5%, 98.2% | signoff-30-2 |
| Mutants | 85% and 70% caught | 96.7%, 95% | 96.7%, 95% | signoff-30-2 |

## Closed and open

Closed in release 3.0: the compact outline derived in the specification
(`doc/plan.rst`, "Outline"), six floorplans judged at global route with the
tree in and three of them routed (`runs/release30_floorplan.rst`), release
2.1's floorplan kept on the new outline, the clock transition limit read by
every step of the flow but the tree builder, whose larger tree with the
limit broke the idle bound (`runs/release30.rst`), the tree sized again after
each repair, the flow's and sign-off's slack compared by mode and corner
(`make slack_compare`), `SIGNOFF PASS` of `pgd_compact`, the release table
`releases/3.0.sums`, the specification's memory table and paging figures at
48 lanes, and the rebuild of release 2.1 from its own commit
(release-rebuild-3, equal to `releases/2.1.sums`). What release 2.1 closed
stands, since the RTL is the same (RTL freeze at commit `91e1254`).

Open, none of it in `signoff/pending`:

- One control mutant survives sign-off's draw: the restore's reload term in
  the enable of the clk side's status gate
  (`rtl/apb/pgd_apb_clk_side.sv:248`). The top-level bench is locked and
  never makes that reload visible; the lockstep bench of `pgd_apb_clk_side`
  catches it as a planted fault. The survivor of the check-node memory's
  read flag is proved undetectable (`tests/formal/cn_stage`).
- The bench runs take 46 s in sign-off's function checks, over the 40 s
  that sign-off asks for; the checks pass, and gate-level runs and mutants
  get slower.
- Setup at SS is +46.7 ps, 13 ps less than release 2.1's, and hold at FF
  +4.6 ps. The global route of release 3.0 leaves 19 GCell edges over the
  router's adjusted capacity, all with free tracks, and the detailed route is
  clean.
- Release 3.0 carries 447 spare cells where release 2.1 has 501, because the
  spare script's core grid (one cluster every 45 um) has 5 by 3 clusters on
  the smaller core instead of 6 by 4.
- Timing through the SRAMs and every power and IR-drop figure rest on the
  macros' typical-only views and are estimates. Leakage at a hot corner will
  be several times the 25 C figures, and the power simulations have no cell
  delays, so glitch power is left out.
- The timing models come from the router's timer, which bounds cells with
  state-dependent arcs over all their states; read by OpenSTA they are
  pessimistic by up to 25 ps on a few deep inputs (release 1.0's
  measurement, not repeated since).
- A power-up with `rst_n` and `presetn` apart is outside the specification,
  as in release 1.2, and no run covers it.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's
self-tests and the generated-file check, the unit benches, the four-state
simulation, the lockstep benches against release 1.2 and their planted
faults, the proof of the staging register and its planted fault,
`signoff run --only lock,design,bench,coverage,mutants` on level
`pgd_compact`, the flow through placement with the floorplan check, the
equivalence proof of the placed netlist, `signoff run --early` of
`pgd_compact` on the placed DEF, and `signoff run --early` of `pgd` on the
synthesized netlist. On clean clones of commits `a995a07` and `e1ca1b2`,
with an empty home folder and only `PATH` and `TERM` set, it passed its 16
steps in 18 and 16 minutes; later commits change only documents and
records.

`make signoff` rebuilds release 3.0 from a clean checkout: synthesis,
placement, clock tree, routing, GDS and the hand-off views, then the
project's own checks (floorplan, equivalence of the placed netlist, lane
sites, M7 bands, pin sides and threshold mix, scan shift, the LEF's open
bands, the models against flat timing, the hand-off SDC in a plain timer,
the clock slew at every tree pin at SS and FF in both modes, and the power
scenarios with the idle, period and average bounds), each also on a faulty
copy that it must fail, compares the build with `releases/3.0.sums`, and
runs the whole sign-off command on level `pgd_compact`. The release run is
`make signoff SIGNOFF_ARGS="--release -v"`. `make clock_slew_grt` reads the
tree's slew at global route, before detailed routing, and `make
slack_compare` sets the layout timer's slack on the router's and the views'
extraction beside sign-off's. `make worst_paths`, `make floorplan_picture`
and `make clock_tree_picture` make the path reports and the pictures, `make
power_bound_fails` runs the power bounds on release 1.2's netlist from `make
release_rebuild RELEASE=1.2`, where they must fail, and `make
release_rebuild RELEASE=2.0` or `RELEASE=2.1` rebuilds that release from its
own commit. Level `pgd` (`signoff/pgd.toml`) reads release 2.1 where `make
release_rebuild RELEASE=2.1` leaves it, in `build/release-2.1`, and its
whole sign-off run there gave `SIGNOFF PASS` (signoff-21-rebuild).

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform, Verilator 5, OpenROAD, Yosys,
KLayout, SymbiYosys with Yices, Python 3.11 (the model's packages are
installed into `build/venv` from `model/requirements.txt`) and the
synthesis, layout, simulation and equivalence tools that `tools/README.rst`
names, with their versions and the steps they run.

## Where things are

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/files.f` lists them in order |
| `model/` | bit-exact Python model and the generators of the test vectors and the base graph ROM |
| `tb/`, `tests/` | top-level testbench (locked since release 2.0), unit and lockstep benches, vectors, four-state, scan shift and formal benches |
| `constraints/` | SDC: a common part and one file per mode |
| `flow/` | floorplan, pins, macros, power grid, M7 bands, scan, placement, clock tree, routing, checks, pictures and the rebuild of past releases |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration, locked limits, pending list, own checks |
| `releases/` | the release tables, checked against every rebuild |
| `doc/` | specification (`plan.rst`), interface, integration notes, design review, release notes |
| `runs/` | the table of runs and a record of each run that decided something |
