.. ==========================================================================
.. runs.rst  Table of flow runs
.. ==========================================================================

====================
Leola-MUD flow runs
====================

Each run that decided something is listed below, with a record of its own.
Timing is func mode at the slow corner with 5% OCV and 0.23 ns uncertainty.
Before the clock tree it is read with ideal clocks and placement parasitics,
and from r003 on it is read after the tree stage, with propagated clocks and
placement parasitics, except r009, whose figures are sign-off's on the
extracted layout. Hold is the worst of the fast and slow corners.

.. list-table::
   :header-rows: 1
   :widths: 8 12 12 10 10 10 10 8 20

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - GR overflow
     - DRC
     - Cell area (um2)
   * - r001
     - 7e61a93
     - detailed placement
     - -7.24
     - -2,376
     - -0.72
     - 16,451
     - not run
     - 741,538
   * - r002
     - see record
     - detailed placement
     - -2.437 (core -0.020)
     - -25.86
     - -0.722
     - not run
     - not run
     - 812,045 (with synthesis buffers)
   * - r003
     - e01637b
     - tree
     - -0.815
     - -9.32
     - +0.11
     - 372 (placed, trial)
     - not run
     - not recorded
   * - r004
     - dfd3695
     - global route (stopped)
     - -0.96
     - -11.39
     - +0.10
     - 20,923
     - not run
     - not recorded
   * - r005
     - 80c90fe
     - global route
     - -0.70
     - see record
     - +0.10
     - 32,347
     - not run
     - 1,130,687 (cells, 58.5%)
   * - r006
     - see record
     - global route (stopped)
     - +0.04
     - 0.00
     - +0.10
     - 27,952 (20 of 30 iterations)
     - not run
     - 1,112,742 (cells, 58.0%)
   * - r007
     - 60c87da
     - global route (stopped)
     - +0.05
     - 0.00
     - +0.11
     - 9,826 (20 of 30 iterations)
     - not run
     - 1,102,566 (cells, 55.8%)
   * - r008
     - 2d2dd90
     - global route (stopped)
     - +0.03
     - 0.00
     - +0.12
     - 3,490 (20 of 30 iterations)
     - not run
     - not recorded
   * - r009
     - d19a296
     - GDS, whole sign-off run
     - -3.36 (sign-off, slow)
     - -321.4
     - -0.87 (sign-off, slow)
     - 0
     - 1,704 (deck), 0 (router)
     - 1,108,963 (cells, 56.0%)
   * - r011
     - 8a1fd0e
     - GDS, sign-off of the deck, layout and timing checks
     - -3.08 (sign-off, slow)
     - -326.0
     - -0.73 (sign-off, slow)
     - 0
     - 30 (deck), 0 (router)
     - 1,107,724 (cells, 56.0%)
   * - r012
     - see record
     - global route (trial)
     - -0.37 (global route)
     - -9.14
     - -0.69 (global route, slow)
     - 0
     - not run
     - not recorded
   * - r013
     - 8bebe56
     - GDS, whole sign-off run (stopped in the deck checks)
     - -0.74 (sign-off, slow)
     - -1.06
     - -0.20 (sign-off, fast)
     - 0
     - see record, 0 (router)
     - 1,102,691 (cells, 56.3%)
   * - r014
     - efd7dda, GDS at dc37570
     - GDS, make signoff from a clean checkout
     - -0.74 (sign-off, slow)
     - -14.1
     - -0.56 (sign-off, fast)
     - 0
     - 1 (deck), 0 (router)
     - 1,116,159 (cells, 56.7%)
   * - r015
     - 8b6ecb6
     - GDS, make signoff from a clean checkout, ECO in the chain
     - -0.72 (sign-off, slow)
     - -1.91
     - +0.052 (sign-off, fast)
     - 0
     - 1 (deck), 0 (router)
     - 1,123,790 (cells, 56.9%)
   * - r016
     - 995bd60
     - GDS, make signoff from a clean checkout, sign-off stopped after slack, electrical and clocks
     - -1.30 (sign-off, slow)
     - not recorded
     - met (sign-off)
     - 0
     - not run
     - not recorded
   * - r017
     - 14baa1c, from the second ECO round d8df968
     - GDS, make signoff from a clean checkout
     - +0.047 (sign-off, slow)
     - 0
     - +0.031 (sign-off, fast)
     - 0
     - 0 (deck), 0 (router)
     - 1,125,336 (cells, 57.0%)
   * - r018t
     - f7c5cfb, on r017's second-round database
     - third ECO round, sign-off's slack, electrical and clock checks only
     - +0.049 (sign-off, slow)
     - 0
     - +0.050 (sign-off, fast)
     - not run
     - not run
     - not recorded
   * - r018
     - 702dab5, from detailed routing f7c5cfb
     - GDS, make signoff from a clean checkout, three ECO rounds
     - +0.049 (sign-off, slow)
     - 0
     - +0.050 (sign-off, fast)
     - 0
     - 0 (deck), 0 (router)
     - 1,125,510 (cells, 57.0%)
   * - r019
     - 5ce948e, start to end
     - GDS, make signoff from a clean checkout; release 1.0.1
     - +0.049 (sign-off, slow)
     - 0
     - +0.050 (sign-off, fast)
     - 0
     - 0 (deck), 0 (router)
     - 1,125,510 (cells, 57.0%)
   * - t1 to t11
     - 5ce948e, r019's placement
     - tree stage only, tree trials (run record "Clock network power and
       tree trials")
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - not recorded
   * - t12 to t21
     - 5ce948e and later, r019's placement
     - tree stage (t19: also routed), tree trials (run records "Clock
       network power and tree trials" and "r020 the clock tree of
       specification 8.4 built end to end")
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - not recorded
   * - r020
     - 79c4271, start to end (make signoff stopped in sign-off's DRC)
     - GDS; sign-off's timing, layout and power checks only
     - +0.015 (sign-off, slow)
     - 0
     - +0.036 (sign-off)
     - 0
     - not run
     - 1,087,461
   * - t23 to t26
     - c029995 and 1338c21, r019's placement
     - tree stage, t23 to t25 also on a global route; channel buffers and
       the macro clock pin's copy (run record "Clock buffers per macro
       channel", review row TR-10)
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - not recorded
   * - r021
     - c029995, start to end, not finished
     - routed ECO's second round at the lowest priority when the session
       ended (set aside for r022)
     - not judged
     - not judged
     - not judged
     - 0
     - 0 (router, first route)
     - not recorded
   * - r022
     - 1338c21, start to end, sign-off not finished
     - GDS; sign-off fails electrical, slack and clocks (run record "r022
       the release 1.1 candidate, three sign-off misses")
     - -0.256 (sign-off, slow)
     - -3.049
     - met (sign-off)
     - 0
     - 0 (router); deck not run
     - not recorded
   * - t27 to t34
     - the flow of 3712015 and of 9866482 before their commits, r019's placement
     - tree stage; tree buffers moved onto the way to their loads (t27 to
       t29) and the forwarded clock's register balanced on its own (t30 to
       t34) (run record "r024 release 1.1", section 3)
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - not recorded
   * - r023
     - 3712015, start to end, stopped in sign-off's DRC
     - GDS; sign-off passes electrical and clocks, slack misses the
       ``sym_clk`` output in ``shift`` by 0.043 ns
     - -0.043 (sign-off, shift)
     - -0.043
     - met (sign-off)
     - 0
     - 0 (router); deck not finished
     - not recorded
   * - r024
     - 9866482, start to end; release run at de1102b
     - release 1.1: SIGNOFF PASS in the release run (run record "r024
       release 1.1")
     - +0.083 (sign-off, slow)
     - 0
     - +0.033 (sign-off, fast)
     - 0
     - 0 (router); 0 markers
     - 1,085,619
   * - r026
     - 1e8d299 with later placement fixes, on r025's database
     - release 1.2 ECO, first form: routed and repaired; sign-off fails
       electrical (clock leaf fanout), frozen and goals (cells moved),
       fixed since (run record "r026 first run of the release 1.2 ECO")
     - +0.080 (sign-off, slow)
     - 0
     - +0.033 (sign-off, fast)
     - 0
     - 0 (router); 0 markers
     - 1,098,900
   * - r025
     - 2f15a7e, start to end; release run at the same commit
     - release 1.1.1: SIGNOFF PASS in its own sign-off and in the release
       run; the same layout as r024 (run record "r025 release 1.1.1")
     - +0.083 (sign-off, slow)
     - 0
     - +0.033 (sign-off, fast)
     - 0
     - 0 (router); 0 markers
     - 1,085,619
   * - r028
     - d2c6207, start to end (release 1.1.1); ECO at 41880f6, resumed with
       87917ab's repair rounds
     - release 1.1.1 rebuilt: SIGNOFF PASS, equal to r025; release 1.2 ECO
       with its mends routed to GDS, sign-off fails slack, electrical and
       frozen (run record "r028 release 1.1.1 rebuilt and the release 1.2
       ECO with its mends")
     - -0.280 (ECO, sign-off, slow)
     - -1.145
     - not read at the stop
     - 0
     - 0 (router); not read at the stop
     - not read at the stop
   * - r029
     - ECO at 27d6a2e on r028's release 1.1.1 database; restore step at
       e4ddd85; release run at eb23ea5
     - release 1.2 ECO routed to GDS, no start cell moved; release run
       SIGNOFF PASS, 31 checks (run record "r029 release 1.2 ECO with the
       launch-edge symbol reset")
     - +0.052 (ECO, sign-off, slow)
     - 0
     - +0.033 (sign-off, fast)
     - 0
     - 0 (router); 0 markers (release run)
     - 1,100,030
