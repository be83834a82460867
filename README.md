# Quarry-PGD

Quarry-PGD is an NR paging decoder with SSB-based resynchronisation, built
as one flat ASAP7 macro (`pgd_top`) for a handset modem's idle mode. Between
paging occasions it measures the serving cell's SSBs and steers the front
end's timing and frequency through coupled second-order loops. At a paging
occasion it de-rate-matches the demapper's LLRs, decodes one base graph 2
code block with layered offset min-sum on 48 lanes, checks the CRC and
streams the transport block out. Release 4.0 runs at 1.25 GHz (800 ps) with
about 92,000 synthesized cells and seven SRAM macros, in release 3.0's
footprint.

![Floorplan of pgd_top](doc/images/pgd_floorplan.png)

*Release 4.0 (244.5 x 152.8 um core), drawn by `flow/floorplan_picture.py`
(`make floorplan_picture`) from the routed DEF of commit `516657a` without
its wiring: the RE buffers, loop state and SSB engine in the west, the
decoder lanes around the APP and check-node macros, the QSN and the paging
chain below them, and the M7 bands kept for the top hatched. The clock gates
and the registers they feed are in `doc/images/pgd_clock_tree.png`
(`make clock_tree_picture`).*

**Status: release 4.0 is signed off at 800 ps, and nothing is pending.**
Release 4.0 is the 1.25 GHz grade of release 3.0 in its die, pins and M7
bands, with three RTL cuts (decoder lanes, SSB correlator, de-rate matcher)
and the same function at every port; the whole sign-off run signoff-40-1 of
level `pgd_fast` on the layout of commit `516657a` gave `SIGNOFF PASS`
(setup +18.1 ps, hold +6.3 ps, 50.65 mW). The release run release-40 (`make signoff SIGNOFF_ARGS="--release -v"` in a clean checkout of commit `fa396b0`) rebuilt it equal to `releases/4.0.sums` and gave `SIGNOFF PASS` with the release bars. Releases
3.0 (`pgd_compact`) and 2.1 (`pgd`) stay released: each level now reads its
own release's RTL, bench settings and constraints from its rebuild, and both
passed whole sign-off runs there (signoff-30-rebuild, signoff-21-rebuild-2).

## Targets and results

Release 4.0's figures come from signoff-40-1, power-40, slack-40, paths-40
and the project's checks on the build of commit `516657a`; release 3.0's
from signoff-30-2, power-8 and paths-30-1 on the layout of commit `1588996`
(signoff-30-rebuild on its rebuild gave the same). Each run has a record in
`runs/`. Figures that rest on the SRAMs' typical-only views are estimates.

| Target | Required | Release 3.0 | Release 4.0 | Run (4.0) |
|---|---|---|---|---|
| Main clock, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | setup slack >= 0 | 941 ps: +46.7 ps | 800 ps: +18.1 ps | signoff-40-1 |
| Release 3.0's layout timed at 800 ps | - | 1,246 failing endpoints, worst -94.3 ps | - | period-30-800 |
| Hold at FF, 8 ps uncertainty | slack >= 0 | +4.6 ps | +6.3 ps | signoff-40-1 |
| APB clock 100 MHz, scan shift 100 MHz with `scan_en` timed | slack >= 0 in both modes | shift +3.88 ns setup | shift +3.34 ns setup, +6.3 ps hold | signoff-40-1 |
| Die, core | release 3.0's die for 4.0 (246.672 x 154.980 um) | 38,229.2 um2 die, 37,366.3 um2 core | the same; LEF size and all 369 pins equal to release 3.0's | signoff-40-1, `make check_lef_pins` |
| Registers | - | 20,174 | 21,176 | signoff-40-1 |
| Synthesized cells, placed cells | ceiling 100,000 synthesized | 88,629, 99,729 | 92,118, 105,170 | signoff-40-1 |
| Cell area | - | 15,250 um2 | 15,886 um2 | signoff-40-1 |
| Utilisation (cells and macros over the core) | - | 64.8% placed | 66.5% | signoff-40-1 |
| SLVT share | <= 28% of cells | 4.00% | 7.25% (7,624 of 105,170) | `make check_routed` |
| Wire length | - | 706,073 um | 709,069 um | signoff-40-1 |
| Clock slew at every tree pin, both modes | <= 60 ps, in the SDC | 56.5 ps SS, 41.2 ps FF | 58.7 ps SS, 49.1 ps FF (22,341 pins) | `make check_clock_slew` |
| Clock slew at register pins at TT | <= 60 ps | 42.1 ps | 38.9 ps | signoff-40-1 |
| Port-register skew | <= 5% of the period (47 ps at 941, 40 ps at 800) | 18.8 ps | 17.3 ps | signoff-40-1 |
| Decoder iteration | <= 800 cycles | 551 (518 ns) | 569 (455 ns) | bench `workload` |
| SSB record after the last RE | <= 2,000 cycles | 569 (535 ns) | 569 (455 ns) | bench `workload` |
| APP read to write-back | <= 8 cycles | 7 | 8 | decoder unit bench |
| Idle power, TT 0.7 V 25 C, typical SRAM views | <= 1.60 mW | 1.398 mW at 941 ps (1.452 mW at 800 ps) | 1.513 mW | power-40 |
| One SSB period of `ssb_track` (4,000 cycles, idle included) | <= 17.182 nJ | 11.84 nJ | 11.53 nJ | power-40 |
| Average at one SSB every 20 ms | <= 1.60 mW | 1.398 mW | 1.513 mW | power-40 |
| Workload power (sign-off), energy a cycle | 3.0: <= 44.4 mW; 4.0: <= 52.2 mW (41.8 pJ) | 43.53 mW, 41.0 pJ | 50.65 mW, 40.5 pJ | signoff-40-1 |
| Static IR drop, 1.5 / 0.3 mW in the SRAMs | <= 2% a rail | 1.04% (7.3 mV) | 1.14% (8.0 mV) | signoff-40-1 |
| DRC, LVS, routing | clean | clean | 0 DRC and router violations, LVS clean | signoff-40-1 |
| Loop convergence in four bursts | < 50 Hz, < 1 sample | 3.4 Hz, 0.23 samples | 3.4 Hz, 0.23 samples | bench `loop` |
| Scan | full scan, 16 chains | 20,174 flops, shift clean | 21,176 flops, shift clean | `make scan_shift` |
| Timing models | within 1% or 2 ps of flat timing | met | met | `make check_models` |
| Hand-off SDC at the release's period | stands alone in a plain timer | met | met | `make check_views_sdc` |
| Placed netlist equal to the RTL | proven | proven | proven | `make equiv` |
| Spare cells | at least release 2.1's 501 | 447 | 501 | `spares.tsv` of placement |
| Coverage | 90% lines and branches; 4.0 at 3.0's | 99.5%, 98.2% | 99.3%, 98.1% | signoff-40-1 |
| Mutants | 85% and 70% caught; 4.0 at 3.0's | 96.7%, 95% | 93.3%, 95% | signoff-40-1 |

## Closed and open

Closed in release 4.0: release 3.0 timed at 800 ps by unit and class
(`make period_study`, `runs/release40.rst`) and the timing plan written from
it (`doc/plan.rst`, "Release 4.0 timing plan"); the decoder lanes' stage 5
split with the write-back at t + 8 inside the 8-cycle bound, the correlator's
squares in pieces and the de-rate matcher and job check retimed without a
new cycle; the RTL freeze at commit `f0c703c`; lockstep benches of the pager
and the SSB engine against release 3.0's RTL with planted faults
(`tests/lockstep`), the read-to-write-back assertion in the decoder's unit
bench, the job check equal to release 3.0's over every input; the layout in
release 3.0's footprint with the LEF's size and pins checked pin by pin;
`SIGNOFF PASS` of `pgd_fast`; the power check clocking its runs at the
constraints' period; the spare grid set from the core (501 spares); the
APB logic's placement recorded against its fan-out; the models' pessimism
in OpenSTA measured again; compact-C's unread slack stated; levels `pgd` and
`pgd_compact` reading their own releases; `releases/4.0.sums`.

Open, none of it in `signoff/pending`:

- Coverage (99.28% of lines, 98.05% of branches) and mutants (93.3%) are
  below release 3.0's (99.48%, 98.24%, 96.7%). The new unreached items are
  the job check's cases for 9 and 10 columns, which no job reaches at 48
  lanes (its equality test covers them), and the rotation's same-column
  bypass, which no test reaches. The new surviving mutant
  (`rtl/dec/pgd_dec_cn_lane.sv:135`, bit 3 of `old_idx` on a record load)
  passes the locked top-level bench, whose decoder still converges, and
  fails the decoder's unit bench; the locked bench can't take that test.
- The gold start states are ready exactly in time: `n_id` is taken three
  edges before the SSS setup, and no assertion guards that margin.
- The control mutant at `rtl/apb/pgd_apb_clk_side.sv:248` survives as in
  release 3.0 (the lockstep bench of the clock gates catches it); the
  check-node memory's read-flag survivor is proved undetectable
  (`tests/formal/cn_stage`).
- The read-to-write-back bound of 8 cycles is now used in full, so the
  decoder has no cycle left for another stage there.
- The bench runs take about 46 s in sign-off's function checks, over the
  40 s that sign-off asks for.
- The timing models from the router's timer read up to 15.9 ps
  pessimistic in OpenSTA on deep APB inputs (models-opensta-40).
- Timing through the SRAMs and every power and IR-drop figure rest on the
  macros' typical-only views. The power simulations have no cell delays.
- A power-up with `rst_n` and `presetn` apart is outside the specification,
  and no run covers it.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's
self-tests and the generated-file check, the unit benches with the decoder's
read-to-write-back assertion and its planted fault, the job check against
release 3.0's and its planted fault, the four-state simulation, the lockstep
benches of the clock gates against release 1.2, the lockstep benches of the
pager and the SSB engine against release 3.0 with their planted faults and
the unchanged-file check, the proof of the staging register and its planted
fault, `signoff run --only lock,design,bench,coverage,mutants` on level
`pgd_fast`, the flow through placement with the floorplan check, the
equivalence proof of the placed netlist, `signoff run --early` of `pgd_fast`
on the placed DEF, and `signoff run --only lock,design` of levels `pgd` and
`pgd_compact` on their releases' exported sources. On clean clones of commits `fa396b0` and `f73c38f`, with an empty home folder and only `PATH` and `TERM` set, it passed its 24 steps in 24 minutes each (runs ci-40 and ci-40b); later commits change only documents and records.

`make signoff` builds release 4.0 from a clean checkout: synthesis,
placement, clock tree, routing, GDS and the hand-off views, then the
project's own checks (floorplan, equivalence of the placed netlist, lane
sites, M7 bands, pin sides and threshold mix, scan shift, the LEF's open
bands, the LEF's size and pins against release 3.0's, the models against
flat timing, the hand-off SDC in a plain timer, the clock slew at every tree
pin at SS and FF in both modes, and the power scenarios at 800 ps with the
idle, period and average bounds), each also on a faulty copy that it must
fail, compares the build with `releases/4.0.sums`, and runs the whole
sign-off command on level `pgd_fast`. The release run is `make signoff
SIGNOFF_ARGS="--release -v"`. `make period_study` times a placed or routed
layout with `clk` at another period, `make slack_compare` sets the layout
timer's slack on the router's and the views' extraction beside sign-off's,
`make models_opensta` measures the models against flat timing with both in
OpenSTA, `make apb_fanout` records where the APB logic sits, and `make
worst_paths`, `make floorplan_picture` and `make clock_tree_picture` make
the path reports and the pictures. `make release_rebuild RELEASE=2.1` or
`RELEASE=3.0` rebuilds that release from its own commit and writes its
level's design file and constraints into `build/release-N/level`, which
levels `pgd` and `pgd_compact` read (`make release_sources` exports the
sources and writes the level without a build).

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
| `tb/`, `tests/` | top-level testbench (locked since release 2.0), unit benches, lockstep benches against releases 1.2 and 3.0, vectors, four-state, scan shift and formal benches |
| `constraints/` | SDC: a common part and one file per mode |
| `flow/` | floorplan, pins, macros, power grid, M7 bands, scan, placement, clock tree, routing, checks, pictures and the rebuild of past releases |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration, locked limits, pending list, own checks |
| `releases/` | the release tables, checked against every rebuild, and release 3.0's pin table |
| `doc/` | specification (`plan.rst`), interface, integration notes, design review, release notes |
| `runs/` | the table of runs and a record of each run that decided something |
