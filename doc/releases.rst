Release notes
=============

``pgd_top`` has eight releases. Release 1.0 is the first layout, releases
1.1 and 1.2 are metal-only ECOs on it, each on the routed database of the
release before, release 2.0 is a new RTL revision laid out again, release
2.1 is release 2.0's RTL and placement with new clock trees, release 3.0
is release 2.1's design in a die 20% smaller, release 4.0 is a 1.25 GHz
grade of release 3.0 in its footprint, and release 4.1 mends the SSB
correction of release 4.0 and is laid out again in the same footprint.

Release 4.1
-----------

Release 4.1 measures an SSB against the last record that the front end
accepted before the edge that took the SSB's first beat at the pins, as the
interface specification states ("Quarry-PGD interface", section
"Correction records"). Releases 1.0 to 4.0 take the correction later when
that beat waits in the skid buffer (`Erratum of releases 1.0 to 4.0`_). The
pin and skid registers carry a copy of the correction with the beat, 128
registers and two clock gates more. Everything else at the ports, the
register map and ``ID`` (0x50474403) are release 4.0's, as are ``clk`` at
800 ps, the die, pins, M7 bands and grid. The layout flow now keeps the setup
bound of the ``rst_n`` synchroniser's first stage on ``pclk``, which sign-off
times, and the tree's leaves drive up to 64 registers by setting (run record
"Release 4.1: the correction of a waiting first beat, and the rst_n
exception").

The layout of commit ae95e1a passed the whole sign-off run of level
``pgd_fast`` (signoff-41-1, ``SIGNOFF PASS``, with ``--record``): setup
+15.7 ps at SS at 800 ps, hold +3.8 ps at FF, shift setup +3.10 ns, 50.80 mW
on the workload (40.6 pJ a cycle against 41.8 pJ), IR drop 1.30%, clock slew
38.5 ps at the register pins and port skew 15.9 ps. Every pin of both trees
stays within 51.2 ps at SS and 35.6 ps at FF. Release 4.1 idles at
1.496 mW, takes 11.53 nJ for an SSB period and averages 1.497 mW at one SSB
every 20 ms (run power-41). It carries 501 spare cells. Nothing is pending.
The release run release-41, ``make signoff SIGNOFF_ARGS="--release -v"`` in
a clean checkout of commit 8652a79, rebuilt release 4.1 from the RTL in 55
minutes, found every file equal to the table below, passed every own check
with its faulty copy and gave ``SIGNOFF PASS`` of ``pgd_fast`` with the
release bars (29 checks, the lock and the record within their bounds). The
commits after it change benches and documents only.

Hand-off files
~~~~~~~~~~~~~~

``releases/4.1.sums`` holds this table, written from the build of commit
ae95e1a by ``make release41_table``, and ``make signoff`` compares every
rebuild with it (``make check_release41``). Every digest differs from release
4.0's. The LEF has release 3.0's size and pins, shape for shape (``make
check_lef_pins``).

.. list-table::
   :header-rows: 1

   * - File in ``build/back``
     - Use
     - Digest
   * - ``final/pgd_top.gds``
     - layout (SRAMs as empty cells of their LEF names)
     - GDS digest without dates: ``0119438e87fc3b0f164770dcb9a9939473f6b63719be12b4b79754213255a99c``
   * - ``views/pgd_top.lef``
     - abstract, M7 bands open, size and pins of release 3.0
     - SHA-256: ``92b556ed723967c1b22653090a9f4ddf7b07084d301cb5de7e931fda49ec25c1``
   * - ``views/pgd_top.v``
     - routed netlist
     - SHA-256: ``b9011690ab17dec859d5bfe2b47b2ff082ee945d0d73298cbba519726f23665d``
   * - ``views/pgd_top_rc_nominal.spef``
     - parasitics, one RC set for every corner
     - SHA-256 without the ``*DATE`` line: ``2e510095ab003d069bb11dedbde10f20a183ccc9ab47aaf0be00e6471407e99d``
   * - ``views/pgd_top_func_ss.lib``
     - model, mode func, SS
     - SHA-256: ``136b4541ffe7105b57c3018babf1d08bcfc8b6e6f902c437f32fab3f8b0620f6``
   * - ``views/pgd_top_func_ff.lib``
     - model, mode func, FF
     - SHA-256: ``d32bb707adc83dbcda99ed62f17975ec3604d64eeca99380af7d8767012d0e12``
   * - ``views/pgd_top_shift_ss.lib``
     - model, mode shift, SS
     - SHA-256: ``568e47d0cae45bd1a22c57c73ab6781026d848ea9067f824da2924c98e6a5b8b``
   * - ``views/pgd_top_shift_ff.lib``
     - model, mode shift, FF
     - SHA-256: ``6b55d578fff291d8aa012223f1a72577e1352d11e318727b909213ae785759f8``
   * - ``views/pgd_func.sdc``
     - constraints, mode func at 800 ps, standing alone
     - SHA-256: ``3f78e2fff3a1a8a5863ac1fdb51104439f422fcd8fd296747c46b66db68de506``
   * - ``views/pgd_shift.sdc``
     - constraints, mode shift, standing alone
     - SHA-256: ``29504671128bdf4e6ab2c723294a4e7a61032fa1b6a2758e5693123cdd56d230``
   * - ``views/pgd_top_timing.txt``
     - clock insertion and port timing tables
     - SHA-256: ``3e1ba70b35e18f661f5edae4b407fc2e64d799bf476ccb579105b735875c5e68``

Erratum of releases 1.0 to 4.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When both RE buffer halves hold SSBs that are not yet estimated, the first
beat of the next SSB waits in the skid buffer with ``fe_re_ready`` low. A
record that the front end accepts in that wait becomes the correction of
that SSB in releases 1.0 to 4.0, although the front end made it with the
correction before. The SSB's absolute measurement is then off by the
accepted step, and the loop state and the following records follow it. In
the SSB engine's unit bench (eight SSBs at +15 samples with no correction,
one record of 15.36 samples accepted 17 cycles after the eighth first beat)
release 4.0 gave 17.57 samples for the eighth record where the model gives
15.52. A front end that accepts records only between the last beat of one
SSB and the first beat of the next never meets it. Release 4.1 mends it. Releases 2.1
(level ``pgd``) and 3.0 (level ``pgd_compact``) stay released with it.

Release 4.0
-----------

Release 4.0 runs ``clk`` at 800 ps (1.25 GHz) at SS, 0.63 V, 100 C with
5% OCV and 30 ps setup uncertainty, in release 3.0's die (246.672 x
154.980 um), pins and M7 bands, so that a top that holds release 3.0 takes
release 4.0 without change. Its function at every port, its register map and
``ID`` (0x50474403) are release 3.0's. The APB clock, scan shift at
100 MHz and the port budgets in absolute time stay.

Release 3.0's layout timed at 800 ps failed 1,246 endpoints, worst
-94.3 ps (run record "Release 4.0: from 941 ps to 800 ps"), and the timing
plan in the specification ("Quarry-PGD specification", section "Release 4.0
timing plan") cut three units in the RTL: the decoder lanes split stage 5
and write back at t + 8 (iteration 569 cycles, 551 before), the SSB
correlator forms its squares in pieces (SSB record unchanged at 569 cycles),
and the de-rate matcher and job check were retimed without a new cycle. The
RTL froze at commit f0c703c, with placement within 9.7 ps on every
register-to-register path. Lockstep benches compare the pager and the SSB
engine with release 3.0's RTL as transactions, and the decoder's unit bench
asserts the read-to-write-back bound of 8 cycles.

The layout of commit 516657a passed the whole sign-off run of level
``pgd_fast`` (signoff-40-1, ``SIGNOFF PASS``, with ``--record``): setup
+18.1 ps at SS at 800 ps, hold +6.3 ps at FF, 50.65 mW on the workload
(40.5 pJ a cycle against 41.8 pJ), IR drop 1.14%, clock slew 38.9 ps at the
register pins and port skew 17.3 ps. Every pin of both trees stays within
58.7 ps at SS and 49.1 ps at FF. Release 4.0 idles at 1.513 mW, takes
11.53 nJ for an SSB period and averages 1.513 mW at one SSB every 20 ms
(run power-40, the bench clocked at 800 ps). It carries 501 spare cells.
Nothing is pending. The release run release-40, ``make
signoff SIGNOFF_ARGS="--release -v"`` in a clean checkout of commit fa396b0,
rebuilt release 4.0 from the RTL in 49 minutes, found every file equal to
the table below, passed every own check with its faulty copy and gave
``SIGNOFF PASS`` of ``pgd_fast`` with the release bars (29 checks, the lock
and the record within their bounds).

Releases 3.0 and 2.1 stay released as levels ``pgd_compact`` and ``pgd``.
Each now reads its own release's design file, RTL, bench settings and
constraints from its rebuild (``make release_rebuild``), and both passed
whole sign-off runs there (signoff-30-rebuild, signoff-21-rebuild-2). ``make
release_rebuild RELEASE=3.0`` rebuilt release 3.0 from commit a995a07 equal
to its table in a clean checkout (release-rebuild-4).

Hand-off files
~~~~~~~~~~~~~~

``releases/4.0.sums`` holds this table, written from the build of commit
516657a by that commit's ``make release40_table``. ``make signoff`` in a
checkout of commit fa396b0 rebuilds release 4.0 and compares it with the
table (``make check_release40`` there). The files have the names and
kinds of release 3.0's, and every digest differs from release 3.0's. The
LEF has release 3.0's size and pins, shape for shape (``make
check_lef_pins``), so the top tells the two releases apart by these digests
and the constraints' period, not by the LEF ("Integration notes").

.. list-table::
   :header-rows: 1

   * - File in ``build/back``
     - Use
     - Digest
   * - ``final/pgd_top.gds``
     - layout (SRAMs as empty cells of their LEF names)
     - GDS digest without dates: ``8e3a041632cfcf676770cf70bbfb4813bd89dd9123b62b71311ccba82e8d3e38``
   * - ``views/pgd_top.lef``
     - abstract, M7 bands open, size and pins of release 3.0
     - SHA-256: ``083b78f341b990ec121b63ef7150209bbbb3a4786dbae963d9533a8d922c8dba``
   * - ``views/pgd_top.v``
     - routed netlist
     - SHA-256: ``bc1ef6058bd3d0889163023c639420930b193666d39cee2741945dacccd403ef``
   * - ``views/pgd_top_rc_nominal.spef``
     - parasitics, one RC set for every corner
     - SHA-256 without the ``*DATE`` line: ``bfcf2af8903e5503edd70e0bc541c75aef20c4106beb1e24601fe82d522ef8d6``
   * - ``views/pgd_top_func_ss.lib``
     - model, mode func, SS
     - SHA-256: ``02b0318a28f28f418177acf3f25429347b19ef14944cc0f9d89454c0132ca9af``
   * - ``views/pgd_top_func_ff.lib``
     - model, mode func, FF
     - SHA-256: ``9dc22584462e464c7ecb4ae491875bf2822f8928a1bc653f89dd318e461f071a``
   * - ``views/pgd_top_shift_ss.lib``
     - model, mode shift, SS
     - SHA-256: ``a3e5c945bbc45b8ad7f3b561ce6f16ce859993419f9c3ecf97f24b928a1dede0``
   * - ``views/pgd_top_shift_ff.lib``
     - model, mode shift, FF
     - SHA-256: ``499f33daa904e327f4bb5b867d64079f6a97b9bb676e4ce31e6c67057cfa2c28``
   * - ``views/pgd_func.sdc``
     - constraints, mode func at 800 ps, standing alone
     - SHA-256: ``c9bfe6e65624039faec46e0ae73e94f15933b118f9609c29fee9f3e2fa1918bd``
   * - ``views/pgd_shift.sdc``
     - constraints, mode shift, standing alone
     - SHA-256: ``924a9be14429312df3841ddf9b85ea96e1a4e20b32ac469f0e7d400ad5e0d8a4``
   * - ``views/pgd_top_timing.txt``
     - clock insertion and port timing tables
     - SHA-256: ``6a99b3c231b12a878190f12c2a7de77fafc655944ff617e148ed4953d8d523e1``


Release 3.0
-----------

Release 3.0 has release 2.1's RTL (freeze 91e1254), function, register map
and ``ID`` (0x50474403), constraints with their 60 ps clock transition limit,
macros and pins, and it was laid out again from the floorplan in a compact
outline: core 244.512 x 152.820 um, die 246.672 x 154.980 um, 38,229 um2
against release 2.1's 47,953 um2 (79.7%). The specification's outline
section ("Quarry-PGD specification", section "Outline") derives it from
release 2.1's synthesis, placement and routing. Six floorplans were judged
at global route with the clock tree in, and release 2.1's arrangement,
scaled to the new core by the same scripts, routed clean with the best
slack (run record "Release 3.0 floorplans on the compact outline").

Two things changed in the flow. Every step now reads the constraints with
the clock transition limit, and the tree is sized again after the repair
that follows the tree and after the repair at global route, so that the
flow's own repairs hold the limit. The tree builder itself does not see the
limit, because with it the builder built a larger tree that raised idle
power to 1.678 mW, over the bound of 1.60 mW (run record "Release 3.0 layout
and sign-off"). Release 3.0 idles at 1.398 mW, takes 11.84 nJ for an SSB
period and averages 1.398 mW at one SSB every 20 ms (run power-8).

The layout of commit 1588996 passed the whole sign-off run of level
``pgd_compact`` (signoff-30-2, ``SIGNOFF PASS``, with ``--record``): setup
+46.7 ps at SS, hold +4.6 ps at FF, 43.5 mW on the workload, IR drop 1.04%,
clock slew 42.1 ps at the register pins and port skew 18.8 ps. Every pin of
both trees stays within 56.5 ps at SS and 41.2 ps at FF (``make
check_clock_slew``). Nothing is pending. The release run release-30, ``make
signoff SIGNOFF_ARGS="--release -v"`` in a clean checkout of commit a995a07,
rebuilt release 3.0 from the RTL in 45 minutes, found every file equal to the
table below, passed every own check with its faulty copy and gave ``SIGNOFF
PASS`` of ``pgd_compact`` with the release bars (29 checks, the record within
its bounds).

Release 2.1 stays the released layout of level ``pgd``. ``make
release_rebuild RELEASE=2.1`` rebuilds it from commit 4f2baf2, and in a
clean checkout it came out equal to ``releases/2.1.sums``
(release-rebuild-3).

Hand-off files
~~~~~~~~~~~~~~

``releases/3.0.sums`` holds this table, written from the build of commit
1588996 by ``make release30_table``, and ``make signoff`` compares every
rebuild with it (``make check_release30``). The files have the names and
kinds of release 2.1's, and every digest differs from release 2.1's. The
top tells the two releases apart by the LEF's size and pins, since software
sees no difference ("Integration notes").

.. list-table::
   :header-rows: 1

   * - File in ``build/back``
     - Use
     - Digest
   * - ``final/pgd_top.gds``
     - layout (SRAMs as empty cells of their LEF names)
     - GDS digest without dates: ``23218badd24603bdde565ae658746a6f1dd1bdd38b4648fecdfd8538aeec9134``
   * - ``views/pgd_top.lef``
     - abstract, M7 bands open
     - SHA-256: ``28a171becffffb51611f4b381fa4f2fae2ffcaa79281039b446012f17cdd0d18``
   * - ``views/pgd_top.v``
     - routed netlist
     - SHA-256: ``dec5a2e3279dfc82de39e23e3a24e3a643535105bd900058f1310f4a54d59dd6``
   * - ``views/pgd_top_rc_nominal.spef``
     - parasitics, one RC set for every corner
     - SHA-256 without the ``*DATE`` line: ``681ce04f8fc243989ebc57cd55bba2188e4ee818672e4fac1ab0d30463564234``
   * - ``views/pgd_top_func_ss.lib``
     - model, mode func, SS
     - SHA-256: ``90c005bb4ffb4595e8085676dee545c6b061bfcc6f8b9e52eb7aef6db44c7bfa``
   * - ``views/pgd_top_func_ff.lib``
     - model, mode func, FF
     - SHA-256: ``58572de0b818940bfff3e6d059547115ae21047246f85e6ed6a3a5055657be3c``
   * - ``views/pgd_top_shift_ss.lib``
     - model, mode shift, SS
     - SHA-256: ``9e7090395df45fda8584cc2bf25fa91a10ac072edfe1f7aec7ffc64c3bfeb0b7``
   * - ``views/pgd_top_shift_ff.lib``
     - model, mode shift, FF
     - SHA-256: ``f710cb089c2f2b63345c16e12d0103ed7460d4166609718cae66c0932199d08f``
   * - ``views/pgd_func.sdc``
     - constraints, mode func, standing alone
     - SHA-256: ``efa1532e3201d57fde788406083538481e241ce6929bc2f2da4a59ac9139065f``
   * - ``views/pgd_shift.sdc``
     - constraints, mode shift, standing alone
     - SHA-256: ``9d053c0351931c13f22930142c78632bf3658b85013658b7c3c59f47a8b56233``
   * - ``views/pgd_top_timing.txt``
     - clock insertion and port timing tables
     - SHA-256: ``071f726b1a563333bfdc55ce2bfa6d07e2e78a8ef888b7416fb555d6927751ea``


Release 2.1
-----------

Release 2.1 has release 2.0's RTL (freeze 91e1254), function, register map
and ``ID`` (0x50474403), and its synthesised netlist, floorplan and placement
are byte for byte release 2.0's. From the clock tree on it was laid out
again, so that every pin of both clock trees, the buffers, gates, register
and SRAM clock pins alike, stays within 60 ps of transition at the slow
corner in both modes. Release 2.0 had 151 pins of the ``clk`` tree over that
limit at SS (worst 82.0 ps), release 2.1 has none (worst 56.0 ps at SS and
48.5 ps at FF). The constraints of both modes and the hand-off SDC now state
the limit (``set_max_transition 60 -clock_path``), so sign-off's electrical
check and the top hold it too.

The tree differs from release 2.0's in three ways. Each SRAM gate is an
ICGx8DC placed at its macro's clock pin and fed by a buffer of its own halfway
from the tree, and it stays off the tree while the tree is built. After the
tree, drivers that read over 58 ps by a global-route estimate take the next
size, and inner nets with many tree buffers are split in two beside their
driver. The run record "Release 2.1 layout and sign-off" gives the five
trees that were tried. The new trees have fewer buffers above the gates, and
idle power fell from 1.466 mW to 1.409 mW.

The specification's SSB power target changed with this release: one SSB
period of ``ssb_track`` (4,000 ``clk`` cycles, idle power included) must not
take more than release 1.2's 17.182 nJ, and the block must average at most
1.60 mW at one SSB every 20 ms. The earlier bound on the energy above idle
charged release 2.0 for registers that release 1.2 counted in its idle power
("Quarry-PGD specification", section "Idle power"). Release 2.0 meets the new
target (12.10 nJ, run power-6), and release 2.1 takes 11.85 nJ (power-7).

The layout of commit 17502de passed the whole sign-off run (signoff-21-1,
``SIGNOFF PASS``, with ``--record``): setup +59.9 ps at SS, hold +4.1 ps at
FF, 43.4 mW on the workload, IR drop 1.01%, clock slew 42.1 ps at the
register pins and port skew 13.8 ps. Nothing is pending. The release run
release-21, ``make signoff SIGNOFF_ARGS="--release -v"`` in a clean checkout
of commit 4f2baf2, rebuilt release 2.1 from the RTL, found every file equal
to the table below and gave ``SIGNOFF PASS`` with the release bars.

Hand-off files
~~~~~~~~~~~~~~

``releases/2.1.sums`` holds this table, written from the working build of
commit 17502de by ``make release21_table``, and ``make signoff`` compares
every rebuild with it (``make check_release21``). The files are of the same
kinds and names as release 2.0's, and every digest differs from release
2.0's.

.. list-table::
   :header-rows: 1

   * - File in ``build/back``
     - Use
     - Digest
   * - ``final/pgd_top.gds``
     - layout (SRAMs as empty cells of their LEF names)
     - GDS digest without dates: ``90dcb6c1656101deeced5c21165c31b2af053ac3f6915ed176bfc30d43a71ccc``
   * - ``views/pgd_top.lef``
     - abstract, M7 bands open
     - SHA-256: ``08fb171a149c790336f6dc2351d1ac3e80ba18692b6b04d635d6352362679b93``
   * - ``views/pgd_top.v``
     - routed netlist
     - SHA-256: ``b32149e1fdc5d88dfadb517a25096b901cf0bee384488ac66d605a2813729079``
   * - ``views/pgd_top_rc_nominal.spef``
     - parasitics, one RC set for every corner
     - SHA-256 without the ``*DATE`` line: ``f0ebfbf3bf15361f3d283e8dfe069d1cbf12572e6dea114c99960168b078ca0d``
   * - ``views/pgd_top_func_ss.lib``
     - model, mode func, SS
     - SHA-256: ``b9b940ed6805e2a9a6eb62de9339a82ef98e5a955ecaccc8272b23f6ea875081``
   * - ``views/pgd_top_func_ff.lib``
     - model, mode func, FF
     - SHA-256: ``2ac569db5cc803052b1d5506eed555b92ea1f564740183583e334d02e7a141f0``
   * - ``views/pgd_top_shift_ss.lib``
     - model, mode shift, SS
     - SHA-256: ``081499c9702f52a6a3538d759208b437cffd96f91c4b8a348030dda1ae1ae195``
   * - ``views/pgd_top_shift_ff.lib``
     - model, mode shift, FF
     - SHA-256: ``ed9bff1fd93a1c67fd81a44314404c4528d965ca1eb739fbc71a4aec67f9ec78``
   * - ``views/pgd_func.sdc``
     - constraints, mode func, standing alone
     - SHA-256: ``bd92ca22805782bc0ca611c620279ad0c3129e12d2c4efb43021c2ee74b01bc3``
   * - ``views/pgd_shift.sdc``
     - constraints, mode shift, standing alone
     - SHA-256: ``61561ac6544be4f9c8c4bf1f67ae7b954f4832a54b3ab747ba20f9de4bec44d2``
   * - ``views/pgd_top_timing.txt``
     - clock insertion and port timing tables
     - SHA-256: ``43eaecc1a93adc074bc830044c0aa6519c04e20609aa6512695816d93967966b``

Release 2.1 keeps the known limits of release 2.0's views. Its integration
notes ("Integration notes") give its power, clocks and the way the top tells
it from release 2.0.

Release 2.0
-----------

Release 2.0 is a new RTL revision of release 1.2 with exactly its function
and register map, and ``ID`` reads 0x50474403 as in release 1.2, because
software sees no change. It gates the clocks of the register groups that
release 1.2 left running while the block idles, and it is implemented again
from synthesis to GDS in the frozen outline, with release 1.0's macros,
pins, floorplan and flow. The idle power falls from 2.857 mW to 1.466 mW
(TT, typical SRAM views, runs release12-power and power-5).

The specification's clocking plan ("Clocks, resets and crossings", section
"Clock gating") has the table of every register group that was clocked in
the testbench's ``idle`` run, with its gate and enable or the reason it
stays free. The plan was reviewed before the RTL changed ("Design review",
section "Release 2.0 review"), and the review's findings changed the plan
and brought the lockstep benches in ``tests/gating/``, which run each
changed module beside its release 1.2 version. The RTL freeze of release 2.0
is commit 91e1254. From this release on, release 1.2's top-level testbench
is locked, and the patches of releases 1.1 and 1.2 are part of the RTL and
benches of the head (commit 619ee21).

The layout of commit 82e15ed passed the whole sign-off run (signoff-20-2,
``SIGNOFF PASS``, with ``--record``): setup +44.4 ps at SS, hold +6.6 ps at
FF, 43.5 mW on the workload, IR drop 1.01%, clock slew 42.7 ps and port
skew 34.1 ps. One power target of the specification is open: one SSB takes
6.58 nJ above the idle power, against release 1.2's 6.47 nJ, because the
SSB input's registers, which release 1.2 clocked in every cycle, are now
clocked only during an SSB. A check new in this release measures the clock
slew at every pin of both trees: at SS 151 pins of the ``clk`` tree are over
60 ps (worst 82.0 ps), as in release 1.2's layout (73.5 ps), and this is open
as well. The run records are "Release 2.0 layout and
sign-off" and "Power of an idle block and of SSB tracking" in ``runs/``.
Release 2.1 closed both: the SSB target is now the energy of the whole SSB
period, which release 2.0 meets as well (12.10 nJ against 17.182 nJ, run
power-6), and release 2.1's trees meet the slew limit.

Hand-off files
~~~~~~~~~~~~~~

``releases/2.0.sums`` holds this table, written from the working build of
commit 82e15ed by that commit's ``make release20_table``, and its ``make
signoff`` compared every rebuild with it (``make check_release20``, replaced
by ``check_release21`` with release 2.1). The release runs
release-20 and release-20b, ``make signoff SIGNOFF_ARGS="--release -v"`` in
clean checkouts of commits ba8117c and f7ec49f, rebuilt these files from
the RTL, found every one equal to the table and gave ``SIGNOFF PASS`` with
the release bars.

.. list-table::
   :header-rows: 1

   * - File in ``build/back``
     - Use
     - Digest
   * - ``final/pgd_top.gds``
     - layout (SRAMs as empty cells of their LEF names)
     - GDS digest without dates: ``b506fab575ed021dfaa799443c394e1c8c869b46de02e08558c268fbbcae64af``
   * - ``views/pgd_top.lef``
     - abstract, M7 bands open
     - SHA-256: ``bed4becbaafb534ac22bc1db408f679e5aff8bc1d7513208fb8a3470bdfd4472``
   * - ``views/pgd_top.v``
     - routed netlist
     - SHA-256: ``61c2262ee1b348fc74963560469111bf7df6eadac59dc2c2adaa0b7219d08e72``
   * - ``views/pgd_top_rc_nominal.spef``
     - parasitics, one RC set for every corner
     - SHA-256 without the ``*DATE`` line: ``7d37ea4009ab0dcc31e6b6d6d92afdb770652fc6468f24e53d33938dd877d962``
   * - ``views/pgd_top_func_ss.lib``
     - model, mode func, SS
     - SHA-256: ``21b252ebe26cc396369ee90e2d4010bf5ca2d9bd352532ca905e37a5912442ba``
   * - ``views/pgd_top_func_ff.lib``
     - model, mode func, FF
     - SHA-256: ``fe9abde74286b624d6cf1b1e1d34ecded348d063c07864ac021248b5003302f7``
   * - ``views/pgd_top_shift_ss.lib``
     - model, mode shift, SS
     - SHA-256: ``6f9edd7b041e0cc50ce49be51adc44b0da2f82d608af859723987d57642a63a4``
   * - ``views/pgd_top_shift_ff.lib``
     - model, mode shift, FF
     - SHA-256: ``36d67bfdfa44413534292ee376bf8dd8eef25db0ed3d37c7a097cbb6e226d9d1``
   * - ``views/pgd_func.sdc``
     - constraints, mode func, standing alone
     - SHA-256: ``f0c61615535ba730e8fc120337da397e1d153df6117f4fb0b3d7634392cbd2f0``
   * - ``views/pgd_shift.sdc``
     - constraints, mode shift, standing alone
     - SHA-256: ``a151da2cddfe4f5ae7c25ce56e2c2fcf6f09686956f15bc6a8d614946276ca7d``
   * - ``views/pgd_top_timing.txt``
     - clock insertion and port timing tables
     - SHA-256: ``eff5bd4369160223ae9f563b0475568ba2eac10d8268c5154b4cd1b206570645``

Release 2.0 keeps the known limits of release 1.2's views, and its
integration notes ("Integration notes") give its power, clocks and the way
the top tells it from release 1.2.

Release 1.2
-----------

Release 1.2 mends the erratum of releases 1.0 and 1.1 (see `Erratum of
releases 1.0 and 1.1`_). In release 1.2 the first restore after an ``rst_n``
reset also starts one status send, with no event bits, and that send carries
the SSB engine's own copy of the last accepted record, which the reset does
not clear. Once ``STATUS.clk_reset`` reads 0, ``CORR_TIMING``, ``CORR_FREQ``
and ``CORR_SSB`` hold the record that the front end last accepted, wherever
the reset fell. The same send brings the cleared engine's status, so
``SSB_STATUS`` and ``SSB_METRIC`` read 0 after the reset. ``ID`` reads
0x50474403.

The interface document ("Quarry-PGD interface", section "Registers") gives
the behaviour of every release, and the specification's clocking plan
("Clocks, resets and crossings", section "Correction words across a clk
reset") works the reset cases through cycle by cycle, with the fixes that
were weighed. The change was reviewed before the ECO, and the review's first
finding, a ``presetn`` that starts just as the restore is taken, changed the
design ("Design review", section "Release 1.2 review").

ECO
~~~

The change is a metal-only ECO on the routed database of release 1.1, made
by ``flow/eco2.tcl`` from the patches ``eco/04_rtl.patch`` to
``eco/06_unit_apb.patch``, which apply after those of release 1.1 (all of
them at commit 022c9ae). It needs no register. An AO22, a NAND2, an INV and
a NOR2 of the estimator's spare cluster beside the register file
(``spare_ssb_estimator_1``) take three new product terms of the send and
record-load decodes. The release 1.1 AO22 of the ``ID`` bit
(``spare_core_1_0_4``) goes back to its ties, and 15 nets are rewired and one
removed. No cell is added, removed or moved, and no fill is touched. Nine
spares are now in use and 492 are free. The metal and via layers that change
are M1, M2, M3, M4, V1, V2 and V3, seven mask layers as in release 1.1. M5 to
M9, the M7 bands, the base layers, the clock tree and the pins are unchanged,
as sign-off's frozen check shows. The run record "Release 1.2 ECO" has the
cone, the spares in reach by type, the route, the tests before the ECO, the
DRC windows and the sign-off reports.

Before the ECO, the bench run ``reset_corr`` failed on release 1.1 at reset
offsets -2 to 4. On release 1.2 it passes at offsets -4 to 44, and the unit
bench of ``pgd_apb`` also passes with a ``presetn`` at the restore.

The picture of the ECO's wiring against release 1.1,
``doc/images/pgd_eco2.png``, is in the repository at commit 022c9ae, drawn by
``flow/eco_picture.py`` of that commit (``make eco2_picture``) from the
layout of eco2-record over x 29.1 to 73.7 um, y 20.4 to 133.4 um. Wires added
on the 16 nets are coloured by layer and removed ones are dashed. Its insets
show the four spares used, the AO22 tied back and the cells that take the new
nets, and the long wire in the west is ``restore_valid`` from its register
beside the SSB engine (about 90 um).

Commit 619ee21 later folded the six patches of both ECOs into ``rtl/``,
``tb/`` and ``tests/unit/apb``, so the RTL and bench of the head are those of
release 1.2.

Sign-off
~~~~~~~~

eco2-record, the whole run of ``signoff/pgd_eco2.toml`` with ``--record``,
measured setup +44.5 ps at SS and hold +6.1 ps at FF as in release 1.1, 1.06%
IR drop on VDD at 44.4 mW, and 0 cells added, removed or moved with 16 nets
rerouted.

One ``make signoff SIGNOFF_ARGS="--release -v"`` in a clean checkout of
commit 022c9ae rebuilt all three releases. It found releases 1.0 and 1.1
equal to their release tables, ran the project's own checks on each layout,
and gave ``SIGNOFF PASS`` with the release bars on all three configurations
in runs release-5 (``signoff/pgd.toml``), eco1-release-2
(``signoff/pgd_eco1.toml``) and eco2-release (``signoff/pgd_eco2.toml``). The
checks on the release 1.2 layout were lane sites, M7 bands, pin sides and
threshold mix, scan shift, the LEF's open bands, the models against flat
timing and the hand-off SDC in a plain timer. ``releases/1.2.sums`` was
written from the working build before the clean run (``make
release12_table``), and after it ``flow/check_release.py`` found the clean
build equal to the table (11 files).

DRC window 6,2 (59.28 to 69.16 um, 19.26 to 28.89 um) holds an M2 stub that
the ECO removed from ``_023984_``. Sign-off's DRC sample drew it in none of
the default and seeds 1 to 23, so it stands as a row in ``signoff/pending``
of commit 022c9ae with a 'tool:' reason. In its place ``make
eco2_drc_clip`` ran the flow's KLayout deck on clips of releases 1.1 and 1.2
and found no new marker in the window. The other 16 windows with changed
wires were checked by sign-off's DRC.

The bench runs took 41 s in eco2-release and up to 48 s in a run of the
function checks alone under load, over the 40 s that sign-off asks for
(release 1.0 took 42 s in release-5, release 1.1 47 s in eco1-record).
``reset_corr`` adds about 3 s. The checks pass, and sign-off notes that
gate-level runs and mutants get slower.

Hand-off files
~~~~~~~~~~~~~~

The hand-off files of release 1.2 are those of the clean build of commit
022c9ae, in its ``build/eco2``. The two SDC files are release 1.1's byte for
byte.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - File
     - Use
     - SHA-256
   * - ``final/pgd_top.gds``
     - layout (SRAMs as empty cells of their LEF names)
     - ``6e58f2a5faeff7e0dd76f856855fe76533b20006f4a0f4e874b8f497271e062e``
   * - ``views/pgd_top.lef``
     - abstract, M7 bands open
     - ``11a476022524310b03883742586a767dd2a0cda8c9a4b2cc9ed28aa4639501db``
   * - ``views/pgd_top.v``
     - routed netlist
     - ``325e4d044a66733cc9db51fd25ad5d97be1ab9cc2cfefce73a4b25a13c03165f``
   * - ``views/pgd_top_rc_nominal.spef``
     - parasitics, one RC set for every corner
     - ``1b27adf930a8a3ead5f9662e6a842e0bd0d6560643f9b04ab23e1b892bcae891``
   * - ``views/pgd_top_func_ss.lib``
     - model, mode func, SS
     - ``b08a853b3c8d7920962b0088e2e009d0b7369de580f8f6cb7a43ffaefb5c494d``
   * - ``views/pgd_top_func_ff.lib``
     - model, mode func, FF
     - ``7cdfba7f73362d5c24e9003bd294594b47ac26379da9aef7038e54c9237f39ba``
   * - ``views/pgd_top_shift_ss.lib``
     - model, mode shift, SS
     - ``93b9d24d5cc00a18daab59552b6739b717f3ae4378dfee1118e306064dda649e``
   * - ``views/pgd_top_shift_ff.lib``
     - model, mode shift, FF
     - ``cde7a85439695055d2d95d4c7e78d6df37c164166437ad85ca632390b77a73b3``
   * - ``views/pgd_func.sdc``
     - constraints, mode func, standing alone (as release 1.1)
     - ``fcdec3ab4f02b29d007ff36a41dabbd591a03b08a06c02ce7f6a75d91a28803c``
   * - ``views/pgd_shift.sdc``
     - constraints, mode shift, standing alone (as release 1.1)
     - ``e1e9372b13b87be635bb45a0d0a9cc8c52b0cc7872f3343bda94987f2e90791a``
   * - ``views/pgd_top_timing.txt``
     - clock insertion and port timing tables
     - ``cd1e030f31d8fdff6b24fadc34ec65c3871ce698e0f6af307a77b68a17b00d06``

The GDS and SPEF checksums above are those of that clean build. Both files
carry the time at which they were written, so a rebuild gives other
checksums for them, and ``releases/1.2.sums`` holds their digests without
the dates:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - File
     - Digest
     - Value
   * - ``final/pgd_top.gds``
     - SHA-256 with the dates of its records set to zero (``flow/gds_digest.py``)
     - ``a8e5b341f659b8802e2a5e596f958013bf7ae67076ab354a2ff3a3c4d0f2860a``
   * - ``views/pgd_top_rc_nominal.spef``
     - SHA-256 without the ``*DATE`` line
     - ``489632793d8465552ea4e4a2a3f5597a96e28c17b6b1b58f832a79b7516c47e2``

Known limits
~~~~~~~~~~~~

Release 1.2 keeps the known limits of release 1.1's views. A power-up with
``rst_n`` and ``presetn`` apart is outside the specification, and release
1.2 then shows the engine's undefined copy in ``CORR_*``. No run covers it.
At power-up both resets must be low together for at least two ``clk`` cycles
("Integration notes", section "Resets").

Release 1.1
-----------

Release 1.1 answers two requests of the modem's integration. A write to a
read-only register (``ID``, ``STATUS``, ``JOB_STATUS``, ``JOB_CYCLES``,
``SSB_STATUS``, ``SSB_METRIC``, ``CORR_TIMING``, ``CORR_FREQ``,
``CORR_SSB``) completes with ``apb_pslverr`` and changes nothing, so that a
software fault is reported rather than dropped. ``ID`` reads 0x50474402, so
that software can tell the releases apart. The interface document
("Quarry-PGD interface", section "Registers") gives both behaviours.

Release 1.1 also hands off constraints that stand alone. Release 1.0's
constraints source the sign-off helper (finding 1 of the release 1.0 review
in "Design review"). Those of release 1.1 are clean in a plain timer and
replace the three constraint files of release 1.0.

ECO
~~~

The change is made in metal only, on the routed database of release 1.0.
The RTL and bench changes were the patches ``eco/01_rtl.patch`` to
``eco/03_unit_apb.patch``, which ``make`` applied to a copy, and the copy's
RTL was synthesised alone as the reference for equivalence.
``flow/eco1.tcl`` rewires the NAND2, NOR2 and AO22 spares of the two core
clusters beside the register file (``spare_core_1_0`` and
``spare_core_1_1``) to existing decode nets and routes the 19 touched nets
incrementally. No cell is added, removed or moved, and six spares are in use.
The metal and via layers that change are M1, M2, M3, M4, V1, V2 and V3, seven
mask layers. That is seven masks where each is printed in one exposure, and
more where a process splits one of them, because the kit defines no mask
colours. M5 to M9, the M7 bands, the base layers, the clock tree and the pins
are unchanged, as sign-off's frozen check shows. The run record "Release 1.1
ECO" has the logic, the route, the DRC windows and the sign-off reports.

The picture of the ECO's wiring, ``doc/images/pgd_eco1.png``, is in the
repository at commit 022c9ae. It was drawn at commit 6190d08 by that
commit's ``flow/eco_picture.py`` (``make eco_picture``) from the routed DEF of each release (layout of
eco1-record, commit 7d23f30) over x 62.3 to 74.5 um, y 20.4 to 67.7 um. Wires
added on the 19 nets are coloured by layer and removed ones, such as the old
tie stubs, are dashed. Its insets show the two spare clusters, whose NAND2,
NOR2 and AO22 now carry the logic, and the cells that take the new nets.

Sign-off
~~~~~~~~

eco1-record, the whole run of ``signoff/pgd_eco1.toml`` with ``--record``,
measured setup +44.5 ps at SS and hold +6.1 ps at FF as in release 1.0, and
0 cells added, removed or moved with 19 nets rerouted.

The hand-off views were built by ``make signoff`` in a clean checkout of
commit 7d23f30, whose release run of ``signoff/pgd_eco1.toml`` is
eco1-release (``--release``). The same ``make signoff`` rebuilt release 1.0
and found it equal to ``releases/1.0.sums``. The project's checks on the ECO
layout passed there too: lane sites, M7 bands, pin sides and threshold mix,
scan shift, the LEF's open bands, the models against flat timing and the
hand-off SDC in a plain timer. ``releases/1.1.sums`` holds the table below,
and ``make check_release11`` compared a build with it until commit 619ee21.
The ``make signoff`` of commit 022c9ae found release 1.1 equal to the table
again and signed it off with the release bars once more (eco1-release-2).

DRC window 6,2 (59.28 to 69.16 um, 19.26 to 28.89 um) holds changed wires of
this ECO. Sign-off's DRC sample drew it in none of the samples drawn: the
default and seeds 1 to 50 and 53 with an earlier version of the command, and
the default and seeds 1 to 23 with version 1.6d, whose sample is the same
for every layout of this die. It stands as a row in ``signoff/pending`` of
commits 7d23f30 to 022c9ae with a 'tool:' reason. In its place ``make
eco_drc_clip`` ran the flow's KLayout deck on clips of releases 1.0 and 1.1
and found no new marker in the window. The other nine windows with changed
wires were checked by sign-off's DRC.

Hand-off files
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - File
     - Use
     - SHA-256
   * - ``final/pgd_top.gds``
     - layout (SRAMs as empty cells of their LEF names)
     - ``b784ec630a0c25a0ee02292bf7ea5c1a500423bfda6deee20b4a09ce1b7b3a3d``
   * - ``views/pgd_top.lef``
     - abstract, M7 bands open
     - ``625726efb5bb1a080212bd351c108ed9bb6deb3f46c792ef5ed2c9c92116c7cf``
   * - ``views/pgd_top.v``
     - routed netlist
     - ``5b2ca4d71de6cc4716c02e4c4e8638058f2ec97945201ae501ca5fe360a04ffb``
   * - ``views/pgd_top_rc_nominal.spef``
     - parasitics, one RC set for every corner
     - ``0444ad1371abe7377964ca11f173ea5705cfb9f9f30eee24d9eec427e8b590ad``
   * - ``views/pgd_top_func_ss.lib``
     - model, mode func, SS
     - ``5b326aa6811d46e0ce3c5a3778b99ee89f4b3fad9b5abf252c901f8f139621eb``
   * - ``views/pgd_top_func_ff.lib``
     - model, mode func, FF
     - ``cea9681576c09ccb63944a304338590904311b9a1b132cbeb790226300a74af9``
   * - ``views/pgd_top_shift_ss.lib``
     - model, mode shift, SS
     - ``374fbe55af75030cb7b8b979565af0a2d5f94f44df80a4214cdbd8f2079191ab``
   * - ``views/pgd_top_shift_ff.lib``
     - model, mode shift, FF
     - ``0b7a75faf21234521bd7c04dce31b7da1e2fa6160ae81058015b81cce7aa2845``
   * - ``views/pgd_func.sdc``
     - constraints, mode func, standing alone
     - ``fcdec3ab4f02b29d007ff36a41dabbd591a03b08a06c02ce7f6a75d91a28803c``
   * - ``views/pgd_shift.sdc``
     - constraints, mode shift, standing alone
     - ``e1e9372b13b87be635bb45a0d0a9cc8c52b0cc7872f3343bda94987f2e90791a``
   * - ``views/pgd_top_timing.txt``
     - clock insertion and port timing tables
     - ``a0b9afb755f9cbfe902a96f246a576e8f0417b0d9967f231c292aecb767146ce``

The GDS and SPEF checksums are those of the clean build of commit 7d23f30,
in its ``build/eco1``. A rebuild gives others, because both files carry the
time they were written, and ``releases/1.1.sums`` holds their digests
without the dates:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - File
     - Digest
     - Value
   * - ``final/pgd_top.gds``
     - SHA-256 with the dates of its records set to zero (``flow/gds_digest.py``)
     - ``205b14379f2a0f541d408a7e72b3071f2c58308872c8284670f5e9299c569772``
   * - ``views/pgd_top_rc_nominal.spef``
     - SHA-256 without the ``*DATE`` line
     - ``54b935786000d84a93ebdfc7dfb2cf6b62d098c8e9c4c90bda0ffe36746dd9b3``

Known limits
~~~~~~~~~~~~

Release 1.1 keeps the known limits of release 1.0's views, apart from the
constraints, which now stand alone. It also keeps the erratum of release 1.0
(`Erratum of releases 1.0 and 1.1`_).

Release 1.0
-----------

Release 1.0 is the first layout of ``pgd_top``, the layout that commit
f7feb22 builds. The RTL freeze is at commit 90e96c6, which also froze the
outline (274.482 x 171.180 um core, 276.642 x 173.340 um die). Up to commit
022c9ae the RTL of release 1.0 stayed unchanged, and the RTL of releases 1.1
and 1.2 was the patch set in ``eco/`` applied to a copy, release 1.1's
patches first.

Sign-off
~~~~~~~~

The hand-off views were built by ``make signoff`` in a clean checkout of the
release commit 58b7b35 (run release-3), which differs from f7feb22 only in
documents and the sign-off record, so every stage's inputs are the same. The
release run passed the whole sign-off command with its release bars, and the
run record "Closure and release 1.0" (section "release-3") has the report.
release-3 measured setup +44.5 ps at SS, hold +6.1 ps at FF, 0 DRC and router
violations with LVS clean, and 88,914 synthesized and 99,361 placed cells,
501 of them spares. The release configuration passed again in release-4
(commit 7d23f30) and release-5 (commit 022c9ae).

A second clean checkout of f7feb22 built the same files, with the GDS and
SPEF compared without their dates (rebuild-2 in the run record "Repeatable
rebuild"). ``releases/1.0.sums`` holds the table below. The ``make signoff``
of commits 7d23f30 and 022c9ae checked every rebuild of release 1.0 against
it (``make check_release10``), and ``make release_rebuild`` does so now
(`Rebuilding a past release`_).

Hand-off files
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - File
     - Use
     - SHA-256
   * - ``final/pgd_top.gds``
     - layout (SRAMs as empty cells of their LEF names)
     - ``d56b5f48e0aeaff832ba5780c7398d69873529a41cad0ab469eba36e57c4b72a``
   * - ``views/pgd_top.lef``
     - abstract, M7 bands open
     - ``0bfdc3cfe8fa546bab16a144813a087c5d8307b3273b4672775aceb9b00eff9a``
   * - ``views/pgd_top.v``
     - routed netlist
     - ``188813032eb200ffbae83fb8333710fbc3f23e70f1565471bb4ea3fabd92d3c5``
   * - ``views/pgd_top_rc_nominal.spef``
     - parasitics, one RC set for every corner
     - ``324cc7123cc9087164889b7bc72c74b71f6cec7b194a56d1c2a747a0a7ee1e0b``
   * - ``views/pgd_top_func_ss.lib``
     - model, mode func, SS
     - ``bd9ed9e23f4cacdc19680880191948a758f9ff2c2962e8180c575910e4941a49``
   * - ``views/pgd_top_func_ff.lib``
     - model, mode func, FF
     - ``4e3198ddd7317df2f9a1017df95a10ee8f2f8b0a04e7f0841f2a4a77af4ce85b``
   * - ``views/pgd_top_shift_ss.lib``
     - model, mode shift, SS
     - ``5c26ea01c34c5e524499bec6664c5210a593cbde241d7d9f29849514a0b991da``
   * - ``views/pgd_top_shift_ff.lib``
     - model, mode shift, FF
     - ``e95fd667b4c4da44b2264430448dd0a7804bdd0ce7b38a6ed85655efc030e91a``
   * - ``views/pgd_func.sdc``
     - constraints, mode func
     - ``57e7411e34b94b42d35d27bea5e2783e026e3c51c8c71442225cd0db1c946104``
   * - ``views/pgd_shift.sdc``
     - constraints, mode shift
     - ``8b38eb056aab754336f8663ac6ba7a8f76bb1b0d9978bf69f2fca197690cfc18``
   * - ``views/pgd_common.sdc``
     - constraints of both modes
     - ``4d9dd9bf6463eec0220055107f8fb6040acf1128198107cf541280642e3e9d7a``
   * - ``views/pgd_top_timing.txt``
     - clock insertion and port timing tables
     - ``a9e2a797acf6fc444b7eb3fc1110228e977968981b04eff334da3363624cc046``

The GDS and the SPEF carry the time at which they were written, so a rebuild
gives other checksums for them. ``flow/compare_builds.sh`` and the release
table compare their digests without the dates:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - File
     - Digest
     - Value
   * - ``final/pgd_top.gds``
     - SHA-256 with the dates of its records set to zero (``flow/gds_digest.py``)
     - ``05f8f09b72caab84df04c2ed33c5c571a321d7e9b899dc237cf46432e1b2232e``
   * - ``views/pgd_top_rc_nominal.spef``
     - SHA-256 without the ``*DATE`` line
     - ``11102538332eb9403e4e439e7c20a1b0f687ff14eaa091e79537b51b7e46c2c1``

Known limits
~~~~~~~~~~~~

The known limits of the views are described in "Integration notes" (section
"Hand-off files"):

- The SRAMs have typical-only timing and power views, so every path through
  them, the power and the IR drop are estimates.
- The models are written by the router's timer, which bounds cells with
  state-dependent arcs, and are pessimistic by up to 25 ps on a few inputs
  when read by OpenSTA.
- There is one SPEF, because the kit has one set of extraction rules, and
  both the SS and FF models rest on it.
- The GDS holds the SRAMs as empty cells, to be replaced by the macros'
  layouts at the top.
- The constraints source the sign-off command's ``at_mean_arrival`` helper to
  count the port budgets from the registers' mean clock arrival, so the top
  cannot read them as they are. Release 1.1 hands off constraints that stand
  alone.

Erratum of releases 1.0 and 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After an ``rst_n`` reset whose pin falls close to an acceptance of a record
on ``fe_corr_*``, the reset drops the status word that carries the record
before ``pclk`` takes it, and the restore after the reset reloads
the older words. ``CORR_TIMING``, ``CORR_FREQ`` and ``CORR_SSB`` then show
the record before the last accepted one until the next acceptance, while the
front end applies the newer one. In the bench run ``reset_corr`` on release
1.1 the words were wrong when the pin fell from two ``clk`` cycles before the
acceptance to four after it. Software that must know the applied correction
after an ``rst_n`` reset should not trust ``CORR_*`` on these releases until
the next ``EVENTS.corr_accepted`` ("Integration notes", section "Resets").
Release 1.2 mends it.

Rebuilding a past release
-------------------------

The ECO stages and their configurations left the head with commit 619ee21,
so a past release is rebuilt from its own commit. ``make release_rebuild
RELEASE=1.2`` exports the release's commit (1.0: 58b7b35, 1.1: 7d23f30, 1.2:
022c9ae) with ``git archive`` into ``build/release-N/src``, where N is the
release, installs the model's packages into a fresh ``build/venv`` there, and
runs everything that the commit's ``make signoff`` runs before the sign-off
command. That is the layout from RTL to GDS, the views, the project's own
checks with their faulty copies and, for 1.1 and 1.2, the ECOs. The targets
are read from the commit's own ``signoff`` rule, and make's output goes to
``build/release-N/make.log``. The script then compares each release it built
with its table at the head, using ``flow/check_release.py``. RELEASE=1.2
checks the exported build's ``build/back``, ``build/eco1`` and
``build/eco2`` against ``releases/1.0.sums``, ``1.1.sums`` and ``1.2.sums``,
RELEASE=1.1 the first two, and RELEASE=1.0 the first alone. RELEASE=2.0
exports commit f7ec49f, the commit of release 2.0's second release run, and
checks its ``build/back`` against ``releases/2.0.sums``. It fails when the
commit or a table is missing, when the commit's make stops, or when any file
differs from its table. ``RELEASE_BUILD`` moves the build folder.

The sign-off command itself is left out. Its lock check compares the bench
with today's lock, which holds release 1.2's bench, while the main bench of
the commits of releases 1.0 to 1.2 is release 1.0's, with releases 1.1 and
1.2 only as patched copies. Release 2.0's sign-off runs are its release runs
(release-20 and release-20b).

Run release-rebuild-1 (``runs/release_rebuild.rst``) rebuilt releases 1.0 to
1.2 from commit 022c9ae in 37 minutes, and run release-rebuild-2 rebuilt
release 2.0 from commit f7ec49f in 22 minutes, in clean clones, every file
equal to its table.
