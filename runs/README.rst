Runs
====

One row per run that decided something. Slack is setup at SS in the
``func`` mode with ideal clocks before the tree and propagated clocks
after it; TNS in ns. Overflow is global-routing overflow, and "none" means
that the run stopped before global routing. Area is standard-cell area
(without macros) from the flow's ``report_design_area`` minus the 4,916 um2
of macros. Commit is the one whose files the run used. Wall time and
peak memory are those of the run's own steps, from the flow's logs; runs
before r16 did not record them.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Wall time
     - Peak memory
     - Record
   * - r01
     - 4ce6425 (NUM_QP 4), flow of 1a95a18
     - detailed placement
     - -204
     - -53
     - not timed
     - none
     - not run
     - 14,067
     - not recorded
     - not recorded
     - r01_trial_synthesis.rst
   * - r02
     - 1a95a18
     - detailed placement
     - -190.7
     - -18.96
     - 0 (ideal clocks)
     - none
     - not run
     - 13,290
     - not recorded
     - not recorded
     - r02_first_placement.rst
   * - r03
     - 1a95a18 with the 3_6 repair step
     - placement timing repair
     - -4.3
     - -0.09
     - 0 (ideal clocks)
     - none
     - not run
     - 13,298
     - not recorded
     - not recorded
     - r03_placement_repair.rst
   * - r04
     - 1623770
     - placement timing repair
     - -2.0
     - -0.007
     - 0 (ideal clocks)
     - none
     - not run
     - 13,587
     - not recorded
     - not recorded
     - r04_placement_rtl_fixes.rst
   * - r05
     - RTL c839008, flow of this record's commit
     - global route
     - -61.6
     - -10.2
     - 478 endpoints at FF
     - 0
     - not finished
     - 14,708
     - not recorded
     - not recorded
     - r05_clock_tree_trial.rst
   * - r06
     - 6ecf333
     - clock tree, then global route
     - -1.04 after the tree, -36.4 after global route
     - -0.001, then -1.83
     - -0.07 ps at FF after the tree
     - 0
     - not run
     - 14,291 before the repair
     - not recorded
     - not recorded
     - r06_clock_tree.rst
   * - r07
     - 6ecf333 (flow equal to 63f889e)
     - detailed route, stopped 50% into its second pass
     - as r06
     - as r06
     - as r06
     - 0
     - 31,569 after the first pass
     - as r06
     - not recorded
     - not recorded
     - r07_detailed_route_trial.rst
   * - r08
     - 84b1aa1 (stages through the tree of b282df4)
     - detailed route; the ECO was still routing at the end of the session
     - -26.4 (extracted)
     - -0.029
     - -56.3 ps at FF in func, -311 ps in shift
     - 0
     - 0 (router)
     - 14,960 (as r09)
     - not recorded
     - not recorded
     - r08_routed.rst
   * - r09
     - b5c4a7d to routing, ECO of 07be2f1 (stopped), final of the routed database
     - GDS and the whole sign-off (20 checks pass, runs/signoff.csv)
     - -26.4 (sign-off)
     - -0.029
     - -56.3 ps at FF in func, -311 ps at SS in shift
     - 0
     - 0 (router); sign-off DRC passes
     - 14,960 (sign-off)
     - not recorded
     - not recorded
     - r09_final.rst
   * - respin trial
     - database of r09 (b5c4a7d), trial script of this record's commit
     - both late changes on the clock-tree database; on the routed
       database stopped at a 6 GB memory cap in detailed routing
     - -21.7 before and after; mode select 341.7, then 269.3
     - -0.151 before and after
     - -52.2 ps at FF before and after
     - none
     - not run
     - no cell added or moved
     - not recorded
     - not recorded
     - respin_trial.rst
   * - r10
     - a36432b to routing, ECO of fe4557c (stopped), final of the routed database
     - GDS and the whole sign-off (23 checks pass, runs/signoff.csv)
     - -4.2 (sign-off)
     - -0.004
     - -10.0 ps at FF in func, -67.4 ps at SS in shift
     - 0
     - 0 (router); sign-off DRC passes
     - 15,000 (sign-off)
     - not recorded
     - not recorded
     - r10_final.rst
   * - respin trial
     - r10's final database, trial script of bcc8621
     - both late changes made (4 and 10 spare cells); detailed route
       stopped for time in its second pass (1,540 violations after the
       first)
     - -4.2 before; mode select 378.1 before, after not read
     - -0.004 before
     - -9.7 ps at FF before
     - none
     - not finished
     - no cell added or moved
     - not recorded
     - not recorded
     - respin_trial.rst
   * - r11
     - r10's routed database, ECO of 87244f6 and 11b7b3f
     - ECO routed on the third attempt (DRT-1231 stopped the first two);
       no final report, GDS or sign-off
     - +5.7 (the ECO's extraction)
     - 0
     - -15.6 ps at FF in func (flow corners), behind the new clock buffers
     - none
     - 0 (router)
     - r10's, with 95 cells added (8 clock, 87 hold buffers)
     - not recorded
     - not recorded
     - r11_eco.rst
   * - r12
     - r11's routed database as the first round, second ECO round of b752be8
     - routed clean in one attempt; GDS and the whole sign-off (25 checks
       pass)
     - +5.6 (sign-off)
     - 0
     - -2.9 ps at FF in func and shift, 3 endpoints; shift at SS +7.9
     - none
     - 0 (router); sign-off DRC passes
     - r11's, with 5 cells added (1 clock, 4 hold buffers)
     - not recorded
     - not recorded
     - r12_second_eco_round.rst
   * - r13
     - r12's second-round database, third ECO round of ead0d53
     - routed clean in one attempt; GDS and the whole sign-off (25 checks
       pass, runs/signoff.csv)
     - +5.6 (sign-off)
     - 0
     - -2.4 ps at FF in func and shift, 2 endpoints
     - none
     - 0 (router); sign-off DRC passes
     - r12's, with 4 hold buffers added and one clock buffer removed
     - not recorded
     - not recorded
     - r13_third_eco_round.rst
   * - r14
     - r13's third-round database, fourth ECO round of 3347b15
     - routed clean in one attempt; GDS and the whole sign-off, SIGNOFF
       PASS (runs/signoff.csv)
     - +5.5 (sign-off)
     - 0
     - +0.3 ps at FF in func and shift
     - none
     - 0 (router); sign-off DRC passes
     - r13's, with 9 hold buffers added
     - not recorded
     - not recorded
     - r14_fourth_eco_round.rst
   * - r15
     - 66e15a5, clean make signoff on 12 threads
     - routed (same database as r10); stopped in round 1 of the ECO, whose
       route failed twice on DRT-1231
     - -4.2 (routed, ECO's extraction)
     - -0.004
     - -9.7 ps (routed, ECO's extraction)
     - 0
     - 0 (router)
     - as r10
     - not recorded
     - not recorded
     - r15_clean_rebuild.rst
   * - r16
     - d9aa1dd through routing, then 41af937's ECO; clean make signoff
       on 12 threads; round 5 of 5632efb, then of 8fe5074
     - routed (same database as r10 and r15, 5 h 21 min), ECO rounds 1
       to 4 routed clean; sign-off of that layout (a825939): SIGNOFF
       FAIL on clock-pin slew (75.6 ps at TT, six port registers);
       round 5 of 5632efb: hold -0.3 ps at FF; round 5 of 8fe5074
       (hold mend, 34 nets, 2 h 12 min, clean): SIGNOFF PASS with the
       stale pending rows removed, own checks pass
     - +5.6 (sign-off)
     - 0.0
     - +5.2 ps at FF, dec_taken +11.5 ps (sign-off)
     - 0
     - 0 (router)
     - 15,014.1 (sign-off)
     - about 19 h over four sessions: 5 h 21 min to the routed database (detailed routing 3 h 58 min), 2 h 10 min to 3 h each ECO round
     - 45.5 GB (round 5's detailed routing, 12 threads)
     - r16_clean_rebuild.rst
   * - r17
     - this record's commit; trial and ECO round 5 on copies of r16's
       ``6_1_fill.odb`` and ``5_7_eco.odb``, 8 threads
     - round 5 rerouted with ``route_changed_nets``: 34 nets, clean,
       route about 11 min and stage 28 min (r16: 2 h 12 min and 2 h 31
       min), 15.0 GB; 97,276 other nets keep their wires
     - +2.2 (ECO's extraction)
     - 0.0
     - +5.2 ps (ECO's extraction)
     - not run
     - 0 (router); region check around the 34 nets: 3 corner-spacing
       markers more than the base
     - as r16
     - 28 min for round 5's stage (route about 11 min), 8 threads
     - 15.0 GB
     - r17_eco_route.rst
   * - r18
     - r16's final database (a15bf05), respin of 89087c3 with the RTL
       patch of 57689a7, dry run on 4 threads; route of the 32 changed
       nets on fixed access points (between 5242560 and this record's
       commit)
     - dry run: both respin changes and the incremental global route;
       route: 398 of 398 base VIA12 in place, M1 as the base's, layout
       XOR passes on V1 and above; stopped by FLW-0992 (44 min, 12.6 GB)
     - +5.6 (dry run; mode select 269.3, changed nets on global-route
       estimates); routed respin not timed
     - 0.0
     - +5.2 ps at FF (dry run)
     - not reported (incremental)
     - 1 (router): M2 short of a spare output's via to a ring-clock wire;
       region check: 15 markers more than the base
     - as r16 (no cell added)
     - 8 min 21 s for the dry run, 4 threads
     - 4.25 GB
     - r18_respin_eco.rst
   * - r19a
     - 27f5676 on r16's placement (stamps of this clone)
     - clock tree, then global route
     - -9.4 after the tree, -33.0 after global route (estimates, budgets at
       each corner's mean)
     - -0.019, then -1.14
     - +7.6 ps at FF after the tree, +6.5 ps after global route, both modes
     - 0
     - not run
     - 16,139
     - tree stage and global route, 5 threads (global route 32 min)
     - 3.5 GB (global route)
     - r19_preroute_closure.rst
   * - r19b
     - 83172e6 on r16's placement (stamps of this clone)
     - clock tree, then global route
     - +11.8 after the tree, -28.5 after global route (estimates, budgets at
       each corner's mean)
     - 0.0, then -0.40
     - +19.5 ps at FF after the tree, both modes
     - 0
     - not run
     - 16,028 (cells summed, tree stage)
     - tree stage 61 min, then global route, 5 threads
     - 2.4 GB (tree stage)
     - r19_preroute_closure.rst
   * - r20
     - this record's commit; region check and second route on copies of
       r17's ``r17_6_1_fill.odb`` and r16's ``5_7_eco.odb``, 4 threads
     - round 5's check: 3 new corner-spacing markers; second route of the
       round's 36 nets and 3 held nets; check again: those 3 gone, 2 new M2 corners
       between rerouted and held nets, so the stage stops (FLW-0954)
     - not run
     - not run
     - not run
     - not reported (incremental)
     - region check: 3 new markers after the round, 2 new after
       the second route; router 0 both times
     - as r16
     - check about 11 min a side and pass, second route 21 min, 4 threads
     - 12.7 GB (second route)
     - r20_eco_drc.rst
   * - r21
     - 351ccff, restarted with 4cfc62a's Makefile at the route stage and
       e79ad0b's files at the ECO stage (synthesis script of 351ccff), 12
       threads
     - ``make signoff`` from an empty build folder: through detailed
       routing, then ECO round 1 (31 nets changed, 87 routed, 0 router
       violations); its region check found 8 new corner markers, then 3
       and 1 after the second and third routes, so the stage stopped
       (FLW-0954)
     - +4.9 on the routed extraction before any edit, +7.7 after ECO
       round 1 (the ECO's extraction)
     - 0.0
     - +13.2 ps, then +10.0 ps with the port budgets at each corner's
       mean, +9.9 ps after ECO round 1 (FF)
     - 0
     - route 0 (passes 24,047, 2,184, 1,237, 20, 0)
     - 16,141 (global route)
     - 4 h 15 min to the routed database (route 2 h 38 min)
     - 33.0 GB (detailed route)
     - r21_release_run.rst
   * - r22
     - 435d5d1, synthesis only, both revisions
     - synthesis with the hasher mapped on its own, then equivalence of the
       base's netlist against the patched RTL's in a scratch sign-off
       configuration: only the two changes' 22 registers differ, 0
       undecided (flat synthesis: 32 undecided)
     - not timed
     - not timed
     - not timed
     - none
     - not run
     - 16,830.8 (synthesis, base)
     - synthesis 4 min 11 s a revision, equivalence 197 s
     - 0.6 GB (synthesis)
     - r22_hasher_synthesis.rst
   * - r23
     - r16's final database (a15bf05), respin at 3c93603 (two routes)
       and 1324fce (second route alone), 3 threads
     - respin route on checked access points: first route 0 router
       violations, 398 of 398 base VIA12 in place, M1 as the base's; region
       check 16 new markers, so a second route with keep-outs on held line
       ends, 9 router violations after five passes (killed by the memory
       limit in its last)
     - +5.6 (extracted first route; mode select 284.6)
     - 0.0
     - +5.2 ps at FF (extracted first route)
     - not reported (incremental)
     - router 0, then 9; region check 16 new (12 corner, 4 end-of-line)
     - as r16
     - first route stage 19 min 51 s, check 11 min a side, second route
       23 min until killed
     - 12.4 GB (router, first route), 14.7 GB (second route)
     - r23_respin_route.rst
   * - r24
     - 3610bfe through detailed routing, then the ECO stage restarted with
       fc119ef, 2b589f2, 0747a9a and be1b644 (the record's table), 12
       threads
     - ``make signoff`` of the rate-control fixes from an empty build
       folder: routed with 0 violations; ECO round 1 clean after three
       region-check passes (11, 3, 0 new corners); round 2 stopped twice
       on single-net markers that only the region's box reports, then
       clean in two passes with the centered-box confirmation; rounds 3
       to 5 changed nothing; SIGNOFF PASS of the base. Respin on its
       final layout with d9d6ccd on 8 threads: route clean after five
       passes (new markers 16, 6, 2, 1, 0), layout XOR pass, equivalence
       pass, SIGNOFF OPEN on the frozen M1 item only (a ``tool:`` row)
     - +9.1 (sign-off; -29.0 at global route, -10.4 on the routed
       extraction)
     - 0.0
     - +10.6 ps at FF in both modes (sign-off)
     - 0
     - route 0 (passes 24,423, 2,366, 1,422, 42, 8, 8, 0)
     - 16,046.0 (sign-off)
     - 2 h 30 min to the routed database (route 1 h 44 min), ECO round 1
       42 min, round 2 about 18 min, sign-off 15 min; respin 2 h 21 min
       to its routed database, 55 min more through sign-off
     - 33.8 GB (detailed route)
     - r24_rate_fixes.rst
   * - r25
     - r24's routed database (``5_route.odb``, before its ECO rounds) as a
       stand-in base, respin at bf0ba78, 4 threads
     - respin route in passes, each after the first also routing the held
       nets that new region-check markers name: 0 router violations and
       every base VIA12 in place in every pass, M1 as the base's; new
       markers 19, 5, 2, 1 and 0 after passes 1 to 5, so ``make respin``
       passed
     - -10.6 (stand-in base -10.4; mode select 116.9)
     - -0.02
     - +11.6 ps at FF
     - not reported (incremental)
     - router 0 in every pass; region check 0 new after the fifth pass
     - as r24's routed database
     - 1 h 40 min for five passes (route 4 min 13 s to 5 min 24 s)
     - 15.0 GB (router)
     - r25_respin_route.rst
   * - r26
     - d9d6ccd, 12 threads, left alone (its detailed route paused three
       times for memory)
     - ``make signoff`` of one commit from an empty build folder: every
       database to ``5_route.odb`` byte for byte as r24's; ECO round 1
       clean after three region-check passes (10, 3, 0 new), round 2
       after two (1, 0); SIGNOFF PASS of the base and own checks pass;
       respin stopped by the end of the session
     - +9.1 (sign-off)
     - 0.0
     - +10.6 ps at FF in both modes (sign-off)
     - 0
     - route 0 (as r24)
     - 16,046.0 (sign-off)
     - 3 h 8 min to the routed database (route 2 h 21 min, paused and
       beside r24's respin), ECO 1 h 30 min, sign-off 17 min
     - 33.0 GB (detailed route)
     - r26_single_commit.rst
