Flat timing: port budgets against the top's clock arrival
=========================================================

``make flat-timing`` links the tile's final netlist with the eight bank
netlists in ``sta``, reads both levels' SPEF and times setup at SS and hold
at FF in both modes. Every run below reads the same databases: the tile's
final database from the flow of commit ``e71854b`` with its full sign-off run
(``build/signoff/tile``, the run record "Tile: post-route repair with four detailed-route iterations, and sign-off on it") and the bank's sign-off run
(``build/signoff/bank``, the run record "Bank, placement to GDS"). The run before the fix is
the one recorded in the run record "Tile: post-route repair with four detailed-route iterations, and sign-off on it".

Cause
-----

The tile's SDC sets every port budget with ``at_mean_arrival``, from the
sign-off command's SDC helper. It takes the mean clock arrival over the
registers that the session finds and refers the budgets to the register
nearest that mean. The tile's sign-off sees each bank as a Liberty macro and
leaves it out, so its mean is taken over the top's 8,211 ``clk`` registers
(0.6797 ns at SS, 0.3910 ns at FF). In the flat session a bank register is a
leaf cell like any of the top's, so the banks' registers were counted too,
and in all four sessions the reference fell on a bank register:

.. list-table::
   :header-rows: 1

   * - session
     - ``clk`` reference before
     - reference of the tile's sign-off
   * - func, SS
     - ``u_bank0/u_fail_log.g_entry[0].stored_mask[160]``
     - ``u_req_in/entry[1976]``
   * - shift, SS
     - ``u_bank5/ret_data[231]``
     - ``u_req_in/entry[1976]``
   * - func, FF
     - ``u_bank1/partial_be[0]``
     - ``u_req_in/entry[2134]``
   * - shift, FF
     - ``u_bank5/ret_data[217]``
     - ``u_req_in/entry[2134]``

Only the port paths failed, against a reference that sign-off does not use.
At SS the reference's late arrival was 0.6850 ns where sign-off's register
reads 0.7312 ns, so ``u_return/ret_data[239]`` to ``ret_data[239]`` missed
setup by 22.7 ps. At FF its early arrival was 0.3481 ns against 0.3636 ns,
and ``req_data[212]`` into ``u_req_in/request[212]`` missed hold by 3.8 ps.

Checking the shift sessions against sign-off showed a second difference. With
the reference fixed, shift mode still took its mean over 2,303 of the 8,211
registers (0.6846 ns at SS). The other 5,908 are the registers behind clock
gates (queue entries, code stores, the wide column registers), and they had
no clock at all: ``report_checks -to u_req_in/entry[0]$_DFF_P_/D`` found no
path. The clock gate's enabled fall arc in the PDK's SEQ views carries
``when : "(ENA) + (!ENA * SE)"``, and with ``scan_en`` held at 1 OpenSTA
stopped ``clk`` at every clock gate. Sign-off reads copies of the SEQ views
without that condition, and its shift sessions clock all 8,211. The earlier
shift figures therefore left out every gated register of the top. The banks
use the same clock gate cell, so their gated registers were most likely left
out as well. We did not count them.

Fix
---

- The specification (Timing budgets) now states which registers the mean is
  taken over, at the top and in the flat run.
- ``checks/flat_timing.tcl`` disables timing through the eight bank clock
  pins (``u_bank0/clk`` to ``u_bank7/clk``) while the SDC is read, so that
  ``at_mean_arrival`` sees the top's registers alone, and enables them again
  before any path is timed. The mean is measured in the flat session rather
  than read from sign-off's SDC, so that it comes from the same parasitics as
  the paths. ``checks/flat_timing.py`` prints each reference with its mean and
  compares the register with the one in sign-off's ``effective.sdc`` for the
  same mode and corner.
- The check fails when a clock has no reference register at the top, when the
  reference lies in a bank, and when ``check_setup -no_clock`` lists a
  register without a clock.
- The SEQ views are read from the tile's sign-off run, so the flat run times
  the clock gates with the same files as sign-off.

The clock cut brought a hazard of its own. With the bank clocks enabled again,
the second reading of the SPEF (needed so that the SDC's port loads reach the
delays) left some bank nets with twice their wire capacitance:
``u_bank3/_14762_`` read 8.09 fF against 4.05 fF in the file, and func setup
fell to -292.5 ps on the fail-log clock gates. Timing is now brought up to
date before that reading, and the same path reads +14.1 ps again. Reading
only the tile's SPEF the second time is no way out. It left 9,238 drivers
without parasitics, the first of them on the bank clock nets that cross the
bank boundary. We have not found why OpenSTA doubled the bank nets, only that
the update prevents it. One run
also crashed at FF (``sta exited with -11``) where a path end was held across
a later path search, and the check reported it as a FAIL.

Result
------

``taskset -c 12 make flat-timing`` on the same databases, 50 minutes on one
core with two sessions side by side (the bad-input script ran beside them for
27 minutes)::

    mode   corner check    worst_ns     tns_ns  verdict
    func   SS     setup      0.0141     0.0000  PASS
    shift  SS     setup      0.4273     0.0000  PASS
    func   FF     hold       0.0022     0.0000  PASS
    shift  FF     hold       0.0022     0.0000  PASS

    worst setup paths across a bank boundary, func at SS (211848 cells):
      clk port budgets count from u_req_in/entry[1976]$_DFF_P_/CLK (mean 0.6797 ns); sign-off: the same register
      hclk port budgets count from u_bist/u_ahb/x_addr[3]$_DFFE_PP_/CLK (mean 0.0777 ns); sign-off: the same register
      worst path from or to a tile port: 0.0236 ns, u_return/ret_data[239]$_SDFF_PN0_/QN -> ret_data[239]
         0.0985  u_column3/bank_tst_bg[28]$_DFF_P_/QN -> u_bank3/test_background[28]$_DFF_P_/D
    worst hold paths across a bank boundary, func at FF (211848 cells):
      clk port budgets count from u_req_in/entry[2134]$_DFF_P_/CLK (mean 0.3910 ns); sign-off: the same register
      hclk port budgets count from u_bist/u_ahb/x_wdata[22]$_DFFE_PP_/CLK (mean 0.0422 ns); sign-off: the same register
      worst path from or to a tile port: 0.0116 ns, req_data[226] -> u_req_in/request[226]$_DFF_P_/D
         0.0055  u_bank5/ret_data[15]$_SDFF_PP0_/QN -> u_column1/column_ret_data[15]$_DFF_P_/D

    flat-timing: PASS (reports in build/flatchecks/flat_timing)

The shift sessions name the same references as func. In every session the
reference register is the one in sign-off's ``effective.sdc``.

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - before
     - reference fixed, PDK SEQ views
     - after
     - worst path after
   * - func, SS, setup
     - -22.7 ps
     - +14.1 ps
     - +14.1 ps
     - ``u_bankN/read_data[89]`` to the enable of ``u_fail_log.g_entry[5]``'s clock gate, in each bank
   * - shift, SS, setup
     - +427.3 ps
     - +427.3 ps
     - +427.3 ps
     - ``rst_n`` to ``u_bist/u_collector/diag_window[17]``, within its 1 ns bound
   * - func, FF, hold
     - -3.8 ps
     - +2.2 ps
     - +2.2 ps
     - ``u_bankN/in_row[0]`` to ``u_bankN/partial_row[0]``
   * - shift, FF, hold
     - -0.6 ps
     - +5.5 ps
     - +2.2 ps
     - as in func
   * - port paths, func, SS
     - -22.7 ps
     - +23.6 ps
     - +23.6 ps
     - ``u_return/ret_data[239]`` to ``ret_data[239]``
   * - port paths, FF, both modes
     - -3.8 ps (func), -0.6 ps (shift)
     - +11.6 ps (func), +14.1 ps (shift)
     - +11.6 ps
     - ``req_data[226]`` into ``u_req_in/request[226]``
   * - bank boundary, FF
     - +5.5 ps
     - +5.5 ps
     - +5.5 ps
     - ``u_bank5/ret_data[15]`` into ``u_column1``

No real miss remains. The port paths moved by the change in the reference's
arrival (+46.2 ps at SS, +15.5 ps at FF). Paths that neither start
nor end at a port are unchanged wherever both ends were clocked before: the
five worst bank-boundary paths of func at SS and of both modes at FF are the
same paths with the same slack as before. In shift at SS the list now holds
gated registers such as ``u_req_in/entry[1290]``, which were unclocked before.

Bad inputs
----------

``tests/cases/flat_timing_bad_inputs.sh`` holds one new case, the tile's
netlist with all 8,308 of the top's registers taken out (203,540 cells), so
that only bank registers carry the clock. Each case must fail with its own
reason::

    func   SS     setup           -          -  FAIL u_bank0 holds no cells
    func   SS     setup           -          -  FAIL 22892 loaded drivers without parasitics (parasitics.rpt): u_bank7/_15831_/Y ...
    flat-timing: missing build/flatchecks/no_such_run/layout/final.v
    func   SS     setup           -          -  FAIL no register of the top is clocked by clk, so its port budgets have no reference
    flat_timing_bad_inputs: every bad input failed

Not done
--------

- The TT corner is not timed flat.
- The banks' registers behind clock gates were not counted in the runs before
  the fix.
- Why the second SPEF reading doubled the bank nets is not known, only that a
  timing update before it prevents it.
