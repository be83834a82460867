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

*Release 2.0 (274.5 x 171.2 um core), drawn by `flow/floorplan_picture.py`
(`make floorplan_picture`) from the routed DEF of commit `82e15ed` without
its wiring: the RE buffers, loop state and SSB engine in the west, the
decoder lanes around the APP and check-node macros, the QSN and the paging
chain below them, and the M7 bands kept for the top hatched. The clock gates
and the registers they feed are in `doc/images/pgd_clock_tree.png`
(`make clock_tree_picture`).*

**Status: release 2.0 is signed off by the sign-off command, with two
targets of the project's own checks open.** Release 2.0 is a new revision
of release 1.2's RTL with exactly its function and register map (`ID` reads 0x50474403), clock-gated
where the block idles, and laid out again from synthesis in the frozen
outline. The whole run of `signoff/pgd.toml` on the layout of commit
`82e15ed` gave `SIGNOFF PASS` (run signoff-20-2, with `--record`), and the
idle power fell from 2.857 mW to 1.466 mW. One SSB costs 6.58 nJ above the
idle power, against the 6.47 nJ of release 1.2, and at SS 151 clock tree
pins are over the 60 ps clock slew, as in release 1.2; both stay open in
`signoff/pending` (below). The release run, `make signoff
SIGNOFF_ARGS="--release -v"` in a clean checkout of commit `f7ec49f`
(release-20b, `runs/release20.rst`), rebuilt release 2.0 from the RTL, found
it equal to `releases/2.0.sums`, passed the project's own checks with the
two open items printed as open, and gave `SIGNOFF PASS` with the release
bars and the record. Later commits change only documents, records and the
wording of the pending rows. Releases 1.0, 1.1 and 1.2,
their checksums and the erratum of 1.0 and 1.1 are in the release notes,
`doc/releases.rst`, and `make release_rebuild RELEASE=1.2` rebuilds them
from their own commits.

The RTL freeze of release 2.0 is commit `91e1254`, whose layout was the
first that sign-off judged (signoff-20-1). Later commits changed the layout
scripts, the benches and the documents, not the RTL.

## Targets and results

Release 2.0's figures come from signoff-20-2 and the power run power-5 on
the layout of commit `82e15ed`, and release 1.2's from its release run
eco2-release (commit `022c9ae`) or, for power, from release12-power on its
rebuilt netlist. Each run has a record in `runs/`.

| Target | Required | Release 1.2 | Release 2.0 | Run (2.0) |
|---|---|---|---|---|
| Main clock, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | setup slack >= 0 at 941 ps | +44.5 ps | +44.4 ps | signoff-20-2 |
| Hold at FF, 8 ps uncertainty | slack >= 0 | +6.1 ps | +6.6 ps | signoff-20-2 |
| APB clock 100 MHz, scan shift 100 MHz with `scan_en` timed | slack >= 0 in both modes | met | met; shift +2.36 ns setup, +6.6 ps hold | signoff-20-2, `runs/worst_paths.rst` |
| Clock gate enables | setup and hold met | - | +214 ps setup (`fe_corr_ready`), +29 ps hold | paths-20-1 |
| Clock slew at register pins at TT (60 ps), port-register skew (47 ps) | as locked | 45.7 ps, 10.9 ps | 42.7 ps, 34.1 ps | signoff-20-2 |
| Clock slew at every tree pin, each corner and mode | <= 60 ps | 151 pins over at SS, worst 73.5 ps (the same check on release 1.2's layout) | 151 pins over at SS, worst 82.0 ps, open; FF 57.0 ps | `make check_clock_slew`, release-20b |
| Idle power, TT 0.7 V 25 C, typical SRAM views | <= 1.60 mW | 2.857 mW | 1.466 mW | power-5 |
| One SSB above idle | <= 6.47 nJ | 6.43 nJ | 6.58 nJ, open | power-5 |
| Workload power (sign-off) | <= 44.4 mW | 44.4 mW | 43.5 mW | signoff-20-2 |
| Static IR drop, 1.5 / 0.3 mW in the SRAMs | <= 2% a rail | 1.06% | 1.01% (7.1 mV) | signoff-20-2 |
| DRC, LVS, routing | clean | clean | 0 DRC and router violations, LVS clean | signoff-20-2 |
| Outline frozen at RTL freeze | die 47,953.0 to 47,953.3 um2 | 47,953.1 um2 | 47,953.1 um2 (276.642 x 173.340 um) | signoff-20-2 |
| Decoder iteration | <= 800 cycles | 551 | 551 | bench `workload` |
| SSB record after the last RE | <= 2,000 cycles | 569 | 569 | bench `workload` |
| Loop convergence in four bursts, from 2 kHz and 16 samples | < 50 Hz, < 1 sample | 3.4 Hz, 0.23 samples | 3.4 Hz, 0.23 samples | bench `loop` |
| SLVT share | <= 28% of cells | 5.5% | 4.5% (4,463 of 99,952) | `make check_routed` |
| M7 tracks kept for the top | one third, open in the LEF | 33.5% free in 10 bands | 1,450 of 4,323 (33.5%) free, every band track open in the LEF | `make check_routed`, `make check_lef_bands` |
| Pin sides and order | front end and LLR west, decoded data and APB east | met | 208 west, 159 east; the order comes from the unchanged pin script, and no check holds it | `make check_routed`, `make check_floorplan` |
| Lane registers at their sites | <= 1.5 um | 0.27 um | 0.27 um | `make check_routed` |
| Scan | full scan, 16 chains | 16 chains, 20,174 flops | 16 chains, 20,174 flops, shift clean | `make scan_shift` |
| Timing models | within 1% or 2 ps of flat timing | met | met | `make check_models` |
| Hand-off SDC | stands alone in a plain timer | met | met | `make check_views_sdc` |
| Function against release 1.2 | every visible output equal, cycle by cycle | - | five changed modules, 2,000,000 cycles each, no mismatch | `tests/gating/run.sh` |
| Coverage | 90% lines and branches | 99.5%, 98.5% | 99.5%, 98.2% | signoff-20-2 |
| Mutants | 85% and 70% caught | 96.7%, 100% | 96.7%, 95% | signoff-20-2 |
| Size | ceiling 100,000 synthesized cells | 88,914 | 88,954 synthesized, 99,952 placed | signoff-20-2 |

## Closed and open

Closed: the gating plan with its table of every register group clocked in
idle (`doc/plan_clocking.rst`, "Clock gating"), its design review and the
fixes it brought (`doc/design_review.rst`, "Release 2.0 review"), the gated
RTL with every gate behind `pgd_clock_gate` and open in shift, lockstep
benches that hold each changed module to release 1.2 and fail on two planted
faults, unit benches that meet the gated clocks, the layout of release 2.0
from synthesis to GDS and hand-off views, the project's own checks on it
(each also failing on a faulty copy), the idle-power bound, `SIGNOFF PASS`
of the whole sign-off run, the release table `releases/2.0.sums`, and the
rebuild of releases 1.0 to 1.2 from their own commits (release-rebuild-1).

Open:

- One SSB takes 6.58 nJ above idle, against release 1.2's 6.47 nJ (row
  `power_ssb_energy` in `signoff/pending`). Release 1.2 clocked the SSB
  input's 305 registers in every cycle and counted them in its idle power,
  and release 2.0 clocks them only during an SSB, which moves about
  0.15 nJ into each SSB. A single input gate (6.67 nJ, power-3), the five
  input gates (6.58 nJ) and two other clusterings of the clock tree (6.63 and
  6.62 nJ, cts-3 and cts-4) all missed it. At one SSB every 20 ms the block
  draws 1.466 mW, against 2.857 mW in release 1.2.
- At SS, 151 pins of the `clk` tree are over the 60 ps clock slew, worst
  82.0 ps, in both modes (row `clock_slew_tree`); at FF the worst is
  57.0 ps. They are the long net to the gates of the RE buffers and the loop
  state, the SRAM gates' outputs and seven inner nets of the decoder's gated
  tree. The tree builder aims its slew at the register pins alone, and the
  SRAM gates join the tree after it is built. Release 1.2's layout has the
  same 151 pins over (73.5 ps); no check measured it before this release.
  Three other trees missed it too, the best with 65 pins over at 76.9 ps
  (slew-1 to slew-3, `runs/release20.rst`).
- One control mutant survives sign-off's draw: the restore's reload term in
  the enable of the clk side's status gate
  (`rtl/apb/pgd_apb_clk_side.sv:248`). The top-level bench is locked and
  never makes that reload visible; the lockstep bench of `pgd_apb_clk_side`
  catches it as a planted fault. The survivor of the check-node memory's
  read flag is proved undetectable (`tests/formal/cn_stage`).
- The bench runs take 46 s in a run of the function checks alone, over the
  40 s that sign-off asks for; the checks pass, and gate-level runs and
  mutants get slower.
- Timing through the SRAMs and every power and IR-drop figure rest on the
  macros' typical-only views and are estimates. Leakage at a hot corner will
  be several times the 25 C figures, and the power simulations have no cell
  delays, so glitch power is left out.
- The timing models come from the router's timer, which bounds cells with
  state-dependent arcs over all their states; read by OpenSTA they are
  pessimistic by up to 25 ps on a few deep inputs (release 1.0's
  measurement, not repeated for 2.0).
- A power-up with `rst_n` and `presetn` apart is outside the specification,
  as in release 1.2, and no run covers it.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's
self-tests and the generated-file check, the unit benches, the four-state
simulation, the lockstep benches against release 1.2 and their planted
faults, the proof of the staging register and its planted fault,
`signoff run --only lock,design,bench,coverage,mutants`, the flow through
placement with the floorplan check, the equivalence proof of the placed
netlist, and `signoff run --early` on the placed DEF. On a clean clone of
commit `f7ec49f` it passed its 15 steps in 17 minutes.

`make signoff` rebuilds release 2.0 from a clean checkout: synthesis,
placement, clock tree, routing, GDS and the hand-off views, then the
project's own checks (floorplan, equivalence of the placed netlist, lane
sites, M7 bands, pin sides and threshold mix, scan shift, the LEF's open
bands, the models against flat timing, the hand-off SDC in a plain timer,
the clock slew at every tree pin, and the power scenarios with the idle and
SSB bounds), each also on a faulty
copy that it must fail, compares the build with `releases/2.0.sums`, and
runs the whole sign-off command. The release run is
`make signoff SIGNOFF_ARGS="--release -v"`. `make worst_paths`, `make
floorplan_picture` and `make clock_tree_picture` make the path reports and
the pictures, `make power_bound_fails` runs the power bound on release
1.2's netlist from `make release_rebuild RELEASE=1.2`, where it must fail.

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
