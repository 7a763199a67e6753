Runs
====

One row a run that decided something. Slack is at the slow corner (setup) and
the fast corner (hold), with the specification's uncertainty and 5% derates;
placement and clock-tree figures use estimated parasitics. Overflow is the global
router's total; DRC is the detailed router's count.

.. list-table::
   :header-rows: 1

   * - Record
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - 01_first_synthesis
     - both
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - pipe 1.10 mm2 with SRAMs
   * - 02_pipe_placement
     - scl_pipe
     - placement
     - +0.001
     - 0
     - -0.132
     - 4308 (congestion only)
     - not run
     - 503,237
   * - 03_top_placement (placement views)
     - pawpaw_scl
     - placement
     - +0.438
     - 0
     - +0.057
     - not run
     - not run
     - 219,584
   * - 04_pipe_cts_grt, placement
     - scl_pipe
     - placement
     - +0.001
     - 0
     - -0.132
     - 399 (congestion only)
     - not run
     - 503,237
   * - 04_pipe_cts_grt, clock tree
     - scl_pipe
     - clock tree
     - +0.191
     - 0
     - +0.046
     - n/a
     - not run
     - 538,948
   * - 04_pipe_cts_grt, global route
     - scl_pipe
     - global route
     - -1.828
     - -119.2
     - -0.411
     - 566
     - not run
     - 538,948
   * - 04_pipe_cts_grt, top on clock-tree views
     - pawpaw_scl
     - placement
     - -0.061
     - -0.481
     - -0.786 (top tree not built)
     - not run
     - not run
     - 219,203
   * - 05_pipe_route, placement (per-lane digit registers)
     - scl_pipe
     - placement
     - +0.785
     - 0
     - n/a
     - 0 (congestion only)
     - not run
     - 1,210,464 with SRAMs
   * - 05_pipe_route, global route after repair
     - scl_pipe
     - global route
     - -0.343 (functional)
     - -4.86
     - -0.028
     - 0
     - not run
     - n/a
   * - 06_first_signoff, pipe
     - scl_pipe
     - sign-off
     - -2.210
     - -43.26
     - +0.055
     - n/a
     - 5 shorts (router), 270 (DRC)
     - 632,886
   * - 06_first_signoff, top
     - pawpaw_scl
     - sign-off
     - -0.505
     - -13.35
     - see runs/06
     - 0
     - 0 (router)
     - see runs/06
   * - 07_second_pass, pipe global route
     - scl_pipe
     - global route
     - +0.014 (test controls free)
     - 0
     - +0.013
     - 0
     - not run
     - n/a
   * - 07_second_pass, pipe
     - scl_pipe
     - sign-off
     - +0.079
     - 0
     - +0.003
     - n/a
     - 0 (router), 0 (DRC)
     - 674,601
   * - 07_second_pass, top
     - pawpaw_scl
     - sign-off
     - +0.085
     - 0
     - +0.052
     - 0
     - 0 (router), 9,216 (DRC, inside the kit's SRAMs)
     - 264,387
   * - 08_closure, pipe third pass
     - scl_pipe
     - sign-off
     - +0.021
     - 0
     - +0.052
     - 0
     - 0 (router and decks)
     - 672,333
   * - 08_closure, top on that pipe
     - pawpaw_scl
     - sign-off
     - +0.483
     - 0
     - +0.019
     - 0
     - 0 (router and decks)
     - 266,927
   * - 09_handoff (hand-off SDC sessions)
     - both
     - hand-off views
     - pipe +0.090, top +0.085
     - 0
     - pipe +0.003, top +0.052
     - n/a
     - n/a
     - n/a
   * - 10_top_mutants
     - pawpaw_scl
     - bench and mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 11_stepping_b, pipe (second pass's databases)
     - scl_pipe
     - stepping B stage
     - +0.089 (changed paths +3.517)
     - 0
     - +0.003 (changed paths +0.192)
     - n/a
     - 0 (router)
     - unchanged
   * - 11_stepping_b, top (second pass's databases)
     - pawpaw_scl
     - stepping B stage
     - +0.085 (changed paths +1.463)
     - 0
     - +0.051 (changed paths +0.037)
     - n/a
     - 0 (router)
     - unchanged
   * - 11_stepping_b, pipe (third pass)
     - scl_pipe
     - sign-off (PASS in its record run)
     - +0.021 (changed paths +3.572)
     - 0
     - +0.054 (changed paths +0.193)
     - n/a
     - 0 (router and decks)
     - unchanged
   * - 11_stepping_b, top (third pass)
     - pawpaw_scl
     - stepping B stage; sign-off incomplete
     - +0.481 (changed paths +1.549)
     - 0
     - +0.019 (changed paths +0.020, test controls free)
     - n/a
     - 0 (router)
     - unchanged
   * - 12_stepping_b_changes
     - both
     - patches, proofs and bench (no layout)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 13_release, ``make signoff`` from clean (commit a00dcdf)
     - scl_pipe
     - sign-off and release, both PASS
     - +0.021
     - 0
     - +0.052
     - n/a
     - 0 (router and decks)
     - 672,333
   * - 13_release
     - pawpaw_scl
     - sign-off and release, both PASS
     - +0.483
     - 0
     - +0.019
     - n/a
     - 0 (router and decks)
     - 266,927
   * - 13_release
     - scl_pipe_b
     - sign-off and release, both PASS
     - +0.021
     - 0
     - +0.054
     - n/a
     - 0 (router and decks)
     - unchanged
   * - 13_release
     - pawpaw_scl_b
     - sign-off and release, both PASS
     - +0.481
     - 0
     - +0.019
     - n/a
     - 0 (router and decks)
     - unchanged
   * - 14_release_1_1, stepping B rebuilt on this build
     - scl_pipe_b
     - sign-off PASS
     - +0.021
     - 0
     - +0.054
     - n/a
     - 0 (router and decks)
     - unchanged
   * - 14_release_1_1
     - pawpaw_scl_b
     - sign-off PASS (record run)
     - +0.446
     - 0
     - +0.025
     - n/a
     - 0 (router)
     - unchanged
   * - 15_release_1_1_run
     - scl_pipe
     - sign-off and release, both PASS
     - +0.021
     - 0
     - +0.052
     - n/a
     - 0 (router and decks)
     - unchanged
   * - 15_release_1_1_run
     - pawpaw_scl
     - sign-off and release, both PASS
     - +0.483
     - 0
     - +0.019
     - n/a
     - 0 (router and decks)
     - unchanged
   * - 15_release_1_1_run
     - scl_pipe_b
     - sign-off and release, both PASS
     - +0.021
     - 0
     - +0.054
     - n/a
     - 0 (router and decks)
     - unchanged
   * - 15_release_1_1_run
     - pawpaw_scl_b
     - sign-off and release, both PASS
     - +0.446
     - 0
     - +0.025
     - n/a
     - 0 (router and decks)
     - unchanged
   * - 16_release_1_2 (development top, pipe clock-tree views)
     - pawpaw_scl
     - sign-off FAIL on parasitics only (one split net), mended in the flow
     - +0.635
     - 0
     - +0.036
     - 0
     - 0 (router)
     - 266,773
   * - 16_release_1_2
     - scl_pipe
     - sign-off and release, both PASS
     - +0.021
     - 0
     - +0.052
     - n/a
     - 0 (router and decks)
     - unchanged
   * - 16_release_1_2
     - pawpaw_scl
     - sign-off and release, both PASS
     - +0.093
     - 0
     - +0.050
     - 0
     - 0 (router and decks)
     - 266,118
   * - 16_release_1_2
     - scl_pipe_b
     - sign-off and release, both PASS
     - +0.021
     - 0
     - +0.054
     - n/a
     - 0 (router and decks)
     - unchanged
   * - 16_release_1_2
     - pawpaw_scl_b
     - sign-off and release, both PASS
     - +0.005
     - 0
     - +0.051
     - n/a
     - 0 (router and decks)
     - 266,118
   * - 17_release_1_2_clean
     - scl_pipe
     - sign-off and release, both PASS (clean checkout)
     - +0.021
     - 0
     - +0.052
     - n/a
     - 0 (router and decks)
     - unchanged
   * - 17_release_1_2_clean
     - pawpaw_scl
     - sign-off and release, both PASS (clean checkout)
     - +0.093
     - 0
     - +0.050
     - 0
     - 0 (router and decks)
     - 266,118
   * - 17_release_1_2_clean
     - scl_pipe_b
     - sign-off and release, both PASS (clean checkout)
     - +0.021
     - 0
     - +0.054
     - n/a
     - 0 (router and decks)
     - unchanged
   * - 17_release_1_2_clean
     - pawpaw_scl_b
     - sign-off and release, both PASS (clean checkout)
     - +0.005
     - 0
     - +0.051
     - n/a
     - 0 (router and decks)
     - 266,118
