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

*Release 1.0 of the block (274.5 x 171.2 um core), drawn by
`flow/floorplan_picture.py` (`make floorplan_picture`) from the routed DEF
without its wiring. The RE buffers, the loop state and the SSB engine are in
the west, the decoder lanes around the APP and check-node macros in the middle
and east, with the QSN and the paging chain below them, and the hatched
columns are the M7 bands kept for the top.*

**Status: release 1.0, signed off.** The whole sign-off command with its
release bars gave `SIGNOFF PASS` (29 checks passed, none open, the lock
compared) on run release-3: a clean checkout of commit `58b7b35` built to GDS
and the hand-off views by `make signoff`, with the project's own checks
passing on the same layout. No item stands in a pending list.

RTL freeze is at commit `90e96c6`, which also froze the outline
(274.482 x 171.180 um core). No RTL, model or vector has changed since. The
bench gained two power scenarios (`idle`, `ssb_track`), which only mark a
window of steady activity.

## Targets and results

Measured figures come from the runs named in the last column; each run has a
record in `runs/`. release-3 is the release 1.0 run of commit `58b7b35`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Main clock, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | setup slack >= 0 at 941 ps | +44.5 ps at SS | release-3 |
| Hold, SS and FF, 8 ps uncertainty | slack >= 0 | +6.1 ps at FF | release-3 |
| APB clock 100 MHz, scan shift 100 MHz with `scan_en` timed | slack >= 0 in both modes | met; `scan_en` +3.2 ns setup, +18.9 ps hold | release-3, `runs/worst_paths.rst` |
| Port budgets, clock slew (60 ps), port skew | as locked | met; clock slew 45.7 ps, skew 21.1 ps, port skew 10.9 ps | release-3 |
| Static IR drop, 1.5 / 0.3 mW in the SRAMs | <= 2% a rail | VDD 1.06% (7.4 mV), VSS 0.94% at the typical corner, 44.4 mW | release-3 |
| DRC, LVS, routing | clean | 0 DRC and router violations, LVS clean | release-3 |
| Outline frozen at RTL freeze | die 47,953.0 to 47,953.3 um2 | 47,953.1 um2 (276.642 x 173.340 um) | release-3 |
| Decoder iteration | <= 800 cycles | 551 | bench `workload` |
| SSB record after the last RE | <= 2,000 cycles | 569 | bench `workload` |
| Loop convergence in four bursts, from 2 kHz and 16 samples | < 50 Hz, < 1 sample | 3.4 Hz, 0.23 samples | bench `loop` |
| SLVT share | <= 28% of cells | 5.5% | release-3, `make check_routed` |
| M7 tracks kept for the top | one third, open in the LEF | 1,450 of 4,323 (33.5%) free in 10 bands; the LEF leaves every band track open (35.6% of the tracks) | release-3, `make check_routed`, `make check_lef_bands` |
| Lane registers at their sites | <= 1.5 um | 0.27 um worst | release-3, `make check_routed` |
| Scan | full scan, 16 chains | 16 chains, 20,174 flops, shift clean | release-3, `make scan_shift` |
| Timing models | within 1% or 2 ps of flat timing | 0.7 ps worst, 4 models | release-3, `make check_models` |
| Coverage | 90% lines and branches | 99.5%, 98.5% | release-3 |
| Mutants | 85% and 70% caught | 93.3% (28 of 30), 90% (18 of 20); four survivors listed below | mutants-4, commit `3825693` (86.7% in release-3) |
| Size | about 89,000 synthesized and 99,000 placed cells planned at 48 lanes, ceiling 100,000 | 88,914 synthesized, 99,361 placed (with 501 spare cells) | release-3 |

## Closed and open

Closed: the specification, interface and design review table; the bit-exact
model; the RTL at 48 lanes; the top-level testbench with coverage and mutants
in CI; constraints for both modes, with `scan_en` timed in `shift`; the
floorplan; placement with spare cells; clock tree, routing, GDS and the
hand-off views (LEF with the M7 bands open, SS and FF models of both modes
checked against flat timing, one SPEF); the project's own checks of the
routed design; a repeatable rebuild (two clean checkouts give the same
results, `runs/rebuild.rst`); the per-unit size and the corrected plan; and
release 1.0, whose run passed the whole sign-off command with its release
bars.

Open, and not measured by any run here:

- The size is above the first plan of 50,000 cells (the locked limits file
  still says so in a comment). The decoder keeps two layers in flight and
  the SSB engine's correlator is twice its estimate, so at 48 lanes the
  design has 88,914 synthesized and 99,361 placed cells, under the 100,000
  ceiling. `runs/unit_sizes.rst` and the specification give the size of each
  unit. Transport blocks are limited to 360 bits with CRC24A.
- Timing through the SRAMs and every power and IR drop figure rest on the
  macros' typical-only views and are estimates.
- The timing models come from the router's timer, which bounds cells with
  state-dependent arcs over all their states. Read by OpenSTA, which
  sign-off runs, they are pessimistic by up to 25 ps (input hold of
  `apb_paddr[0]` at SS) on a few inputs with deep logic behind them.
- The flow's own make file redoes the floorplan after a fresh checkout over a
  restored build folder, because it compares two script dates. The results
  are the same, and a change of content is caught by the stages' content
  stamps.
- Four drawn mutants survive the bench and have no better test yet (run
  mutants-4): the inverted condition that loads the last accepted record on
  a status send (`pgd_apb_clk_side.sv:247`), a reset value of the check-node
  memory's read flag (`pgd_dec_cn_mem.sv:92`), `cfg_pending` of the SSB
  engine stuck after a configuration (`pgd_ssb_engine.sv:67`, which keeps the
  estimator's clock gate open, so that only power changes) and an inverted
  write condition of a lane's dirty flag (`pgd_dec_cn_lane.sv:302`). Two
  more survived release-3: the clk reset stuck in the both-resets term
  (`pgd_apb.sv:97`), which a new step of the bench's `reset_clk` test now
  catches, and the loop SRAM's clock gate held open through its test enable,
  which only changes power and was set aside by sign-off's rules in
  mutants-4.
- The frequency loop meets 50 Hz in four bursts from about 15 dB SNR a RE
  (model, 300 trials); the bench runs at a higher SNR.

## Release 1.0

Release 1.0 of `pgd_top` is the layout that commit `f7feb22` builds. Its
hand-off views were built by `make signoff` in a clean checkout of the
release commit `58b7b35` (run release-3), which differs from `f7feb22` only
in documents and the sign-off record, so every stage's inputs are the same.
A second clean checkout built the same files byte for byte (rebuild-2 in
`runs/rebuild.rst`). The release run passed the whole sign-off command with
its release bars; `runs/release.rst` has the report.

| File in `build/back` | Use | SHA-256 |
|---|---|---|
| `final/pgd_top.gds` | layout (SRAMs as empty cells of their LEF names) | `d56b5f48e0aeaff832ba5780c7398d69873529a41cad0ab469eba36e57c4b72a` |
| `views/pgd_top.lef` | abstract, M7 bands open | `0bfdc3cfe8fa546bab16a144813a087c5d8307b3273b4672775aceb9b00eff9a` |
| `views/pgd_top.v` | routed netlist | `188813032eb200ffbae83fb8333710fbc3f23e70f1565471bb4ea3fabd92d3c5` |
| `views/pgd_top_rc_nominal.spef` | parasitics, one RC set for every corner | `324cc7123cc9087164889b7bc72c74b71f6cec7b194a56d1c2a747a0a7ee1e0b` |
| `views/pgd_top_func_ss.lib` | model, mode func, SS | `bd9ed9e23f4cacdc19680880191948a758f9ff2c2962e8180c575910e4941a49` |
| `views/pgd_top_func_ff.lib` | model, mode func, FF | `4e3198ddd7317df2f9a1017df95a10ee8f2f8b0a04e7f0841f2a4a77af4ce85b` |
| `views/pgd_top_shift_ss.lib` | model, mode shift, SS | `5c26ea01c34c5e524499bec6664c5210a593cbde241d7d9f29849514a0b991da` |
| `views/pgd_top_shift_ff.lib` | model, mode shift, FF | `e95fd667b4c4da44b2264430448dd0a7804bdd0ce7b38a6ed85655efc030e91a` |
| `views/pgd_func.sdc` | constraints, mode func | `57e7411e34b94b42d35d27bea5e2783e026e3c51c8c71442225cd0db1c946104` |
| `views/pgd_shift.sdc` | constraints, mode shift | `8b38eb056aab754336f8663ac6ba7a8f76bb1b0d9978bf69f2fca197690cfc18` |
| `views/pgd_common.sdc` | constraints of both modes | `4d9dd9bf6463eec0220055107f8fb6040acf1128198107cf541280642e3e9d7a` |
| `views/pgd_top_timing.txt` | clock insertion and port timing tables | `a9e2a797acf6fc444b7eb3fc1110228e977968981b04eff334da3363624cc046` |

The GDS and the SPEF carry the time at which they were written, so a rebuild
gives other checksums for them. Without those dates their digests are
`05f8f09b72caab84` (`flow/gds_digest.py`) and `11102538332eb940` (the SPEF
without its `*DATE` line), which `flow/compare_builds.sh` compares.

Known limits of the views, described in `doc/integration.rst`:

- The SRAMs have typical-only timing and power views, so every path through
  them, the power and the IR drop are estimates.
- The models are written by the router's timer, which bounds cells with
  state-dependent arcs, and are pessimistic by up to 25 ps on a few inputs
  when read by OpenSTA.
- There is one SPEF, because the kit has one set of extraction rules, and
  both the SS and FF models rest on it.
- The GDS holds the SRAMs as empty cells, to be replaced by the macros'
  layouts at the top.
- The constraints source the sign-off command's `at_mean_arrival` helper to
  count the port budgets from the registers' mean clock arrival.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's
self-tests and the generated-file check, the unit benches, the four-state
simulation, `signoff run --only lock,design,bench,coverage,mutants`, the
flow through placement with the floorplan check, the equivalence proof of
the placed netlist, and `signoff run --early` on the placed DEF. It takes
about 20 minutes.

`make signoff` rebuilds everything from a clean checkout to GDS and the
hand-off views, runs the project's own checks of the routed design and the
views (floorplan, equivalence of the placed netlist, lane sites, M7 bands,
pin sides and threshold mix, scan shift, the LEF's open bands, the models
against flat timing and the power scenarios, each also on a faulty copy that
it must fail), and then the whole sign-off command. The release run was
`make signoff SIGNOFF_ARGS="--release -v"`, after a whole run with `--record`
had written `runs/signoff.csv`. `make worst_paths` and `make
floorplan_picture` make the path reports and the picture above from the
routed block.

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
| `signoff/` | sign-off configuration, locked limits, own checks |
| `doc/` | specification (`plan.rst`), interface, integration notes, design review |
| `runs/` | the table of runs and a record of each run that decided something |
