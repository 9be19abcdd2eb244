Runs
====

One row a run that decided something. Slack is setup at SS (ideal clocks before the tree)
and hold at the stage's own corner; a dash means the stage does not measure it. Areas are
standard cell area from the stage report; utilization is the floorplan check's figure over
the partition rectangle or over the L.

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area, utilization
   * - P1
     - 613d0f1
     - scm_tx
     - place
     - -37.9
     - -367.6
     - -8.0
     - -
     - -
     - 3,461 um2
   * - P1
     - 613d0f1
     - scm
     - place
     - -42.1
     - -422.7
     - -8.1
     - -
     - -
     - 14,763 um2
   * - P2
     - 613d0f1 and later edits, uncommitted
     - scm_tx
     - place
     - -68.4
     - -270.5
     - -8.0
     - 0 (trial)
     - -
     - 53.9% of the rectangle
   * - P2
     - same
     - scm
     - place
     - -30.7
     - -242.7
     - -8.0
     - 0 (trial)
     - -
     - 51.3% of the L
   * - P3
     - 027354f
     - scm_tx
     - place
     - +18.7
     - 0
     - -7.9
     - -
     - -
     - 3,525 um2, 53.9% of the rectangle
   * - P3
     - 027354f
     - scm
     - place
     - -63.9
     - -774.5
     - -8.1
     - -
     - -
     - 14,818 um2, 51.6% of the L
   * - C3
     - 027354f
     - scm_tx
     - cts, then global route with repair
     - +0.6
     - 0
     - +15.0 (FF)
     - -
     - -
     -
   * - P4
     - 8cdc654
     - scm_tx
     - place
     - +33.9
     - 0
     - -7.9
     - -
     - -
     - 3,644 um2
   * - P4
     - 8cdc654
     - scm
     - place
     - +24.5
     - 0
     - -8.1
     - -
     - -
     - 14,895 um2
   * - F1
     - 8cdc654
     - scm_tx
     - GDS and signoff run
     - +13.6
     - 0
     - +9.8 (FF)
     - -
     - 545 beyond stock
     - 2,713 um2, 61.9% of the rectangle
   * - F3
     - 0749781
     - scm_tx
     - GDS and signoff run (7-row grid stacks)
     - +14.4
     - 0
     - +10.0 (FF)
     - 0
     - 0 beyond stock; ir 0.61%
     - 2,683 um2, 61.5% of the rectangle
   * - F5
     - 0749781
     - scm_tx
     - GDS and signoff run, SIGNOFF PASS
     - +19.4
     - 0
     - +8.7 (FF)
     - 0
     - 0 beyond stock
     - 2,687 um2, 61.5% of the rectangle
   * - T1
     - 0749781
     - scm
     - GDS and signoff run
     - +12.3
     - 0
     - +4.0 (FF)
     - 0
     - 13,528; router 19,933 (patches lost)
     - 4,308 um2, 52.1% of the L placed, 56.0% final
   * - T2
     - ade28ac
     - scm
     - GDS and signoff run, own checks
     - +6.3
     - 0
     - -2.1 (FF), one endpoint
     - 0
     - 0 beyond stock
     - 4,275 um2, 52.1% of the L placed, 55.8% final
   * - F6
     - 4e74a63
     - scm_tx
     - GDS and signoff run (new tree)
     - +7.1
     - 0
     - +4.3 (FF)
     - 0
     - not judged
     - signoff run failed on its netlist (new nets named as new cells)
   * - F7
     - 4e74a63
     - scm_tx
     - GDS (names fixed, tree repeatable)
     - -0.5 (ECO)
     - -0.5
     - +4.0 (FF)
     - 0
     - 0
     - 2,673 um2
   * - F8
     - 4e74a63
     - scm_tx
     - GDS, signoff run and own checks: SIGNOFF PASS
     - +5.0
     - 0
     - +4.0 (FF)
     - 0
     - 0 beyond stock
     - 2,673 um2
   * - T3
     - 4e74a63
     - scm
     - GDS, signoff run and own checks: SIGNOFF FAIL on slack alone
     - -3.7, 2 endpoints
     - -7.1
     - +3.9 (FF)
     - 0
     - 0 beyond stock
     - 4,011 um2, 52.2% of the L placed, 54.6% final
   * - R1
     - 4e74a63
     - scm_tx
     - release 1.0 (22c8893): signoff run with --release and own checks: SIGNOFF PASS
     - +5.0
     - 0
     - +4.0 (FF)
     - 0
     - 0 beyond stock
     - 2,673 um2 (equal to F8 byte for byte)
   * - R1
     - 4e74a63
     - scm
     - release 1.0 (22c8893): signoff run with --release and own checks: SIGNOFF PASS
     - +11.3
     - 0
     - +3.5 (FF)
     - 0
     - 0 beyond stock
     - 4,011 um2, 52.2% of the L placed, 54.6% final
   * - P5
     - 734a93e
     - scm_tx
     - place, repair_design with a fanout limit of 32 (BUFx2 trees)
     - -63.0
     - -990.2
     - +10.5
     - -
     - -
     - 3,615 um2
   * - P5
     - 734a93e
     - scm
     - place, as above, against release 1.0's partition views
     - -88.0
     - -1,311.8
     - +10.4
     - -
     - -
     - 14,818 um2 with macros, 56%
   * - P6
     - 734a93e
     - scm_tx
     - place, fanout buffers made BUFx12 and paths sized up (7a4022c); 59 loads on one net
       after the tree stage's repair
     - +24.7
     - 0
     - +10.5
     - -
     - -
     - 3,634 um2
   * - P6
     - 734a93e
     - scm
     - place, as above
     - +4.9
     - 0
     - +10.4
     - -
     - -
     - 14,854 um2 with macros, 56%
   * - P7
     - 734a93e
     - scm_tx
     - global route, data nets cut by location into groups of 32 (4148e32): 52 nets, 104
       buffers, none over 32 at the tree and global route
     - +2.0
     - 0
     - +5.1 (FF)
     - 0
     - -
     - 3,641 um2 placed (+24.3 ps at placement)
   * - R2
     - 734a93e
     - scm_tx
     - release 1.1 (0f61af3): make signoff in a fresh clone, then signoff run with --release:
       SIGNOFF PASS
     - +15.9
     - 0
     - +1.0 (FF)
     - 0
     - 0 beyond stock
     - 2,702 um2
   * - R2
     - 734a93e
     - scm
     - release 1.1 (0f61af3), as above: SIGNOFF PASS
     - +9.1
     - 0
     - +3.4 (FF)
     - 0
     - 0 beyond stock
     - 4,081 um2, 52.3% of the L placed, 55.0% final
   * - E0
     - 734a93e and eco/rtl.patch
     - scm_eco
     - ECO trial in a scratch folder, start places unweighted: final, sign-off run failing
       only the frozen table and the record
     - +10.4
     - 0
     - +5.0 (FF)
     - 0
     - 0 beyond stock
     - 152 cells in, 56 out, 44 repair cells
   * - E1
     - 734a93e and eco/rtl.patch
     - scm_eco
     - release 1.2 ECO on R2's top (make final-scm_eco), then sign-off (see release12.rst)
     - +10.6
     - 0
     - +4.9 (FF)
     - 0
     - 0 beyond stock
     - 149 cells in, 56 out, 20 repair cells, 2 resized
   * - E2
     - 734a93e and eco/rtl.patch
     - scm_eco
     - release 1.2 (652483c): one make signoff from an empty build/ in a fresh clone, then
       signoff run with --release at scm_tx, scm and scm_eco: SIGNOFF PASS (see
       release12.rst)
     - +10.6
     - 0
     - +4.9 (FF)
     - 0
     - 0 beyond stock
     - as E1, final DEFs equal to E1's
   * - A0
     - 35808ba (release 1.2's RTL folded in)
     - scm_tx
     - routed at 833 ps with release 1.2's flow (files of 1a44bac), signoff run: every check
       passed but record (figures of release 1.2)
     - +5.8
     - 0
     - +3.2 (FF)
     - 0
     - 0 beyond stock
     - 2,835 um2 final; placed 3,763 um2
   * - A0
     - 35808ba
     - scm
     - routed and one ECO round at 833 ps; signoff run: every check passed but levels and
       record; own checks passed, but the later fanout check finds fanout_net_8 with 36 loads
     - +9.4
     - 0
     - +4.1 (FF)
     - 0
     - 0 beyond stock
     - 53.6% placed, 56.4% final
   * - C2
     - 35808ba
     - scm_tx
     - release 2.0 (5c80ee5): one make signoff from an empty build/ in a fresh clone, then
       signoff run with --release (see release20.rst)
     - +5.8
     - 0
     - +3.2 (FF)
     - 0
     - 0 beyond stock
     - 2,835 um2 final; placed 3,763 um2
   * - C2
     - 35808ba
     - scm
     - as above
     - +1.9
     - 0
     - +4.3 (FF)
     - 0
     - 0 beyond stock
     - 53.6% placed, 56.4% final
   * - W1
     - d05530f (release 2.1's repairs, before the assertion fix)
     - scm
     - working run in this session's build folder; signoff groups logic, layout, decks and
       timing passed (21 checks), function groups not run
     - +9.5
     - 0
     - +4.3 (FF)
     - 0
     - 0 beyond stock
     - 53.5% placed, 56.2% final
   * - C3
     - fc046f8
     - scm
     - clean clone, make -j2 signoff: stopped at the top's clock tree, 7 clock pins over 85 ps
       (104.3 ps at clkbuf_leaf_27_clk/A)
     - -7.5 (tree stage)
     - -
     - +5.0 (FF)
     - -
     - -
     - placed 53.8%
   * - C4
     - a6ff242
     - scm_tx
     - release 2.1: clean clone, make -j2 signoff --record; SIGNOFF PASS (see release21.rst)
     - +5.8
     - 0
     - +3.2 (FF)
     - 0
     - 0 beyond stock
     - 2,835 um2 final; placed 3,763 um2
   * - C4
     - a6ff242, then bb143b5
     - scm
     - same call: SIGNOFF FAIL on drc alone (2 V1.S.2 markers); after the vias stage
       (bb143b5) the same call in the same folder: SIGNOFF PASS, own checks PASS
     - +5.0
     - 0
     - +5.0 (FF)
     - 0
     - 0 beyond stock
     - 53.8% placed, 56.8% final
   * - T1
     - 037f5d2 (first mend)
     - scm
     - clean clone, make -j2 signoff: stopped at the top's detailed route once the bench showed
       the mend wrong; partition SIGNOFF PASS
     - +4.5 (global route)
     - 0
     - +5.0 (FF)
     - -
     - -
     - placed 15,017 um2
   * - D1
     - 64e9481 (release 2.2's RTL, bench without the read case)
     - scm
     - clean clone, make -j2 signoff on cores 0-7: SIGNOFF PASS at both levels, own checks
       PASS; the final DEFs of both levels equal D2's byte for byte
     - +1.7
     - 0
     - +4.3 (FF)
     - 0
     - 0 beyond stock
     - 53.6% placed, 56.3% final
   * - D2
     - f7c2979
     - scm_tx
     - release 2.2: clean clone, make -j2 signoff --record; SIGNOFF PASS (see release22.rst);
       the partition's final DEF equals C4's
     - +5.8
     - 0
     - +3.2 (FF)
     - 0
     - 0 beyond stock
     - 2,835 um2 final; placed 3,763 um2
   * - D2
     - f7c2979
     - scm
     - the same call: SIGNOFF PASS, own checks PASS
     - +1.7
     - 0
     - +4.3 (FF)
     - 0
     - 0 beyond stock
     - 53.6% placed, 56.3% final
   * - G1
     - 3955365 (release 2.3's RTL, bench before the new cases)
     - scm
     - clean clone, make -j2 signoff on cores 0-7: SIGNOFF PASS at both levels, own checks
       PASS; the final DEFs of both levels equal G2's byte for byte
     - +8.9
     - 0
     - +4.0 (FF)
     - 0
     - 0 beyond stock
     - 53.6% placed, 56.2% final
   * - G2
     - 6146062
     - scm_tx
     - release 2.3: clean clone, make -j2 signoff --record; SIGNOFF PASS (see release23.rst);
       the partition's final DEF equals D2's
     - +5.8
     - 0
     - +3.2 (FF)
     - 0
     - 0 beyond stock
     - 2,835 um2 final; placed 3,763 um2
   * - G2
     - 6146062
     - scm
     - the same call: SIGNOFF PASS, own checks PASS
     - +8.9
     - 0
     - +4.0 (FF)
     - 0
     - 0 beyond stock
     - 53.6% placed, 56.2% final

Clock trees, from scripts/tree_report.sh on the routed databases (mean and spread of all
registers of the clock, at SS) and the hold buffers of each level:

.. list-table::
   :header-rows: 1

   * - run
     - level
     - insertion (mean), SS
     - skew, SS / FF
     - hold buffers
     - note
   * - T2
     - scm
     - 534 ps
     - 171 ps / not recorded
     - 6,662 at the tree stage
     - builder's tree, buffer cap raised to 40%
   * - F8
     - scm_tx
     - 190 ps
     - 22.5 ps / 14.9 ps
     - 408
     - new tree (runs/closure.rst)
   * - T3
     - scm
     - 261 ps
     - 44.7 ps / 33.9 ps
     - 984
     - new tree; ring_clk 126 ps, 30.4 ps
   * - R1
     - scm_tx
     - 190 ps
     - 22.5 ps / 14.9 ps
     - 408
     - as F8
   * - R1
     - scm
     - 261 ps
     - 44.7 ps / 33.9 ps
     - 989
     - as T3, with 5 hold buffers from the second ECO round
   * - R2
     - scm_tx
     - 190 ps
     - 24.6 ps / 18.7 ps
     - 462
     - SRAM gates as taps
   * - R2
     - scm
     - 262 ps
     - 46.8 ps / 33.4 ps
     - 857
     - SRAM gates as taps, 83 delay buffers; ring_clk 126 ps, 22.9 ps
   * - C2
     - scm_tx
     - 192 ps
     - 24.9 ps / 13.8 ps
     - 378
     - at 833 ps
   * - C2
     - scm
     - 261 ps
     - 42.6 ps / 30.6 ps
     - 805
     - at 833 ps, 105 delay buffers; ring_clk 126 ps, 23.5 ps
   * - C4
     - scm_tx
     - 192 ps
     - 24.9 ps
     - 378
     - as C2
   * - C4
     - scm
     - 268 ps
     - 45.4 ps
     - 817
     - 147 delay buffers, 2 slow tree nets split; signoff's figures
   * - D2
     - scm_tx
     - 192 ps
     - 24.9 ps
     - 378
     - as C4
   * - D2
     - scm
     - 259 ps
     - 47.4 ps / 33.8 ps
     - 894
     - 74 delay buffers; ring_clk 127 ps, 30.8 ps
   * - G2
     - scm_tx
     - 192 ps
     - 24.9 ps
     - 378
     - as D2
   * - G2
     - scm
     - 258 ps
     - 40.3 ps / 27.1 ps
     - 729
     - 96 delay buffers; ring_clk 127 ps, 30.4 ps

P1 to P3 ran in build/scm_tx and build/scm; P3 was repeated from a clean clone of bc71f6a by
the landing script with the same figures. P4 ran from scratch design files that name the
same sources as 8cdc654 (build/trial/tx2, build/trial/top2), and the landing script
(scripts/ci.sh) repeated it from a clean clone of cac4213 through make with the same
figures; that run passed all eight of its steps in about 18 minutes. Records: placement.rst (P1 to
P4), synthesis.rst (first synthesis and the COLUMNS choice), scan.rst (chains),
function.rst (bench, coverage and mutants), fullpass-scm_tx.rst (F1 to F5), fullpass-scm.rst
(T1 and T2), closure.rst (F6 to F8 and T3), release.rst (R1), release11.rst (R2, with the calls RC1 to RC3 that did not finish), release12.rst (E0, E1 and E2, the release 1.2 ECO), release20.rst (A0 and C2, the 1.2 GHz speed grade), release21.rst (W1, C3 and C4, the repairs of release 2.1), release22.rst (D1 and D2, the repair of release 2.2), release23.rst (G1 and G2, the repair of release 2.3), power.rst (the power analysis of R1's build). P5 to P7 ran from the databases of those calls in scratch folders; their figures are from the stage reports. F2 and F4 are described in fullpass-scm_tx.rst; F2 is the second run
at 72f9296 and F4 the run that wrote runs/signoff.csv.

Pictures: scm_place.png and scm_tx_place.png are the placed layouts of run P4, scm_tx_final.png
the routed partition of R2, scm_final.png the routed top of R2, and scm_eco.png the top of
E1 with the ECO's cells marked (E2's final top has the same cells in the same places).
scm_r20_place.png and scm_r20_final.png are the placed and routed top of C2, and
scm_tx_r20_final.png its routed partition. scm_r21_final.png is the routed top of C4, and
scm_r22_final.png that of D2, and scm_r23_final.png that of G2. A0 ran in the working build folder from the
uncommitted files that became 1a44bac, with the flow of release 1.2 unchanged.
