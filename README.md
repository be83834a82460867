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

**Status: releases 1.0, 1.1 and 1.2, each signed off.** Release 1.0 is the
first layout. Release 1.1 is a metal-only ECO of it on six spare cells: a
write to a read-only register completes with `apb_pslverr`, and `ID` reads
0x50474402. Release 1.2 is a metal-only ECO of release 1.1 on four more
spares: after an `rst_n` reset, `CORR_TIMING`, `CORR_FREQ` and `CORR_SSB`
hold the record that the front end last accepted, wherever the reset fell,
which mends an erratum of releases 1.0 and 1.1, and `ID` reads 0x50474403.
One `make signoff SIGNOFF_ARGS="--release -v"` in a clean checkout of commit
`022c9ae` rebuilt all three releases, found 1.0 and 1.1 equal to their
release tables, ran the project's own checks on each layout, and gave
`SIGNOFF PASS` with the release bars on all three configurations: runs
release-5 (`signoff/pgd.toml`), eco1-release-2 (`signoff/pgd_eco1.toml`) and
eco2-release (`signoff/pgd_eco2.toml`). One item of each ECO is pending in
`signoff/pending`: DRC window 6,2, which holds changed wires and which
sign-off's sample drew for none of the seeds tried, so that the flow's own
deck checks it instead (below).

RTL freeze of release 1.0 is at commit `90e96c6`, which also froze the
outline (274.482 x 171.180 um core). The RTL of release 1.0 has not changed
since; the RTL of releases 1.1 and 1.2 is the patch set in `eco/` applied to
a copy, 1.1's patches first. The bench gained two power scenarios (`idle`,
`ssb_track`), which only mark a window of steady activity, and steps that
catch four of the five mutants that had survived. The fifth can't be caught
by any test, which a proof shows (`doc/design_review.rst`).

## Targets and results

Measured figures come from the runs named in the table; each run has a
record in `runs/`. release-3 is the release 1.0 run of commit `58b7b35`,
eco1-record and eco2-record the whole runs of releases 1.1 and 1.2 that
wrote their records (`runs/eco1.rst`, `runs/eco2.rst`), and release-5,
eco1-release-2 and eco2-release the release runs of all three from the clean
checkout of commit `022c9ae`. Where a later release is not named, its ECO
leaves the figure as it is, and its record run measured the same value.

| Target | Required | Release 1.0 | Release 1.1 | Release 1.2 | Run |
|---|---|---|---|---|---|
| Main clock, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | setup slack >= 0 at 941 ps | +44.5 ps at SS | +44.5 ps | +44.5 ps | release-3, eco1-record, eco2-record |
| Hold, SS and FF, 8 ps uncertainty | slack >= 0 | +6.1 ps at FF | +6.1 ps | +6.1 ps | release-3, eco1-record, eco2-record |
| APB clock 100 MHz, scan shift 100 MHz with `scan_en` timed | slack >= 0 in both modes | met; `scan_en` +3.2 ns setup, +18.9 ps hold | met | met | release-3 (`runs/worst_paths.rst`), eco1-record, eco2-record |
| Port budgets, clock slew (60 ps), port skew | as locked | met; clock slew 45.7 ps, skew 21.1 ps, port skew 10.9 ps | met, same tree | met, same tree | release-3, eco1-record, eco2-record |
| Static IR drop, 1.5 / 0.3 mW in the SRAMs | <= 2% a rail | VDD 1.06% (7.4 mV), VSS 0.94% at the typical corner, 44.4 mW | met, 44.4 mW | VDD 1.06%, 44.4 mW | release-3, eco1-record, eco2-record |
| DRC, LVS, routing | clean | 0 DRC and router violations, LVS clean | the same; DRC on 9 of the 10 windows with changed wires, the tenth by the flow's deck | the same; DRC on 16 of the 17 windows with changed wires, the last by the flow's deck | release-3, eco1-record, eco2-record, `runs/eco1.rst`, `runs/eco2.rst` |
| Outline frozen at RTL freeze | die 47,953.0 to 47,953.3 um2 | 47,953.1 um2 (276.642 x 173.340 um) | 47,953.1 um2 | 47,953.1 um2 | release-3, eco1-record, eco2-record |
| Metal-only ECO | no cell added, removed or moved; base layers, clock tree, pins, M5 to M9 unchanged | - | 0 cells added, removed, moved; 19 nets rerouted; M1 to M4 and V1 to V3 changed | 0 cells added, removed, moved; 16 nets rerouted; M1 to M4 and V1 to V3 changed | eco1-record, eco2-record (`frozen`, `goals`) |
| `CORR_*` after an `rst_n` reset | the last accepted record once `STATUS.clk_reset` reads 0 | erratum: wrong at reset offsets -2 to 4 | erratum, the same | met at offsets -4 to 44, and with `presetn` at the restore | bench `reset_corr` on 1.1 and 1.2, unit bench of `pgd_apb` |
| Decoder iteration | <= 800 cycles | 551 | 551 | 551 | bench `workload` |
| SSB record after the last RE | <= 2,000 cycles | 569 | 569 | 569 | bench `workload` |
| Loop convergence in four bursts, from 2 kHz and 16 samples | < 50 Hz, < 1 sample | 3.4 Hz, 0.23 samples | 3.4 Hz, 0.23 samples | 3.4 Hz, 0.23 samples | bench `loop` |
| SLVT share | <= 28% of cells | 5.5% | 5.5% | 5.5% | release-3, `make check_routed` on each |
| M7 tracks kept for the top | one third, open in the LEF | 1,450 of 4,323 (33.5%) free in 10 bands; the LEF leaves every band track open (35.6% of the tracks) | the same | the same | `make check_routed`, `make check_lef_bands` on each |
| Lane registers at their sites | <= 1.5 um | 0.27 um worst | 0.27 um | 0.27 um | `make check_routed` on each |
| Scan | full scan, 16 chains | 16 chains, 20,174 flops, shift clean | the same | the same | `make scan_shift` on each |
| Timing models | within 1% or 2 ps of flat timing | 0.7 ps worst, 4 models | 0.7 ps worst | 0.7 ps worst | `make check_models` on each |
| Hand-off SDC | readable by the top | sources the sign-off helper (finding 1 of the release 1.0 review) | stands alone, clean in a plain timer | the same files as 1.1 | `make check_views_sdc`, views-sdc-1 |
| Coverage | 90% lines and branches | 99.5%, 98.5% | 99.5%, 98.5% | 99.5%, 98.5% | release-3, eco1-record, eco2-record |
| Mutants | 85% and 70% caught | 96.7% (29 of 30), 100% (20 of 20) with the new bench steps (93.3% and 90% before, mutants-4) | 96.7% (29 of 30), 100% (20 of 20) | 96.7% (29 of 30), 100% (20 of 20); the survivor proven undetectable | release-4, eco1-record, eco2-record, `tests/formal/cn_stage` |
| Size | about 89,000 synthesized and 99,000 placed cells planned at 48 lanes, ceiling 100,000 | 88,914 synthesized, 99,361 placed (with 501 spare cells) | 99,361 placed, 6 spares used | 99,361 placed, 9 spares used | release-3, eco1-record, eco2-record |

## Closed and open

Closed: the specification, interface and design review table; the bit-exact
model; the RTL at 48 lanes; the top-level testbench with coverage and mutants
in CI; constraints for both modes, with `scan_en` timed in `shift`; the
floorplan; placement with spare cells; clock tree, routing, GDS and the
hand-off views (LEF with the M7 bands open, SS and FF models of both modes
checked against flat timing, one SPEF); the project's own checks of the
routed design; a repeatable rebuild (two clean checkouts give the same
results, `runs/rebuild.rst`, and `make signoff` checks every rebuild of
releases 1.0 and 1.1 against their release tables); the per-unit size and
the corrected plan; release 1.0; release 1.1, the metal-only ECO with
hand-off SDC that stands alone; release 1.2, the metal-only ECO that keeps
`CORR_*` current through an `rst_n` reset, reviewed before the ECO
(`doc/design_review.rst`) and tested before and after it; and the proof that
the last surviving mutant can't be seen at any port or register.

Open, and not measured by any run here:

- Window 6,2 of the die (59.28 to 69.16 um, 19.26 to 28.89 um) holds
  changed wires of both ECOs, but sign-off's DRC sample drew it in none of
  the samples drawn: for release 1.1 the default and seeds 1 to 50 and 53
  with an earlier version of the command, and the default and seeds 1 to 23
  with version 1.6d, whose sample is the same for every layout of this die.
  Each release has a row in `signoff/pending` with a 'tool:' reason. In
  their place `make eco_drc_clip` and `make eco2_drc_clip` run the flow's
  KLayout deck on clips of the release and the one before it and find no
  new marker in the window.
- Releases 1.0 and 1.1 keep their erratum: after a `rst_n` reset that falls
  close to an acceptance, `CORR_*` show the record before the last accepted
  one until the next acceptance (`doc/integration.rst`). Release 1.2 mends
  it.
- The bench runs take 41 s (eco2-release) to 48 s in a run of the function
  checks alone under load, over the 40 s that sign-off asks for; release 1.0
  took 42 s (release-5) and release 1.1 47 s (eco1-record). Release 1.2
  adds `reset_corr`, about 3 s. The checks pass, and sign-off notes that
  gate-level runs and mutants get slower.
- The size is above the first plan of 50,000 cells. The locked limits now
  give the corrected plan of about 89,000 cells in their comment. The decoder
  keeps two layers in flight and the SSB engine's correlator is twice its
  estimate, so at 48 lanes the design has 88,914 synthesized and 99,361
  placed cells, under the 100,000 ceiling. `runs/unit_sizes.rst` and the
  specification give the size of each unit. Transport blocks are limited to
  360 bits with CRC24A.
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
- The frequency loop meets 50 Hz in four bursts from about 15 dB SNR a RE
  (model, 300 trials); the bench runs at a higher SNR.
- The proof of the surviving mutant restates the lanes' record select rather
  than taking it from the lane, and leaves out the Q-slot assertion, whose
  plain induction fails (`doc/design_review.rst`).
- A power-up with `rst_n` and `presetn` apart is outside the specification:
  release 1.2 then shows the engine's undefined copy in `CORR_*`. No run
  covers it.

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
`releases/1.0.sums` holds this table, and `make signoff` checks every
rebuild of release 1.0 against it (`make check_release10`).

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
  count the port budgets from the registers' mean clock arrival, so the top
  cannot read them as they are. Release 1.1 hands off constraints that stand
  alone.

## Release 1.1

Release 1.1 answers two requests of the modem's integration. A write to a
read-only register (`ID`, `STATUS`, `JOB_STATUS`, `JOB_CYCLES`,
`SSB_STATUS`, `SSB_METRIC`, `CORR_TIMING`, `CORR_FREQ`, `CORR_SSB`)
completes with `apb_pslverr` and changes nothing, so that a software fault
is reported rather than dropped, and `ID` reads 0x50474402, so that
software can tell the releases apart. `doc/interface.rst` gives both
releases' behaviour.

The change is made in metal only, on the routed database of release 1.0.
The RTL and bench changes are the patches in `eco/`, which `make` applies to
a copy; the copy's RTL is synthesised alone as the reference for
equivalence. `flow/eco1.tcl` rewires the NAND2, NOR2 and AO22 spares of the
two core clusters beside the register file to existing decode nets and
routes the 19 touched nets incrementally. No cell is added, removed or
moved. The metal and via layers that change are M1, M2, M3, M4, V1, V2 and
V3, seven mask layers: seven masks where each is printed in one exposure,
more where a process splits one of them (the kit defines no mask colours).
M5 to M9, the M7 bands, the base layers, the clock tree and the pins are
unchanged, as sign-off's frozen check shows. `runs/eco1.rst` has the logic,
the route, the DRC windows and the sign-off reports.

![Release 1.1 ECO wiring](doc/images/pgd_eco1.png)

*The wires of the release 1.1 ECO (layout of eco1-record, commit `7d23f30`),
drawn by `flow/eco_picture.py` (`make eco_picture`) from the routed DEF of
each release over x 62.3 to 74.5 um, y 20.4 to 67.7 um. Wires added on the
19 nets are coloured by layer and removed ones, such as the old tie stubs,
are dashed. Insets A and B magnify the two spare clusters, whose NAND2, NOR2
and AO22 (orange) now carry the logic, and C and D the cells that take the
new nets (blue).*

The hand-off views of release 1.1 were built by `make signoff` in a clean
checkout of commit `7d23f30`, whose release run of `signoff/pgd_eco1.toml`
(eco1-release, `--release`) is in `runs/eco1.rst`. The same run rebuilt
release 1.0 and found it equal to `releases/1.0.sums`. The project's checks
on the ECO layout passed there too: lane sites, M7 bands, pin sides and
threshold mix, scan shift, the LEF's open bands, the models against flat
timing and the hand-off SDC in a plain timer. `releases/1.1.sums` holds this
table, and `make check_release11` compares a build with it.

| File in `build/eco1` | Use | SHA-256 |
|---|---|---|
| `final/pgd_top.gds` | layout (SRAMs as empty cells of their LEF names) | `b784ec630a0c25a0ee02292bf7ea5c1a500423bfda6deee20b4a09ce1b7b3a3d` |
| `views/pgd_top.lef` | abstract, M7 bands open | `625726efb5bb1a080212bd351c108ed9bb6deb3f46c792ef5ed2c9c92116c7cf` |
| `views/pgd_top.v` | routed netlist | `5b2ca4d71de6cc4716c02e4c4e8638058f2ec97945201ae501ca5fe360a04ffb` |
| `views/pgd_top_rc_nominal.spef` | parasitics, one RC set for every corner | `0444ad1371abe7377964ca11f173ea5705cfb9f9f30eee24d9eec427e8b590ad` |
| `views/pgd_top_func_ss.lib` | model, mode func, SS | `5b326aa6811d46e0ce3c5a3778b99ee89f4b3fad9b5abf252c901f8f139621eb` |
| `views/pgd_top_func_ff.lib` | model, mode func, FF | `cea9681576c09ccb63944a304338590904311b9a1b132cbeb790226300a74af9` |
| `views/pgd_top_shift_ss.lib` | model, mode shift, SS | `374fbe55af75030cb7b8b979565af0a2d5f94f44df80a4214cdbd8f2079191ab` |
| `views/pgd_top_shift_ff.lib` | model, mode shift, FF | `0b7a75faf21234521bd7c04dce31b7da1e2fa6160ae81058015b81cce7aa2845` |
| `views/pgd_func.sdc` | constraints, mode func, standing alone | `fcdec3ab4f02b29d007ff36a41dabbd591a03b08a06c02ce7f6a75d91a28803c` |
| `views/pgd_shift.sdc` | constraints, mode shift, standing alone | `e1e9372b13b87be635bb45a0d0a9cc8c52b0cc7872f3343bda94987f2e90791a` |
| `views/pgd_top_timing.txt` | clock insertion and port timing tables | `a0b9afb755f9cbfe902a96f246a576e8f0417b0d9967f231c292aecb767146ce` |

The GDS and SPEF checksums are those of that clean build; a rebuild gives
others, because both carry the time they were written. Without their dates
the digests are
`205b14379f2a0f54` and `54b935786000d84a`, as `releases/1.1.sums` gives them in
full. The release 1.1 SDC replaces the three constraint files of release
1.0. Release 1.1 keeps the other known limits of release 1.0's views.

## Release 1.2

Release 1.2 mends an erratum of releases 1.0 and 1.1. After an `rst_n`
reset that falls just after the front end accepted a correction record, the
reset dropped the status word that carried the record to `pclk`, and the
restore after the reset reloaded the older words, so `CORR_TIMING`,
`CORR_FREQ` and `CORR_SSB` showed the record before the one in use until the
next acceptance. In release 1.2 the first restore after the reset also
starts one status send, with no event bits, and that send carries the SSB
engine's own copy of the last accepted record, which the reset does not
clear. Once `STATUS.clk_reset` reads 0, the three words hold the record that
the front end last accepted, wherever the reset fell. The same send brings
the cleared engine's status, so `SSB_STATUS` and `SSB_METRIC` read 0 after
the reset, and `ID` reads 0x50474403. `doc/interface.rst` gives the
behaviour of every release, and the clocking plan works the reset cases
through cycle by cycle, with the fixes that were weighed. The change was
reviewed before the ECO, and the review's first finding, a `presetn` that
starts just as the restore is taken, changed the design
(`doc/design_review.rst`).

The change is a metal-only ECO on the routed database of release 1.1, made
by `flow/eco2.tcl` from the patches `eco/04_rtl.patch` to
`eco/06_unit_apb.patch`, which apply after those of release 1.1. It needs no
register: an AO22, a NAND2, an INV and a NOR2 of the estimator's spare
cluster beside the register file take three new product terms of the send
and record-load decodes, the release 1.1 AO22 of the ID bit goes back to its
ties, and 15 nets are rewired and one removed. No cell is added, removed or
moved, and no fill is touched. The metal and via layers that change are M1,
M2, M3, M4, V1, V2 and V3, seven mask layers as in release 1.1; M5 to M9,
the M7 bands, the base layers, the clock tree and the pins are unchanged, as
sign-off's frozen check shows. `runs/eco2.rst` has the cone, the spares in
reach by type, the route, the tests before the ECO, the DRC windows and the
sign-off reports.

![Release 1.2 ECO wiring](doc/images/pgd_eco2.png)

*The wires of the release 1.2 ECO against release 1.1 (layout of
eco2-record, which commit `022c9ae` rebuilds), drawn by `flow/eco_picture.py`
(`make eco2_picture`) over x 29.1 to 73.7 um, y 20.4 to 133.4 um. Wires added
on the 16 nets are coloured by layer and removed ones are dashed. Inset A
magnifies the estimator's spare cluster, whose AO22, NAND2, INV and NOR2
(orange) now carry the logic, B the AO22 tied back, and C to E the cells
that take the new nets (blue). The long wire in the west is `restore_valid`
from its register beside the SSB engine.*

The hand-off views of release 1.2 were built by `make signoff` in the clean
checkout of commit `022c9ae`, whose release run of `signoff/pgd_eco2.toml`
(eco2-release, `--release`) is in `runs/eco2.rst`. The project's checks on
the layout passed there: lane sites, M7 bands, pin sides and threshold mix,
scan shift, the LEF's open bands, the models against flat timing and the
hand-off SDC in a plain timer. `releases/1.2.sums` holds this table, written
from the working build before the clean run, and `flow/check_release.py` found
the clean build equal to it (11 files).

| File in `build/eco2` | Use | SHA-256 |
|---|---|---|
| `final/pgd_top.gds` | layout (SRAMs as empty cells of their LEF names) | `6e58f2a5faeff7e0dd76f856855fe76533b20006f4a0f4e874b8f497271e062e` |
| `views/pgd_top.lef` | abstract, M7 bands open | `11a476022524310b03883742586a767dd2a0cda8c9a4b2cc9ed28aa4639501db` |
| `views/pgd_top.v` | routed netlist | `325e4d044a66733cc9db51fd25ad5d97be1ab9cc2cfefce73a4b25a13c03165f` |
| `views/pgd_top_rc_nominal.spef` | parasitics, one RC set for every corner | `1b27adf930a8a3ead5f9662e6a842e0bd0d6560643f9b04ab23e1b892bcae891` |
| `views/pgd_top_func_ss.lib` | model, mode func, SS | `b08a853b3c8d7920962b0088e2e009d0b7369de580f8f6cb7a43ffaefb5c494d` |
| `views/pgd_top_func_ff.lib` | model, mode func, FF | `7cdfba7f73362d5c24e9003bd294594b47ac26379da9aef7038e54c9237f39ba` |
| `views/pgd_top_shift_ss.lib` | model, mode shift, SS | `93b9d24d5cc00a18daab59552b6739b717f3ae4378dfee1118e306064dda649e` |
| `views/pgd_top_shift_ff.lib` | model, mode shift, FF | `cde7a85439695055d2d95d4c7e78d6df37c164166437ad85ca632390b77a73b3` |
| `views/pgd_func.sdc` | constraints, mode func, standing alone (as release 1.1) | `fcdec3ab4f02b29d007ff36a41dabbd591a03b08a06c02ce7f6a75d91a28803c` |
| `views/pgd_shift.sdc` | constraints, mode shift, standing alone (as release 1.1) | `e1e9372b13b87be635bb45a0d0a9cc8c52b0cc7872f3343bda94987f2e90791a` |
| `views/pgd_top_timing.txt` | clock insertion and port timing tables | `cd1e030f31d8fdff6b24fadc34ec65c3871ce698e0f6af307a77b68a17b00d06` |

The GDS and SPEF checksums are those of that clean build; without their
dates the digests are `a8e5b341f659b880` and `489632793d846555`, as `releases/1.2.sums`
gives them in full. Release 1.2 keeps the known limits of release 1.1's
views.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's
self-tests and the generated-file check, the unit benches (and the APB unit
bench on the release 1.1 and 1.2 copies), the four-state simulation, the
proof of the staging register (`tests/formal/cn_stage`) and its planted
fault, `signoff run --only lock,design,bench,coverage,mutants` on release
1.0, `--only design,bench` on releases 1.1 and 1.2, the flow through
placement with the floorplan check, the equivalence proof of the placed
netlist, and `signoff run --early` on the placed DEF. It takes about 20
minutes.

`make signoff` rebuilds everything from a clean checkout. For release 1.0 it
builds GDS and the hand-off views, runs the project's own checks of the
routed design and the views (floorplan, equivalence of the placed netlist,
lane sites, M7 bands, pin sides and threshold mix, scan shift, the LEF's
open bands, the models against flat timing and the power scenarios, each
also on a faulty copy that it must fail) and compares the result with the
release table. It then makes release 1.1: the patched copy (`make
eco_sources`) and its synthesis, the ECO stage on the routed database, the
GDS and views, the same checks on the ECO layout, the hand-off SDC check
(which must fail on release 1.0's SDC), the release table and the flow's DRC
deck on window 6,2. Release 1.2 follows from release 1.1 in the same way
(`make eco2`, with the APB unit bench and its planted faults and the flow's
deck on window 6,2). Last come the whole sign-off command on
`signoff/pgd.toml`, `signoff/pgd_eco1.toml` and `signoff/pgd_eco2.toml`. The
release runs were `make signoff SIGNOFF_ARGS="--release -v"`, after whole
runs with `--record` had written `runs/signoff.csv`; `make check_release12`
then compared the rebuilt release 1.2 with its table. `make
eco_drc_windows` and `make eco2_drc_windows` run the further DRC samples of
each ECO (each lists window 6,2 as unchecked and fails). `make
worst_paths` and `make floorplan_picture` make the path reports and the
picture above from the routed block. The project also needs SymbiYosys with
Yices for the proof.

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
| `signoff/` | sign-off configurations of the three releases, locked limits, pending list, own checks |
| `eco/` | the changes of releases 1.1 and 1.2 as patches to a copy of the RTL and benches |
| `releases/` | the release tables, checked against every rebuild |
| `doc/` | specification (`plan.rst`), interface, integration notes, design review |
| `runs/` | the table of runs and a record of each run that decided something |
