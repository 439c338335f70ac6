Runs
====

One row for each run that decided something. Timing is at SS (0.63 V,
100 C) with 5% OCV, 10% on the SRAMs and 27 ps of setup uncertainty.
Placed figures use ideal clocks, since no clock tree is built at that
stage. Cells are standard cells without tap and fill cells; area is the
standard-cell and macro area reported by the placer.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um²)
     - Cells
   * - R01 first synthesis
     - e40fcbe
     - exb_bankport
     - synthesis
     - -14 (estimate)
     - 
     - 
     - 
     - 
     - 10,339
     - 19,123
   * - R01 first synthesis
     - e40fcbe
     - exb_top
     - synthesis
     - -10 (estimate)
     - 
     - 
     - 
     - 
     - 2,604 own
     - 18,178 own
   * - R02 first placement
     - e40fcbe
     - exb_bankport
     - placement
     - +91.9
     - 0
     - not timed
     - not routed
     - not routed
     - 11,223
     - 20,138
   * - R02 first placement
     - e40fcbe
     - exb_top
     - placement
     - +91.5
     - 0
     - not timed
     - not routed
     - not routed
     - 
     - 33,497 own

   * - R06 first full pass
     - e7d1acc
     - exb_bankport
     - GDS, whole sign-off
     - +47.8
     - 0
     - +5.1
     - 0
     - 0 (sign-off)
     - 4,541 cells, 61.7%
     - 29,311
   * - R06 first full pass
     - e7d1acc
     - exb_top
     - GDS, whole sign-off
     - -6.6
     - 
     - -26.9
     - 0
     - 123 (router)
     - 159,444 die
     - 31,186 own

   * - R07 partition ECO
     - 3315f1b
     - exb_bankport
     - ECO, GDS, whole sign-off
     - +47.6
     - 0
     - +4.9
     - 0
     - 0 (sign-off)
     - 4,541 cells, 61.7%
     - 29,311

   * - R08 top edge strips and ECO rounds
     - 995e790
     - exb_bankport
     - ECO, GDS, whole sign-off
     - +73.8
     - 0
     - +8.2
     - 0
     - 0 (sign-off)
     - 4,575 cells, 61.9%
     - 29,884
   * - R08 top edge strips and ECO rounds
     - 995e790
     - exb_top
     - ECO, GDS, whole sign-off stopped in drc
     - +4.4
     - 0
     - +9.7
     - 0
     - 0 (router)
     - 250,589 die
     - 36,928 own

   * - R09 top edge rows and chain ends
     - 1dbbccd
     - exb_bankport
     - ECO, GDS, whole sign-off
     - +58.6
     - 0
     - +3.8
     - 0
     - 0 (sign-off)
     - 4,468 cells, 61.3%
     - 28,269
   * - R09 top edge rows and chain ends
     - 1dbbccd
     - exb_top
     - ECO, GDS, whole sign-off (open: power, ir)
     - +20.1
     - 0
     - +5.5
     - 0
     - 0 (sign-off)
     - 250,589 die
     - 40,532 own

   * - R10 clean rebuild by make signoff
     - 77bd614
     - exb_bankport
     - RTL to GDS, whole sign-off
     - +58.6
     - 0
     - +3.8
     - 0
     - 0 (sign-off)
     - 4,468 cells, 61.3%
     - 28,269
   * - R10 clean rebuild by make signoff
     - 77bd614
     - exb_top
     - RTL to GDS, whole sign-off (open: power, ir)
     - +20.1
     - 0
     - +5.5
     - 0
     - 0 (sign-off)
     - 250,589 die
     - 40,532 own
   * - R11e hold cells at their causes
     - 0ae4438
     - exb_bankport
     - RTL to GDS, ECO timing
     - +42.0 (ECO extraction)
     - 0
     - +5.4
     - 669 (global route)
     - 0
     - 11,551
     - 23,406
   * - R11e hold cells at their causes
     - 0ae4438
     - exb_top
     - RTL to GDS, ECO timing
     - +10.3 (ECO extraction)
     - 0
     - +8.1
     - 157 (global route)
     - 0
     - 159,705
     - 33,555 own
   * - R12 closing attempt
     - 83ec097
     - exb_bankport
     - RTL to GDS, whole sign-off (failed: record)
     - +45.4
     - 0
     - +3.4
     - 
     - 0 (sign-off)
     - 4,187.6 cells
     - 23,397
   * - R12 top drop on the R10 layout
     - 0ae4438
     - exb_top
     - power and ir only (failed: ir, 2.60% and 2.62%)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - R13 release run, make signoff
     - aeee108
     - exb_bankport
     - RTL to GDS, whole sign-off, SIGNOFF PASS
     - +45.4
     - 0
     - +3.4
     - 0
     - 0 (sign-off)
     - 4,187.6 cells
     - 23,397
   * - R13 release run, make signoff
     - aeee108
     - exb_top
     - RTL to GDS, whole sign-off (failed: ir, 2.11% and 2.24%)
     - +11.9
     - 0
     - +8.0
     - 0
     - 0 (sign-off)
     - 250,590 die
     - 33,546 own
   * - R14a trial, M9 over the whole die on R13's partition
     - 6a9cee7
     - exb_top
     - grid to GDS, power and ir only (1.73% and 1.85%)
     - +11.4 (flow)
     - 
     - +8.1 (flow)
     - 
     - 
     - 
     - 33,546 own
   * - R14b trial, also the partition's M6 straps at 2.7 um
     - 6a9cee7 and a trial grid
     - exb_bankport
     - grid to GDS, whole sign-off (failed: record, wire length 3.4% over)
     - +44.8
     - 0
     - +4.6
     - 
     - 0 (sign-off)
     - 4,185.4 cells
     - 
   * - R14b trial
     - 6a9cee7 and a trial grid
     - exb_top
     - grid to GDS, equiv, gatesim, power (failed: core_ready, ECO fault; mended in 360aef2)
     - +7.2 (flow)
     - 
     - +8.8 (flow)
     - 
     - 
     - 
     - 
   * - R14 release 1.0, make signoff and --release
     - 1130bcc
     - exb_bankport
     - RTL to GDS, whole sign-off with --release, SIGNOFF PASS
     - +45.4
     - 0
     - +3.4
     - 0
     - 0 (sign-off)
     - 4,187.6 cells
     - 23,397
   * - R14 release 1.0, make signoff and --release
     - 1130bcc
     - exb_top
     - RTL to GDS, whole sign-off with --release, SIGNOFF PASS (ir 1.73% and 1.85%)
     - +11.7
     - 0
     - +8.0
     - 0
     - 0 (sign-off)
     - 250,590 die
     - 33,546 own
   * - R15a trial, each SRAM counted once, on R14's layouts
     - 20ae865
     - exb_bankport
     - timing, power and ir only: 43.32 mW, every slack equal to R14's (0.494% and 0.391%)
     - +45.4
     - 0
     - +3.4
     - 
     - 
     - 
     - 
   * - R15a trial
     - 20ae865
     - exb_top
     - power and ir only, partitions at 44 mW: 401.49 mW (0.988% and 0.959%); timing only, every slack equal to R14's
     - +11.7
     - 0
     - +8.0
     - 
     - 
     - 
     - 
   * - R15b trial, an M5 pair in the narrow gap between banks
     - 700c293
     - exb_bankport
     - grid to GDS, timing, power and ir only (0.343% and 0.355%)
     - +45.1
     - 0
     - +3.1
     - 0
     - 0 (router)
     - 
     - 
   * - R15 record run, make signoff
     - 700c293
     - exb_bankport
     - grid to GDS, whole sign-off with --record, SIGNOFF PASS
     - +45.1
     - 0
     - +3.1
     - 0
     - 0 (sign-off)
     - 4,184.5 cells
     - 23,383
   * - R15 record run, make signoff
     - 700c293
     - exb_top
     - synthesis to GDS, whole sign-off with --record, SIGNOFF PASS (0.898% and 0.959%); own check flat timing failed, -12.4 ps
     - +6.5
     - 0
     - +7.6
     - 0
     - 0 (sign-off)
     - 250,590 die
     - 33,087 own
   * - R16 top ECO with hold trim, top's sign-off with --record
     - da0271d
     - exb_top
     - ECO to GDS, views, whole sign-off with --record, SIGNOFF PASS (0.898% and 0.959%); every own check passed, flat +8.7 ps
     - +27.7
     - 0
     - +7.6
     - 0
     - 0 (sign-off)
     - 250,590 die
     - 33,094 own
   * - R17 release 1.1, make signoff SIGNOFF_FLAGS=--release in a fresh clone
     - 9adad69
     - exb_bankport
     - RTL to GDS, whole sign-off with --release, SIGNOFF PASS (0.343% and 0.355%, 43.32 mW); every figure equal to R15's
     - +45.1
     - 0
     - +3.1
     - 0
     - 0 (sign-off)
     - 4,184.5 cells
     - 23,383
   * - R17 release 1.1, make signoff SIGNOFF_FLAGS=--release in a fresh clone
     - 9adad69
     - exb_top
     - RTL to GDS, whole sign-off with --release, SIGNOFF PASS (0.898% and 0.959%); every own check passed; every figure equal to R16's
     - +27.7
     - 0
     - +7.6
     - 0
     - 0 (sign-off)
     - 250,590 die
     - 33,094 own
   * - R18 release 1.0 rebuilt in a fresh clone, for its drop maps
     - 1130bcc
     - both
     - RTL to GDS, sign-off's power and ir only at both levels: top 729.49 mW, 1.7304% and 1.8479%, equal to R14's
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - R19 release 1.2 record, make signoff with --record
     - ce88d10
     - exb_bankport
     - whole sign-off on the layout of R15 and R17, SIGNOFF PASS; figures equal to R15's
     - +45.1
     - 0
     - +3.1
     - 0
     - 0 (sign-off)
     - 4,184.5 cells
     - 23,392
   * - R19 release 1.2 record, make signoff with --record
     - ce88d10
     - exb_top
     - top rebuilt with its registers' clock balanced to the partitions' in the ECO; whole sign-off, SIGNOFF PASS (0.898% and 0.959%, 401.88 mW); every own check passed, the clock contract and the judging views check among them
     - +20.8
     - 0
     - +7.2
     - 0
     - 0 (sign-off)
     - 250,590 die
     - 33,096 own
   * - R20 release 1.2, make signoff SIGNOFF_FLAGS=--release in a fresh clone
     - 5021472
     - exb_bankport
     - RTL to GDS, whole sign-off with --release, SIGNOFF PASS (0.343% and 0.355%, 43.32 mW); every figure equal to R19's
     - +45.1
     - 0
     - +3.1
     - 0
     - 0 (sign-off)
     - 4,184.5 cells
     - 23,392
   * - R20 release 1.2, make signoff SIGNOFF_FLAGS=--release in a fresh clone
     - 5021472
     - exb_top
     - RTL to GDS, whole sign-off with --release, SIGNOFF PASS (0.898% and 0.959%); every own check passed; every figure equal to R19's
     - +20.8
     - 0
     - +7.2
     - 0
     - 0 (sign-off)
     - 250,590 die
     - 33,096 own
   * - R21 release 1.3 record, make signoff with --record
     - 9a2a911
     - exb_bankport
     - layout rebuilt, byte for byte R20's; whole sign-off, SIGNOFF PASS; figures equal to R20's; views' correlation: 16 write-beat ports outside +2/-10 ps
     - +45.1
     - 0
     - +3.1
     - 570 gcells at global route, cleared in detailed routing
     - 0 (sign-off)
     - 4,184.5 cells
     - 23,392
   * - R21 release 1.3 record, make signoff with --record
     - 9a2a911
     - exb_top
     - layout rebuilt, byte for byte R20's; whole sign-off, SIGNOFF PASS (0.898% and 0.959%, 401.88 mW); every own check passed but the views' correlation: 139 ports outside +2/-10 ps (128 write beats, 11 APB), and 2,328 timed in the shift view only
     - +20.8
     - 0
     - +7.2
     - 98 gcells at global route, cleared in detailed routing
     - 0 (sign-off)
     - 250,590 die
     - 33,096 own
   * - R21b trial: write-beat pins over the bank channels, port cells beside pins
     - 9a2a911 with the floorplan change described in r21_release.rst
     - both
     - RTL to GDS; views' correlation of the partition: write beats within +0.0/-0.2 ps; partition tree 14.6 ps later, ECO setup +27.0 ps; top's pclk 175.8 ps at SS against the contract's 244 +- 10; rejected
     - +27.0 (ECO estimate)
     - 
     - 
     - 
     - 
     - 
     - 
   * - R21e trial: port cells beside pins, PORT_CELLS = 1
     - 12e97d1 with PORT_CELLS = 1
     - both
     - partition ECO and top rebuilt; views' correlation of the partition passed (write beats +0.9/+1.5 ps); top's clk 544.3 and 534.1 ps at SS against 517 +- 10, pclk 233.4 ps; rejected
     - +44.25 (ECO estimate)
     - 
     - +2.5 (ECO estimate)
     - 
     - 
     - 
     - 
   * - R22 release 1.3, make signoff SIGNOFF_FLAGS=--release in a fresh clone
     - 2e73a87
     - exb_bankport
     - RTL to GDS, whole sign-off with --release, SIGNOFF PASS (0.343% and 0.355%, 43.32 mW); every figure equal to R21's; layout byte for byte R21's
     - +45.1
     - 0
     - +3.1
     - as R21
     - 0 (sign-off)
     - 4,184.5 cells
     - 23,392
   * - R22 release 1.3, make signoff SIGNOFF_FLAGS=--release in a fresh clone
     - 2e73a87
     - exb_top
     - RTL to GDS, whole sign-off with --release, SIGNOFF PASS (0.898% and 0.959%); every own check passed but the views' correlation (764 misses: the write-beat and APB ports, and scan_en in shift); every figure equal to R21's
     - +20.8
     - 0
     - +7.2
     - as R21
     - 0 (sign-off)
     - 250,590 die
     - 33,096 own
   * - R23a trial: the first rebuild after the reset hold and the case analysis
     - 1e9d8a4 with the assertions' first guard
     - exb_bankport
     - RTL to GDS, whole sign-off into build/try: hold -0.3 ps at SS (cfg_thr[7]) and the record check, so the ECO's hold margin rose to 5 ps (371b0ff); then SIGNOFF PASS but the record
     - +82.4
     - 0
     - +5.3
     - 560 gcells at global route, cleared in detailed routing
     - 0 (sign-off)
     - 4,224.2 cells
     - 23,845
   * - R23 release 1.4 record, make signoff with --record
     - 4ebe483
     - both
     - SIGNOFF PASS at both levels; own checks stopped after two failed on the top: the clock contract (pclk 195.6 ps at SS against 244 +- 10) and four-state reset (scan_out[32])
     - +82.4; +30.4
     - 0
     - +5.3; +7.9
     - 560; 85 gcells, cleared in detailed routing
     - 0 (sign-off)
     - 
     - 
   * - R23c trial: scan chains ending on registers that the held core reset clears
     - 1eee738
     - exb_top
     - top rebuilt from its stitch stage; four-state reset passed, the clock contract failed at SS and FF (clk partitions 527.0 ps, top 538.5 ps at SS); reverted in a99172b
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - R24 release 1.4, make signoff with --record in a fresh clone
     - a99172b
     - exb_bankport
     - RTL to GDS, whole sign-off, SIGNOFF PASS (0.302% and 0.346%, 43.40 mW); layout byte for byte the checkout's
     - +82.4
     - 0
     - +5.3
     - 560 gcells at global route, cleared in detailed routing
     - 0 (sign-off)
     - 4,224.2 cells
     - 23,845
   * - R24 release 1.4, make signoff with --record in a fresh clone
     - a99172b
     - exb_top
     - RTL to GDS, whole sign-off, SIGNOFF PASS (0.898% and 0.959%, 401.05 mW); every own check passed but four-state reset (scan_out[32]) and the views' correlation (1,176 misses)
     - +30.4
     - 0
     - +7.9
     - 85 gcells at global route, cleared in detailed routing
     - 0 (sign-off)
     - 250,590 die
     - 33,375 own
   * - R25a trial: reset nets found by structure, clk's trunk aimed at the contract
     - 61f50b4
     - exb_top
     - top rebuilt from its stitch stage on release 1.4's partition; as routed clk 523.2 / 527.1 ps at SS, 331.3 / 329.6 ps at FF (top / partitions), after the trunk 515.0 / 518.9 and 322.6 / 320.9 ps (ECO figures)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - R25b trial: partition port cells, top rebuilt from synthesis on their views
     - 61f50b4 with PORT_CELLS = 1
     - both
     - write beats of both levels within +1.3 / -1.3 ps, APB +3.1 ps (27 port checks out); top's clk tree 552.3 ps at SS as routed, 540.8 ps after the trunk: contract missed
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - R25c to R25e trials: three other top trees on the port-cell views
     - 61f50b4 with changes
     - exb_top
     - largest tree buffers 537.3 ps, wide inner clock nets 555.2 ps, views from the partition's 9_route 551.8 ps (partitions' mean at SS as routed); none reached the contract
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - R25f trial: the top laid out on the partition's views without port cells, port cells at both levels
     - e45274e
     - both
     - checkout's build; four-state reset passed; correlation 6 port checks out (apb_pwdata[14] -12.9 ps, apb_pwdata[2] -11.8 ps)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - R25g trial: the top's moved port cells under BUFx6f sized up to it
     - e45274e with a change
     - exb_top
     - 16 cells sized; apb_pwdata[14] and apb_pwdata[2] still -12.9 and -11.8 ps in the views' correlation; dropped
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - R25h trial: AO32x2 for the two AO32x1 cells at the ends of those APB paths
     - R25 with a change
     - exb_top
     - -17.1 and -13.8 ps, worse; dropped
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - R25i trial: the top's func SS view written by OpenROAD's own model writer
     - R25's build
     - exb_top
     - 9,754 port checks outside the correlation at func SS (scan inputs up to +31.6 ps); dropped
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - R25 release 1.5, make signoff with --record in a fresh clone
     - e45274e
     - exb_bankport
     - RTL to GDS, whole sign-off, SIGNOFF PASS (0.298% and 0.330%, 43.41 mW)
     - +83.1
     - 0
     - +5.6
     - 560 gcells at global route, cleared in detailed routing
     - 0 (sign-off)
     - 4,224.6 cells
     - 23,853
   * - R25 release 1.5, make signoff with --record in a fresh clone
     - e45274e
     - exb_top
     - RTL to GDS, whole sign-off, SIGNOFF PASS (0.899% and 0.959%, 402.34 mW); every own check passed but the views' correlation (6 port checks)
     - +18.2
     - 0
     - +5.7
     - 87 gcells at global route, cleared in detailed routing
     - 0 (sign-off)
     - 250,590 die
     - 33,357 own
   * - R26a trial: views written with joint inputs off
     - R25's layouts
     - both
     - the top's func SS view: APB hold within +0.2 / -0.4 ps (R25: -12.9), APB setup within -0.8 ps; the partition's SS view: every port within +0.7 / -1.1 ps, tx_tready -0.0 ps (R25: -5.1)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - R26b trial: the check stage on the core reset, views with joint inputs off
     - 2b67b47
     - both
     - checkout's build; partition tree 402 leaf buffers, 248.2 ps behind its clock pin at SS; top as routed 562.9 / 573.7 ps at SS, 580.9 / 576.3 ps after balance and trunk: contract missed
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - R26c trial: at most 20 sinks a leaf cluster in the partition
     - 2b67b47 with a change
     - both
     - partition 229.7 ps behind its pin; top as routed 539.3 / 545.4 ps, 533.6 / 539.4 ps after the trunk: contract missed
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - R26d trial: the same cap in the top
     - ce4f4f9
     - exb_top
     - as routed 517.5 / 532.6 ps at SS, 317.0 / 328.5 ps at FF; after balance and trunk 532.5 / 532.4 ps: contract missed
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - R26e trial: the ECO aims the branches that carry only partitions
     - ce4f4f9 with a change
     - exb_top
     - 6 buffers sized; 518.4 / 523.7 ps at SS, 5.3 ps apart against 5: contract missed
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - R26f trial: the aim also sizes the top-only branches' first buffers
     - 90bd5a5
     - both
     - checkout's build; flat clk 520.1 / 523.9, 391.3 / 395.2, 318.2 / 322.4 ps: contract met; correlation 6 port checks out (wr3_data[68], wr7_data[68] +2.7 ps hold); sign-off failed only the record check, and at the top the levels check on the partition's report
     - +6.0
     - 0
     - +7.4
     - 
     - 
     - 
     - 
   * - R26g trial: a buffer between each hold buffer and the partition input it drives
     - b586faf
     - exb_top
     - R26f's routed top in a folder of its own; 223 buffers; correlation every port within +1.1 / -1.6 ps
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - R26 release 1.6, make signoff with --record in a fresh clone
     - a71da81
     - exb_bankport
     - RTL to GDS, whole sign-off, SIGNOFF PASS (0.319% and 0.309%, 43.36 mW)
     - +65.0
     - 0
     - +3.3
     - 625 gcells at global route, cleared in detailed routing
     - 0 (sign-off)
     - 4,222.3 cells
     - 23,866
   * - R26 release 1.6, make signoff with --record in a fresh clone
     - a71da81
     - exb_top
     - RTL to GDS, whole sign-off, SIGNOFF PASS (0.898% and 0.959%, 402.74 mW); every own check passed
     - +6.0
     - 0
     - +7.4
     - 1,310 gcells at global route, cleared in detailed routing
     - 0 (sign-off)
     - 250,590 die
     - 34,279 own

Trial runs of release 1.3 that no release keeps (record ``r21_release.rst``): R21a, sessions on R20's build;
R21b, the write-beat pins over the bank channels, which moved the partition's tree 14.6 ps and the top's ``pclk``
68 ps off; R21c to R21e, the write beats' first cells beside their pins, whose last form held the partition's
views to its netlist but whose rebuilt top missed the clock contract by up to 27 ps.

The overflow column of R19 and R20 reads 0, but their global route left the same overflowing gcells as R21's
(``build/<level>/9_route.congestion.rpt``: 570 in the partition, 98 in the top), which detailed routing cleared;
R21 is the first row to give them.

``runs/signoff.csv`` is written by ``signoff run --record`` on a whole
run, and the sign-off's record check holds later runs to it. It holds
R26's figures for both levels.

Records
-------

* ``r01_first_synthesis.rst``: cell counts per level and the sizing
  parameter.
* ``r02_first_placement.rst``: placed timing, the tready enable path and
  the spine's placement.
* ``r03_bench.rst``: the testbench on the RTL and the faults it found.
* ``r04_mutants.rst``: the mutation check's survivors and their tests.
* ``r05_grid_estimate.rst``: the grids' pre-route IR estimates and maps.
* ``r06_first_full_pass.rst``: both levels to GDS and their first whole
  sign-off runs.
* ``r07_partition_eco.rst``: the partition's ECO for slew and IR.
* ``r08_top_timing.rst``: the top's edge strips for port buffers, the ECO
  rounds on extracted wires and the partition's port margins.
* ``r09_edge_rows.rst``: the top's drop at its die-edge rows, the scan
  chains' ends, and the whole runs of both levels.
* ``r10_clean_rebuild.rst``: ``make signoff`` from a fresh clone, the
  partition's own bench, the top's drop on the virus run's instance
  power, the start threshold's cause and the delay-cell counts.
* ``r11_hold_cells.rst``: the hold delay cells taken apart by cause in
  five builds, from 74,005 to 15,080 in the unit.
* ``r12_top_drop.rst``: the top's first sign-off drop, its cause and the
  M9 fix, and the closing attempt it stopped.
* ``r13_release.rst``: ``make signoff`` from a fresh clone beside the
  checkout: the partition signed off, the top open on its drop.
* ``r14_release.rst``: the top's M9 over the whole die, two trials, the
  ECO's fault at an output port, and the release run with both levels
  signed off.
* ``r15_release.rst``: each SRAM counted once, the check of the
  partition's power at the top, the partition's hot spot and its fix,
  the top's hold-delay trim, the record runs R15 and R16, the release
  run R17 with both levels signed off, and release 1.0 rebuilt (R18)
  for the maps before and after.
* ``r19_release.rst``: the unit's clock contract and its check, the
  top's clock balanced to the partitions on the routed layout, the views
  of every mode and the judging views check, the trace of
  ``desc_credit[3]`` and ``desc_addr[6]`` from release 1.0 to 1.2, the
  record run R19 and the release run R20.
* ``r21_release.rst``: what the views carry, the views' correlation with
  the netlists before and after the fix of the chip constraints, the
  causes of the ports outside its bounds, three attempts at the
  write-beat ports, the record run R21 and the release run R22.
* ``r23_release.rst``: short core resets and the reset hold, the test
  mode case analysis and the paths from ``bist_busy``, the restored
  staging assertions, the ``pclk`` delay to the contract, the stitching
  mend that was reverted, and the run R24 of release 1.4.
* ``r25_release.rst``: reset nets and chain ends found by structure,
  ``clk``'s trunk aimed at the clock contract, port cells at both levels
  with the top laid out on the partition's earlier views, five trials of
  the top's tree, and the run R25 of release 1.5.
* ``r26_release.rst``: the ECC counts lost at a BIST's start and the
  test that finds them, the views written with joint inputs off, a
  buffer at every partition input behind a hold buffer, the clock trees'
  leaf clusters and the branches' aim at the clock contract, and the
  run R26 of release 1.6.
