Closure and release 1.0
=======================

Release 1.0 is the first layout with spare cells, timed ``scan_en`` in
``shift``, the frozen outline as a goal of the limits, and hand-off views of
both modes. Three whole sign-off runs were made on it, all on the same
layout: wt1 on the working tree, record-3 with ``--record`` on a clean
checkout, and release-3 with the release bars on another clean checkout.

wt1
---

wt1 ran ``signoff run signoff/pgd.toml -j 8`` (33 minutes) on the working
tree's build of the content of commit 31329bb, which rebuild-2 later showed
to be the same layout as the release. Two checks failed:

.. code-block:: text

   FAIL  design       13 of 14 items passed
           fail bench/writes: 2 places where the bench writes a file: tb/pgd_tb.sv:1607 $dumpfile, tb/pgd_tb.sv:1608 $dumpvars
   FAIL  record       17 of 20 items passed
           fail excepted_endpoints: 3108, recorded as 2268 (within 0.02)
           fail exceptions: 7, recorded as 8 (within 0.02)
           fail timed_endpoints: 1.0319e+05, recorded as 81369 (within 1.63e+03)
   SIGNOFF FAIL pgd (not signed off): 27 passed; failed: design, record

The first came from the power scenarios, whose bench tests wrote their own
VCD. The dump moved out of the bench into ``tests/power/pgd_power_dump.sv``,
which only the power runs compile (``runs/power_scenarios.rst``). The
second is the expected effect of leaving ``scan_en`` free in ``shift``: about
22,000 scan-enable and clock-gate test-enable endpoints are now timed, and
the case analysis that held ``scan_en`` no longer counts as an exception. The
record was renewed by record-3.

Setup and hold did not move against release-2 in a way that needed a fix:

.. list-table::
   :header-rows: 1

   * - Figure
     - release-2 (5992c75)
     - wt1 and release-3
   * - setup slack at SS, ``func``
     - +30.7 ps
     - +44.5 ps
   * - hold slack at FF
     - +6.4 ps
     - +6.1 ps
   * - placed cells
     - 99,025
     - 99,361
   * - IR drop, VDD
     - 1.05%
     - 1.06%
   * - power, workload
     - 44.5 mW
     - 44.4 mW

Setup gained 13.8 ps because the spare cells, placed after global placement,
changed the legalised placement and with it the repair's result: the worst
path is still a decoder lane's min-sum update (``runs/worst_paths.rst``).
Hold lost 0.3 ps on a scan hop at FF, inside the repair's 8 ps margin. Both
are the variation of one more placement, not a new class of path, so no
class needed a fix.

record-3
--------

record-3 ran ``signoff run signoff/pgd.toml -j 8 --record`` on the clean
checkout of commit f7feb22 after its ``make signoff`` prerequisites, all of
which passed. The release bars refuse ``--record`` in the same run, so the
record was written here and committed before the release run.

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 286 s
   PASS  electrical   13 of 13 items passed, 409 s
   PASS  slack        36 of 36 items passed, 417 s
   PASS  lvs          7 of 7 items passed, 461 s
   PASS  clocks       16 of 16 items passed, 1111 s
   PASS  ir           2 of 2 items passed, 1776 s
   PASS  drc          3 of 3 items passed, 1811 s
   PASS  mutants      2 of 2 items passed, 1993 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pgd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its figures are now ``runs/signoff.csv`` (commit 58b7b35). The lock check
was not applicable there, because the checkout had no copy of the locked
limits beside it. The project's checks in the same checkout passed and failed
as they must: floorplan, equivalence, routed design, scan shift, LEF bands,
models and power scenarios, each with its faulty twin.

release-3
---------

release-3 is release 1.0: ``make signoff SIGNOFF_ARGS="--release -v"`` in a
clean checkout of commit 58b7b35, which is f7feb22 with the record of
record-3 and documents. The checkout stood beside the locked limits, so the
lock was compared. Its prerequisites were the build of f7feb22 in that
checkout, which rebuild-2 showed equal to the other two builds, and every
project check passed again and failed on its faulty copy. The sign-off
command took 31 minutes:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
           pass files: 0 of 1 locked files are missing or changed
   PASS  slack        36 of 36 items passed, 328 s
           pass setup/func/SS: 0.044506 ns (at least 0), u_pager.u_dec.u_q_slots.free_slot_copy_q[48]$_DFF_P_/QN to u_pager.u_dec.g_lane[32].u_lane.new_value_q[0]$_DFFE_PP_/D
           pass output_setup/func/SS: 0.12958 ns (at least 0), u_pager.u_output.dec_last$_DFFE_PP_/QN to dec_last
           pass hold/func/FF: 0.006417 ns (at least 0), u_pager.u_dec.u_app_mem.app_write_q[161]$_DFF_P_/QN to u_pager.u_dec.u_app_mem.app_write_q[167]$_DFF_P_/SI
           pass output_hold/func/FF: 0.04579 ns (at least 0), u_pager.u_output.dec_data[25]$_DFFE_PP_/QN to dec_data[25]
           pass hold/shift/FF: 0.006081 ns (at least 0), u_ssb.u_estimator.re_ce$_DFF_P_/QN to u_ssb.u_re1.u_macro/ce_in
           pass output_hold/shift/FF: 0.04579 ns (at least 0), u_pager.u_output.dec_data[25]$_DFFE_PP_/QN to dec_data[25]
   PASS  clocks       16 of 16 items passed, 1044 s
           pass port_skew/func/SS/clk: 0.010887 ns (at most 0.04705), u_pager.u_output.dec_crc_ok$_DFFE_PP_/CLK at 0.2436, mean 0.2545; 0 of 398 port registers over
           pass slew/func/TT: 45.714 ps (at most 60), u_pager.u_dec.u_app_mem.app_write_q[134]$_DFF_P_/CLK; 0 of 20174 pins over
           pass slew/shift/TT: 45.714 ps (at most 60), u_pager.u_dec.u_app_mem.app_write_q[134]$_DFF_P_/CLK; 0 of 20174 pins over
   PASS  ir           2 of 2 items passed, 1444 s
           pass drop/VDD: 1.0557 % (at most 2), 7.39 mV at u_ssb.u_re0.u_macro (9.44, 130.128)
           pass drop/VSS: 0.93557 % (at most 2), 6.55 mV at u_ssb.u_re0.u_macro (9.44, 130.128)
   PASS  goals        6 of 6 items passed, 0 s
           pass die_area_um2/min: 47953 (at least 47953)
           pass die_area_um2/max: 47953 (at most 47953)
   PASS  record       20 of 20 items passed, 0 s
           pass die_area_um2: 47953, recorded as 47953 (within 959)
           pass hold_slack_ns: 0.006081, recorded as 0.006081 (within 0.0188)
           pass setup_slack_ns: 0.044506, recorded as 0.044506 (within 0.0188)
   SIGNOFF PASS pgd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

All 29 checks passed and none is open. The main figures: setup +44.5 ps
at SS and hold +6.1 ps at FF (in ``shift``; +6.4 ps in ``func``), clock slew
45.7 ps, skew 21.1 ps, port skew 10.9 ps, IR drop 1.06% on VDD and 0.94% on
VSS, workload power 44.4 mW, 0 DRC violations and 0 router violations (the
deck's 51,159 markers in 13 rules that stock blocks break too are not
judged), 88,914
synthesized and 99,361 placed cells at 51.3% of the core, lines 99.5% and
branches 98.5% covered, and mutants 86.7% (26 of 30) and 90% (18 of 20)
caught. The six survivors are listed in the README as open. Not run here:
the ``frozen``, ``antenna``, ``rebuilt``, ``levels`` and ``faults`` checks,
which do not apply to this configuration.

mutants-4
---------

release-3 caught 26 of 30 drawn mutants (86.7%) and 18 of 20 control
mutants (90%). Four of the six survivors were read:

- The clk reset stuck in the both-resets term (``pgd_apb.sv:97``) makes
  ``presetn`` alone clear the SSB engine's copy of the accepted correction,
  which the interface keeps until both resets. No test looked at that copy
  after ``presetn`` alone. The bench's ``reset_clk`` test now applies
  ``presetn`` alone and then ``rst_n`` alone after a record and checks that
  the next record still starts from the accepted correction. On the RTL with
  that mutant put in by hand the step fails (residual 7.54 samples and
  -645 Hz, the lost correction), and on the unchanged RTL it passes.
- The loop SRAM's clock gate held open through its test enable, and
  ``cfg_pending`` stuck at 1, which keeps the estimator's clock gate open,
  change only power. No port of the block shows them. The idle check of
  ``make power_scenarios`` fails on any open gate of a netlist, as its faulty
  input shows, but these mutants were not built into a netlist.
- The inverted load condition of the last-record register
  (``pgd_apb_clk_side.sv:247``), the reset value of the check-node memory's
  read flag (``pgd_dec_cn_mem.sv:92``) and the inverted write condition of a
  lane's dirty flag (``pgd_dec_cn_lane.sv:302``) have no better test yet.

mutants-4 ran ``signoff run signoff/pgd.toml --only
design,bench,coverage,mutants -j 8`` on commit 3825693 (7 minutes):

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  bench        14 of 14 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
           pass all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 2 set aside)
           pass control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent, 1 set aside)

The both-resets mutant is caught. The open gate of the loop SRAM was set
aside by sign-off's rules in this draw. The four survivors left are listed
in the README. The bench change came after release 1.0 and touches no
design file, so the release's layout and views stand.
