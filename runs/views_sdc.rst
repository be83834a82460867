Hand-off SDC that stands alone
==============================

The release 1.0 views carry copies of sign-off's constraints. ``pgd_func.sdc`` and
``pgd_shift.sdc`` source ``pgd_common.sdc`` by a relative path, and that file sources the
sign-off command's helper from an absolute path of the build machine to find the registers'
mean clock arrival. The top has neither file, so it cannot read them. ``flow/views_sdc.tcl``
(``make views_sdc``) now writes one file a mode for the views. It loads the routed layout with
its SPEF at SS and FF, reads sign-off's SDC, takes the reference pin that the helper picks for
each clock, and writes the mode's constraints with the common part inlined, the periods as
numbers and the reference pins by name. The driving cells stay, because the port budgets were
signed off behind them. The timing models keep their own copy without driving cells.

views-sdc-1
-----------

views-sdc-1 ran the three targets on the release 1.0 layout and views (working tree of commit
c5c9567, output under a scratch folder).

The reference pins were ``u_pager.u_dec.u_cn_mem.cn_read_q[99]$_DFF_P_/CLK`` for ``clk``
(mean arrival 254.5 ps at SS, 161.0 ps at FF) and ``u_apb.u_registers.ssb_valid[4]$_DFFE_PP_/CLK``
for ``pclk`` (147.8 ps and 97.0 ps).

``make check_views_sdc`` copies the views' SDC files alone into a scratch folder and reads each
one with the views netlist in a plain OpenSTA session. Any error, ``source`` or unknown command
fails, and so does a port without an input or output delay or an endpoint that ``check_setup``
finds unconstrained:

.. code-block:: text

   check_views_sdc: pgd_func.sdc PASSED, 2 clocks, 365 port delays, check_setup clean
   check_views_sdc: pgd_shift.sdc PASSED, 2 clocks, 365 port delays, check_setup clean

On the release 1.0 views the same check fails, as ``make check_views_sdc_fails`` requires:

.. code-block:: text

   check_views_sdc FAILED: pgd_func.sdc: line 10: environment variable, line 17: 'source' has no place in a view SDC
   check_views_sdc FAILED: pgd_shift.sdc: line 14: 'source' has no place in a view SDC

Copies of the new files with a ``source`` built at run time, an unknown command, one output
delay removed, a reference pin that does not exist, and ``pclk`` created on the ``clk`` port
each failed the check too. These were run by hand and are not a make target.

``make compare_views_sdc`` times the layout under both SDC sets in like OpenSTA sessions. Worst
slacks in ps:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - SDC
     - Setup
     - Hold
     - Input setup
     - Input hold
     - Output setup
     - Output hold
   * - func, SS
     - sign-off
     - 44.51
     - 21.90
     - 92.12
     - 25.73
     - 129.70
     - 99.41
   * - func, SS
     - hand-off
     - 44.51
     - 21.90
     - 91.94
     - 25.51
     - 129.88
     - 99.64
   * - func, FF
     - sign-off
     - 210.78
     - 6.42
     - 210.78
     - 10.49
     - 252.90
     - 44.38
   * - func, FF
     - hand-off
     - 209.25
     - 6.42
     - 209.25
     - 8.84
     - 254.43
     - 46.03
   * - shift, SS
     - sign-off
     - 3197.22
     - 21.90
     - 3197.22
     - 25.73
     - 4632.13
     - 99.41
   * - shift, SS
     - hand-off
     - 3197.04
     - 21.90
     - 3197.04
     - 25.51
     - 4632.31
     - 99.64
   * - shift, FF
     - sign-off
     - 4013.33
     - 6.08
     - 4013.33
     - 10.49
     - 4766.40
     - 44.38
   * - shift, FF
     - hand-off
     - 4011.80
     - 6.08
     - 4011.80
     - 8.84
     - 4767.93
     - 46.03

Internal paths agree. Port paths differ by up to 1.65 ps at FF, because sign-off picks the
reference pin at each corner alone and the hand-off file names one pin for both corners. At FF
the hand-off pin's early and late arrivals are 148.62 and 173.26 ps against 150.27 and
171.73 ps for sign-off's pin, which gives the differences exactly. The compare passes when the
gaps stay within the two pins' arrival differences, and it failed on a copy with the setup
uncertainty raised from 30 to 40 ps (10.00 ps against a bound of 0.23 ps).

Not done: the check reads no SPEF, and the broken copies are not a make target.
