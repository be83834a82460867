# Quarry-PGD

Quarry-PGD is an NR paging decoder with SSB-based resynchronisation, built
as one flat ASAP7 macro (`pgd_top`) for a handset modem's idle mode. Between
paging occasions it measures the serving cell's SSBs and steers the front
end's timing and frequency through coupled second-order loops. At a paging
occasion it de-rate-matches the demapper's LLRs, decodes one base graph 2
code block with layered offset min-sum on 48 lanes, checks the CRC and
streams the transport block out. Release 4.1 runs at 1.25 GHz (800 ps) with
about 92,000 synthesized cells and seven SRAM macros, in release 3.0's
footprint.

![Floorplan of pgd_top](doc/images/pgd_floorplan.png)

*Release 4.1 (244.5 x 152.8 um core), drawn by `flow/floorplan_picture.py`
(`make floorplan_picture`) from the routed DEF of commit `ae95e1a` without
its wiring: the RE buffers, loop state and SSB engine in the west, the
decoder lanes around the APP and check-node macros, the QSN and the paging
chain below them, and the M7 bands kept for the top hatched. The clock gates
and the registers they feed are in `doc/images/pgd_clock_tree.png`
(`make clock_tree_picture`).*

**Status: release 4.1 is signed off at 800 ps, and nothing is pending.**
Release 4.1 is release 4.0 with the SSB engine measuring an SSB against the
correction accepted before its first beat's pin handshake, also when that
beat waits in the skid buffer (releases 1.0 to 4.0 took a record accepted in
that wait), laid out again in release 4.0's footprint with the flow keeping
the `rst_n` synchroniser's bound on `pclk`. The whole sign-off run
signoff-41-1 of level `pgd_fast` on the layout of commit `ae95e1a` gave
`SIGNOFF PASS` (setup +15.7 ps, hold +3.8 ps, 50.80 mW). The release run release-41 (`make signoff SIGNOFF_ARGS="--release -v"` in a
clean checkout of commit `8652a79`) rebuilt it equal to `releases/4.1.sums`
and gave `SIGNOFF PASS` with the release bars (29 checks, 55 minutes).
Releases 3.0 (`pgd_compact`) and 2.1 (`pgd`) stay released: each level reads
its own release's RTL, bench settings and constraints from its rebuild, and
both passed whole sign-off runs there (signoff-30-rebuild,
signoff-21-rebuild-2).

## Targets and results

Release 4.1's figures come from signoff-41-1, power-41 and the project's
checks on the build of commit `ae95e1a`; release 4.0's from signoff-40-1,
power-40 and the checks of commit `516657a`. Each run has a record in
`runs/`. Figures that rest on the SRAMs' typical-only views are estimates.

| Target | Required | Release 4.0 | Release 4.1 | Run (4.1) |
|---|---|---|---|---|
| Main clock 800 ps, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | setup slack >= 0 | +18.1 ps | +15.7 ps | signoff-41-1 |
| Hold at FF, 8 ps uncertainty | slack >= 0 | +6.3 ps | +3.8 ps | signoff-41-1 |
| APB clock 100 MHz, scan shift 100 MHz with `scan_en` timed | slack >= 0 in both modes | shift +3.34 ns setup | shift +3.10 ns setup, +3.8 ps hold | signoff-41-1 |
| Die, core | release 3.0's die (246.672 x 154.980 um) | the same | the same; LEF size and all 369 pins equal to release 3.0's | signoff-41-1, `make check_lef_pins` |
| Registers | - | 21,176 | 21,304 | signoff-41-1 |
| Synthesized cells, placed cells | ceiling 100,000 synthesized | 92,118, 105,170 | 92,477, 104,815 | signoff-41-1 |
| Cell area | - | 15,886 um2 | 15,902 um2 | signoff-41-1 |
| Utilisation (cells and macros over the core) | - | 66.5% | 66.6% | signoff-41-1 |
| SLVT share | <= 28% of cells | 7.25% | 7.30% (7,649 of 104,815) | `make check_routed` |
| Wire length | - | 709,069 um | 703,480 um | signoff-41-1 |
| Clock slew at every tree pin, both modes | <= 60 ps, in the SDC | 58.7 ps SS, 49.1 ps FF | 51.2 ps SS, 35.6 ps FF (22,569 pins) | `make check_clock_slew` |
| Clock slew at register pins at TT | <= 60 ps | 38.9 ps | 38.5 ps | signoff-41-1 |
| Port-register skew | <= 5% of the period (40 ps) | 17.3 ps | 15.9 ps | signoff-41-1 |
| Decoder iteration | <= 800 cycles | 569 (455 ns) | 569 (455 ns) | bench `workload` |
| SSB record after the last RE | <= 2,000 cycles | 569 (455 ns) | 569 (455 ns) | bench `workload` |
| APP read to write-back | <= 8 cycles | 8 | 8 | decoder unit bench |
| Idle power, TT 0.7 V 25 C, typical SRAM views | <= 1.60 mW | 1.513 mW | 1.496 mW | power-41 |
| One SSB period of `ssb_track` (4,000 cycles, idle included) | <= 17.182 nJ | 11.53 nJ | 11.53 nJ | power-41 |
| Average at one SSB every 20 ms | <= 1.60 mW | 1.513 mW | 1.497 mW | power-41 |
| Workload power (sign-off), energy a cycle | <= 52.2 mW (41.8 pJ) | 50.65 mW, 40.5 pJ | 50.80 mW, 40.6 pJ | signoff-41-1 |
| Static IR drop, 1.5 / 0.3 mW in the SRAMs | <= 2% a rail | 1.14% (8.0 mV) | 1.30% (9.1 mV) | signoff-41-1 |
| DRC, LVS, routing | clean | clean | 0 DRC and router violations, LVS clean | signoff-41-1 |
| Loop convergence in four bursts | < 50 Hz, < 1 sample | 3.4 Hz, 0.23 samples | 3.4 Hz, 0.23 samples | bench `loop` |
| Scan | full scan, 16 chains | 21,176 flops, shift clean | 21,304 flops, shift clean | `make scan_shift` |
| Timing models | within 1% or 2 ps of flat timing | met | met | `make check_models` |
| Hand-off SDC at the release's period | stands alone in a plain timer | met | met | `make check_views_sdc` |
| Placed netlist equal to the RTL | proven | proven | proven | `make equiv` |
| Spare cells | at least release 2.1's 501 | 501 | 501 | `spares.tsv` of placement |
| Coverage | 90% lines and branches; at release 3.0's (99.48%, 98.24%) | 99.3%, 98.1% | 99.3%, 98.0% | signoff-41-1 |
| Mutants | 85% and 70% caught; at release 3.0's (96.7%) | 93.3%, 95% | 93.3%, 95% | signoff-41-1 |

## Closed and open

Closed in release 4.1: the SSB engine measures an SSB against the last
record accepted before its first beat's handshake at the pins, with the
correction carried through the pin and skid registers, and the SSB unit
bench's wait case (a record accepted while a first beat waits behind two
full buffer halves) failed on release 4.0's RTL and passes, with its planted
fault in CI; the flow's setup exception from `rst_n` to `pclk` covers only
the reset bypass, so the synchroniser's first stage keeps its bound through
placement, repair and routing (+67.8 ps in the flow's final report); the
tree's leaves are set to 64 registers after the first layout idled at
1.727 mW; `SIGNOFF PASS` of `pgd_fast`; `releases/4.1.sums`. The
specification now gives the reset length at 800 ps, both resets together for
two `clk` cycles, which correction and which configuration an SSB gets, the
loop registers' fields, the allowed `SSB_CELL` and `SSB_SPACING` values,
`JOB_STATUS` and `JOB_CYCLES` around a job, an APB access during `presetn`,
a waiting record whose index goes stale, the bytes outside `dec_keep`, the
input streams' rates and the CORDIC table. Release 4.0's work (the timing
plan, the three RTL cuts, the lockstep benches, the footprint) is in
`runs/release40.rst`.

Open, none of it in `signoff/pending`:

- Coverage (99.28% of lines, 97.99% of branches) and mutants (93.3%) are
  below release 3.0's (99.48%, 98.24%, 96.7%). The unreached items are the
  job check's cases for 9 and 10 columns, which no job reaches at 48 lanes
  (its equality test covers them), the rotation's same-column bypass, which
  no test reaches, and the skid buffer's side of the RE input, which the
  locked top-level bench never fills (the SSB unit bench's wait case does).
  The surviving mutant `rtl/dec/pgd_dec_cn_lane.sv:135` (bit 3 of `old_idx`
  on a record load) passes the locked top-level bench, whose decoder still
  converges, and fails the decoder's unit bench; the locked bench can't take
  that test.
- Hold at FF is +3.8 ps, on scan shift paths into the decoder lanes, where
  release 4.0 had +6.3 ps.
- Releases 2.1 and 3.0, still released as levels `pgd` and `pgd_compact`,
  keep the correction erratum ("Release notes", section "Erratum of releases
  1.0 to 4.0").
- The gold start states are ready exactly in time: `n_id` is taken three
  edges before the SSS setup, and no assertion guards that margin.
- The control mutant at `rtl/apb/pgd_apb_clk_side.sv:248` survives as in
  release 3.0 (the lockstep bench of the clock gates catches it); the
  check-node memory's read-flag survivor is proved undetectable
  (`tests/formal/cn_stage`).
- The read-to-write-back bound of 8 cycles is used in full, so the decoder
  has no cycle left for another stage there.
- The timing models from the router's timer read up to 15.9 ps pessimistic
  in OpenSTA on deep APB inputs (models-opensta-40, on release 4.0).
- Timing through the SRAMs and every power and IR-drop figure rest on the
  macros' typical-only views. The power simulations have no cell delays.
- A power-up with `rst_n` and `presetn` apart is outside the specification,
  and no run covers it.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's
self-tests and the generated-file check, the unit benches with the decoder's
read-to-write-back assertion and its planted fault, the SSB engine's wait
case and its planted fault, the job check against
release 3.0's and its planted fault, the four-state simulation, the lockstep
benches of the clock gates against release 1.2, the lockstep benches of the
pager and the SSB engine against release 3.0 with their planted faults and
the unchanged-file check, the proof of the staging register and its planted
fault, `signoff run --only lock,design,bench,coverage,mutants` on level
`pgd_fast`, the flow through placement with the floorplan check, the
equivalence proof of the placed netlist, `signoff run --early` of `pgd_fast`
on the placed DEF, and `signoff run --only lock,design` of levels `pgd` and
`pgd_compact` on their releases' exported sources. On a clean clone of commit `e9eaa61`, with an empty home folder and only
`PATH` and `TERM` set, it passed its 25 steps in 27 minutes (run ci-41);
later commits change only documents and records.

`make signoff` builds release 4.1 from a clean checkout: synthesis,
placement, clock tree, routing, GDS and the hand-off views, then the
project's own checks (floorplan, equivalence of the placed netlist, lane
sites, M7 bands, pin sides and threshold mix, scan shift, the LEF's open
bands, the LEF's size and pins against release 3.0's, the models against
flat timing, the hand-off SDC in a plain timer, the clock slew at every tree
pin at SS and FF in both modes, and the power scenarios at 800 ps with the
idle, period and average bounds), each also on a faulty copy that it must
fail, compares the build with `releases/4.1.sums`, and runs the whole
sign-off command on level `pgd_fast`. The release run is `make signoff
SIGNOFF_ARGS="--release -v"`. `make period_study` times a placed or routed
layout with `clk` at another period, `make slack_compare` sets the layout
timer's slack on the router's and the views' extraction beside sign-off's,
`make models_opensta` measures the models against flat timing with both in
OpenSTA, `make apb_fanout` records where the APB logic sits, and `make
worst_paths`, `make floorplan_picture` and `make clock_tree_picture` make
the path reports and the pictures. `make release_rebuild RELEASE=2.1` or
`RELEASE=3.0` rebuilds that release from its own commit (release 4.0 is
`make signoff` in a checkout of commit `fa396b0`) and writes its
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
