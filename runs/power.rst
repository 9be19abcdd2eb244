Power at release 1.0
====================

Release 1.0 draws 86.8 mW on the workload at TT, scm_tx's 23.5 mW included. Three quarters of
it is SRAM: the twelve clock pins take 34.3 mW and the fixed estimate of 2.5 mW a macro
another 30 mW. Each macro's Liberty view charges 1.345 pJ on every clock edge whether ce_in
is set or not, so an SRAM that is idle on 86% of its cycles draws the same 2.86 mW as one
that is busy. Clocking every SRAM only on the cycles with ce_in set (commit 734a93e) is
predicted to save 26.4 mW and bring the top to 60.4 mW.

Every figure comes from the release build (one ``make signoff --release`` call from an empty
build of commit 5553e2b, databases identical to R1). The breakdown is made by
``python3 scripts/power_breakdown.py BUILD`` from that build's sign-off files (report.json,
power/instances.tsv, activity/activity.tcl, layout/final.v and the Liberty files that the
power run read). Figures marked "estimate script" come from scripts/power_estimate.tcl in
OpenROAD. Every SRAM figure rests on the kit's typical-only SRAM views and the fixed 2.5 mW,
so all of them are estimates.

Where the power goes
--------------------

The groups are those of sign-off's power check. The script recomputes each one from the
instances and the fixed SRAM figure, and agrees with report.json to 0.00% at both levels.

.. list-table::
   :header-rows: 1

   * - group (mW)
     - scm_tx
     - scm
   * - SRAM, Liberty view
     - 8.965
     - 26.986
   * - SRAM, fixed estimate (2.5 mW each)
     - 7.500
     - 22.500
   * - partition scm_tx (its own run)
     - 
     - 23.541
   * - clock (tree buffers and gates)
     - 1.676
     - 4.438
   * - sequential
     - 1.665
     - 3.126
   * - combinational
     - 3.734
     - 6.198
   * - total
     - 23.541
     - 86.788
   * - of the cells: internal, switching, leakage
     - 12.543, 3.087, 0.411
     - 33.609, 5.944, 1.195

By unit, the SRAMs lead at both levels. Registers and macros are attributed by their
instance names. Flat cells are attributed by the net they drive, else by the unit that most
of their fanout reaches, else by the registers that feed them, which leaves 4 cells of the
top (three scan-out buffers and one scan-enable buffer, 0.000 mW) unattributed.

.. list-table::
   :header-rows: 1

   * - unit (mW)
     - SRAM
     - registers
     - other cells
     - total
   * - u_gain_banks
     - 11.981
     - 0.220
     - 0.209
     - 12.410
   * - u_rx.u_array
     - 
     - 2.346
     - 5.750
     - 8.096
   * - u_corner_turn
     - 6.008
     - 0.156
     - 0.103
     - 6.266
   * - u_rx.g_copy
     - 6.009
     - 
     - 0.015
     - 6.024
   * - u_rx.u_root_store
     - 2.988
     - 
     - 
     - 2.988
   * - u_gain_port, u_schedule, u_packer
     - 
     - 0.240
     - 0.056
     - 0.297
   * - 10 other units of scm
     - 
     - 0.164
     - 0.020
     - 0.184
   * - clock tree buffers and gates of scm
     - 
     - 
     - 4.438
     - 4.438
   * - hold, port and scan buffers of scm
     - 
     - 
     - 0.043
     - 0.043
   * - u_side.g_copy (scm_tx)
     - 5.979
     - 
     - 0.006
     - 5.984
   * - u_side.u_array (scm_tx)
     - 
     - 1.651
     - 3.660
     - 5.311
   * - u_side.u_root_store (scm_tx)
     - 2.986
     - 
     - 
     - 2.986
   * - clock tree buffers and gates of scm_tx
     - 
     - 
     - 1.676
     - 1.676

Outside the SRAMs and the clock tree the cells draw 14.7 mW over both levels, and 13.4 mW of
that is the two root arrays. The receive array's clock gates are enabled on 99.7% of cycles, the transmit
array's on 54.0%, the gain banks' on 13.3%, the packer's on 2.7% and the interpolators' on
under 1%.

The workload's window is the whole bench run, 0 to 100,535.048 ns, because the run sets no
start or end for the counts (106,838 clk cycles of 0.941 ns at the top, 106,770 at the
gated partition clock). Coefficients leave on only 53.6% of those cycles (223 taps) and
pwr_tx_active is high on 53.9%, since the first 47 us load drops and build copies.

SRAM clock gating
-----------------

Reads, writes and idle cycles follow from the duties of ce_in and we_in, because we is set
only with ce. The gated figure replaces the clock pin's internal power by 1.345 pJ times two
edges for every cycle with ce_in set, and keeps the internal power of every other pin as it
is.

.. list-table::
   :header-rows: 1

   * - SRAM
     - ce duty
     - we duty
     - reads
     - writes
     - idle
     - now (mW)
     - gated (mW)
     - saving (mW)
   * - u_corner_turn.g_half[0]
     - 0.5611
     - 0.0626
     - 53,258
     - 6,688
     - 46,893
     - 2.862
     - 1.607
     - 1.255
   * - u_corner_turn.g_half[1]
     - 0.5607
     - 0.0623
     - 53,248
     - 6,657
     - 46,934
     - 2.862
     - 1.606
     - 1.256
   * - u_gain_banks.g_bank[0]
     - 0.1447
     - 0.0189
     - 13,440
     - 2,016
     - 91,383
     - 2.862
     - 0.417
     - 2.445
   * - u_gain_banks.g_bank[1 to 3], each
     - 0.1435 to 0.1436
     - 0.0189
     - 13,312 to 13,322
     - 2,016
     - 91,501 to 91,511
     - 2.862
     - 0.414
     - 2.448 to 2.449
   * - u_rx.g_copy[0]
     - 0.3463
     - 0.0012
     - 36,869
     - 128
     - 69,842
     - 2.868
     - 1.000
     - 1.869
   * - u_rx.g_copy[1]
     - 0.1546
     - 0.0012
     - 16,384
     - 129
     - 90,326
     - 2.863
     - 0.446
     - 2.417
   * - u_rx.u_root_store
     - 0.0115
     - 0.0018
     - 1,033
     - 192
     - 105,614
     - 2.859
     - 0.033
     - 2.826
   * - scm, 9 SRAMs
     - 
     - 
     - 
     - 
     - 
     - 25.763
     - 6.350
     - 19.412
   * - u_side.g_copy[0] (scm_tx)
     - 0.2338
     - 0.0012
     - 24,850
     - 128
     - 81,793
     - 2.857
     - 0.668
     - 2.189
   * - u_side.g_copy[1] (scm_tx)
     - 0.3082
     - 0.0015
     - 32,768
     - 160
     - 73,843
     - 2.857
     - 0.881
     - 1.976
   * - u_side.u_root_store (scm_tx)
     - 0.0126
     - 0.0018
     - 1,152
     - 192
     - 105,427
     - 2.857
     - 0.036
     - 2.821
   * - scm_tx, 3 SRAMs
     - 
     - 
     - 
     - 
     - 
     - 8.571
     - 1.586
     - 6.985

As a check, the estimate script was run on the release's tree-stage databases with a
clock gate (ICGx1) inserted in front of each SRAM in a scratch session, ENA on ce_in. It
saves 19.479 mW at the top and 7.017 mW in the partition, within 0.07 mW of the table.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - clock power (mW)
     - scm_tx
     - scm
   * - builder leaves (clkbuf_leaf)
     - 0.748 (53)
     - 1.767 (133)
   * - H-tree and roots
     - 0.110 (7)
     - 0.428 (49)
   * - delay buffers (clock_delay, delaybuf)
     - 0.053 (6)
     - 0.341 (38)
   * - macro taps
     - 0.058 (3)
     - 0.173 (9)
   * - leaf copies and port buffers
     - 0.053 (9)
     - 0.166 (29)
   * - clock gates, synthesis gates and copies
     - 0.655 (155)
     - 1.562 (394)
   * - clock group
     - 1.676
     - 4.438
   * - register clock pins, inside sequential
     - 0.922 of 1.665
     - 2.164 of 3.126

The switching power of a clock net counts at its driver, so the register clock pins' load is
in the leaves and gates. Their internal power is inside the registers' figure, and we
estimate it at 0.628 fJ an edge, the median over the registers whose D, SI and QN never
toggle.

Levers
------

Ranked by the saving that the tables give, over both levels:

.. list-table::
   :header-rows: 1

   * - lever
     - saving (mW)
     - where the figure comes from
   * - SRAM clock gating (commit 734a93e)
     - 26.4
     - SRAM table: 19.4 at scm, 7.0 in scm_tx
   * - step the receive array only while coefficients are sent
     - 4.3 on this workload, 0 in steady use
     - u_rx.u_array with its gates (9.2 mW) on the 46.4% of cycles without coefficients
   * - balance the tree without delay buffers
     - up to 0.39
     - delay buffers: 0.341 at scm, 0.053 in scm_tx
   * - gate registers that are clocked on every cycle but rarely change
     - up to 0.26
     - 180 registers at scm and 18 in scm_tx clocked on 90% of cycles that change on 1% or
       fewer (receive array 84, schedule 32, registers 23, power controller 16)
   * - hold buffers
     - up to 0.07
     - 989 at scm (0.037) and 408 in scm_tx (0.036); 514 of the top's sit on scan paths
   * - standard-cell leakage
     - up to 0.06 at TT
     - 34.8 and 23.9 uW at TT; the rest of the leakage is the SRAM views'

The receive array runs from the first receive sweep on and the packer drops its words until a
receive copy is valid, so the second lever only counts while a link is being set up. It
matters here because the workload spends almost half its window in that phase.

Release 1.1 with the SRAM gates alone
-------------------------------------

.. list-table::
   :header-rows: 1

   * - level
     - release 1.0 (mW)
     - SRAM gating saves (mW)
     - predicted 1.1 (mW)
     - estimate script check (mW)
   * - scm_tx
     - 23.541
     - 6.985
     - 16.556
     - 16.526
   * - scm, scm_tx included
     - 86.788
     - 26.398
     - 60.391
     - 60.309

The fixed 2.5 mW a macro is then 30 mW of the 60.4 mW. The prediction keeps the macro taps
(0.23 mW over both levels) and leaves out the gates' own power (an ICGx8DC on clk has 0.6 to
4.4 uW of internal power in the release), so the way the 1.1 tree drives the gated pins moves
it by about 0.2 mW.

Leakage
-------

Leakage does not depend on activity. It was read from the release's final databases with
their SPEF by the estimate script with the SS Liberty set of flow/platform.tcl (0.63 V,
100 C) and with the TT set. The SRAMs have a typical view only, so their 128.9 uW each is the
same at both corners.

.. list-table::
   :header-rows: 1

   * - leakage (uW)
     - scm_tx SS
     - scm_tx TT
     - scm SS
     - scm TT
   * - SLVT cells
     - 1.81 (34)
     - 0.28
     - 7.79 (120)
     - 1.31
   * - LVT cells
     - 226.89 (18,552)
     - 23.53
     - 320.26 (24,895)
     - 33.31
   * - RVT cells
     - 1.14 (545)
     - 0.07
     - 3.41 (1,512)
     - 0.22
   * - SRAMs (typical view)
     - 386.70
     - 386.70
     - 1,160.10
     - 1,160.10
   * - total
     - 616.5
     - 410.6
     - 1,491.6
     - 1,194.9
   * - SLVT, LVT, RVT share of the cells' leakage
     - 0.8%, 98.7%, 0.5%
     - 1.2%, 98.5%, 0.3%
     - 2.4%, 96.6%, 1.0%
     - 3.8%, 95.6%, 0.6%

Both levels together leak 2.11 mW at SS and 1.61 mW at TT. The TT totals agree with
sign-off's to within 0.1 uW.

Measured at release 1.1
-----------------------

The release 1.1 build (run R2, runs/release11.rst) draws 61.235 mW at the top and 16.625 mW
in the partition by sign-off's power check. The SRAM views' internal power is 6.350 and
1.586 mW, exactly the gated column of the SRAM table above. The top's total is 0.8 mW over
the prediction of 60.4 mW, because its clock group grew from 4.44 to 5.20 mW: the twelve
gates now count as clock cells, and the tree has 83 delay buffers against 38.

Estimate script
---------------

scripts/power_estimate.tcl reads a database through flow/platform.tcl and the mode's SDC,
estimates placement parasitics unless a SPEF is given, sets every pin that the release's
activity.tcl names, propagates the rest, and sets an SRAM clock pin behind a clock gate from
its ce_in duty. On the release's tree-stage databases it comes within 0.03% of sign-off's
final figure.

.. code-block:: text

   $ DESIGN=scm CORNER=TT THREADS=4 PARTITION_BUILD=BUILD/scm_tx ODB=BUILD/scm/6_cts.odb \
       ACTIVITY=BUILD/signoff/scm/activity/activity.tcl \
       openroad -threads 4 -no_splash -no_init -exit scripts/power_estimate.tcl
   ESTIMATE BUILD/scm/6_cts.odb corner TT: internal 33.552 mW, switching 6.016 mW, leakage 1.194 mW, total 40.762 mW
   ANNOTATED 88241 of 90568 pins from BUILD/signoff/scm/activity/activity.tcl

.. list-table::
   :header-rows: 1

   * - database
     - estimate (mW)
     - sign-off, instances.tsv (mW)
     - difference
   * - scm 6_cts.odb, placement parasitics
     - 40.762
     - 40.748
     - +0.03%
   * - scm_tx 6_cts.odb, placement parasitics
     - 16.043
     - 16.041
     - +0.01%
   * - scm final.odb with final.spef
     - 40.658
     - 40.748
     - -0.22%
   * - scm_tx final.odb with final.spef
     - 16.036
     - 16.041
     - -0.03%

The close match on 6_cts.odb is partly a cancellation: switching is 1.2% high there and
internal 0.2% low. About 2.6% of the top's pins are not annotated by name (SRAM read data
and a few clock nets) and are propagated instead.

Checks of the breakdown script
------------------------------

The script exits with status 1 and a FAIL line whenever a file is missing, a row or line
cannot be parsed, the instance count differs from the layout's, or a recomputed group, unit
sum or clock total is more than 1% from report.json. On copies of the release's sign-off
files:

.. list-table::
   :header-rows: 1

   * - bad input
     - result
   * - instances.tsv cut after 9,000,000 bytes
     - ``FAIL: .../instances.tsv:143075: 3 fields where 6 are expected``
   * - instances.tsv cut after 29,999 rows
     - ``FAIL: scm: instances.tsv has 29999 rows, the layout 212608 instances``
   * - one SRAM's row doubled
     - ``FAIL: scm: recomputed power differs from report.json by more than 1%: total 89.776 mW
       against 86.788 mW; ...``
   * - a figure made non-numeric
     - ``FAIL: .../instances.tsv:23396: a power figure is not a number``
   * - instances.tsv removed
     - ``FAIL: .../instances.tsv is missing``

Not checked
-----------

- The 1.1 totals of the tables above are predictions made before the rebuild; the measured
  figures are in "Measured at release 1.1". The trial gates of the check were placed on
  their taps without legalization and never timed.
- Glitch power is left out, as in sign-off, because the activity comes from a run without
  cell delays.
- The register clock-pin figure is an estimate from idle registers. The Liberty tables of
  SDFHx1 were not split by pin.
- The script takes macro_mw from the checkout's signoff/scm.toml and signoff/scm_tx.toml. If
  that value changes later, the release's totals no longer add up and the script fails, so it
  must then be pointed at a checkout of 5553e2b (``--checkout``).
