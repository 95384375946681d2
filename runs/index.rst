=============
Run Table
=============

Every implementation run that decided something is listed below, with the
stage it reached. Slack is at SS with 5% OCV and 30 ps uncertainty.

.. table:: Runs

   ===  ==================  =======  ============  ==========  ========  =============  =======  ==========================
   No.  Purpose             Commit   Stage         WNS (ps)    TNS (ps)  Hold           DRC      Area and overflow
   ===  ==================  =======  ============  ==========  ========  =============  =======  ==========================
   01   Tap count           41a9508  synthesis     n/a         n/a       n/a            n/a      42,856 cells at N = 3,
                                                                                                  48,258 at N = 4
   02   First placement     6c9762b  placement     0 (+228.7   0         51 endpoints   n/a      53.16% at floorplan,
                                                   worst)                before tree             overflow 0.91
   03   Bench, coverage,    faed267  RTL           n/a         n/a       n/a            n/a      9 runs pass, 100% lines
        mutants                                                                                  and branches
   04   First route         281c478  global route  +2.7        0         +15.0 ps at    1,250    10,603 um2, 56%,
                                     (detailed                           FF                      router overflow 0;
                                     route                                                       markers, detailed route
                                     stalled)                                                    not converging
   05   First routed        0bb675e  final, GDS    +63.0       0         +2.9 ps at FF  1        10,607 um2, 56%,
        design                                                                                   overflow 0
   06   First sign-off      f1fe3b9  sign-off      +63.0       0         +2.9 ps at FF  1+101    timing, gatesim, equiv,
                                                                                                 lvs, ir pass; 101 DRC
   07   Grid ladder and     b198497  clock tree    -4.8        -4.8      -90.5 ps at    0 in     clk_core insertion 305.6
        clock tree trials   (RTL)    (trials)                            FF, before     3        ps (357 before), grid
                                                                         route repair   windows  clean but stock classes
   08   Second review       94f6296  RTL           n/a         n/a       n/a            n/a      12 runs pass, 100% lines
        cases                                                                                    and branches, 28 of 30
                                                                                                 mutants
   09   Clean make signoff  43a8121  sign-off      +37.3       0         +6.1 ps at FF  0        7,888 um2, 56.3%,
                                                                                                 overflow 0; SIGNOFF PASS
                                                                                                 once the stale pending
                                                                                                 rows were removed and
                                                                                                 the record written
   10   Clock balance,      8d782cd  detailed      +94.5 at    0         +13.6 ps at    0        10,540 um2, 56%,
        repair by mode,              route         global                FF, global     router   overflow 0; 3,594 hold
        decap, ECO                                 route                 route          markers  buffers against 4,773 with
                                                                                                 run 09's flow
   11   ECO stage, final    9e6928b  sign-off      +115.0      0         +10.3 ps at    661      7,779 um2 of cells, 55.7%;
        design, views                                                    FF             router   402 ECO hold buffers; all
                                                                                        markers  own checks pass; signoff
                                                                                                 routing and DRC pass
   12   Incremental ECO     560afa2  sign-off      +114.9      0         +14.1 ps at    376      7,779 um2 of cells, 55.7%;
        route, Vt swaps                                                  FF             router   790 nets routed again, 21
                                                                                        markers  flops LVT to RVT; SIGNOFF
                                                                                        (315     PASS, all own checks pass
                                                                                        before)
   13   Vt stage at FF      7b0f03d  sign-off,     +114.9      0         +15.0 ps at    376      7,779 um2 of cells, 55.7%;
        alone, views,                clean clone                         FF             router   23 swaps; clean clone equal
        release                                                                         markers  to the work tree; see record
                                                                                                 13 for the verdicts
   14   Sorted SDC views,   45816c7  sign-off,     +114.9      0         +15.0 ps at    0 off    design of run 13; make
        release 1.0.1                clean clone                         FF             tile     signoff and a separate
                                                                                        lines    --release run both SIGNOFF
                                                                                                 PASS on the clean clone
   15   R23 fixed in RTL,   48df1f2  detailed      +50.9 at    0         -1.5 ps at     0        2,601 hold endpoints and
        routed on a clean            route         global                FF,            router   3,994 buffers at global
        clone (record 14)                          route                 extracted,     markers  route; ECO, sign-off and
                                                                         427 endpoints           views not run
                                                                         under 15 ps
   16   R23 in a layout;    b4423cd  sign-off,     +74.3       0         +15.0 ps at    0        7,825 um2 of cells; ECO
        ECO route and Vt             clean clone                         FF             router   route 1 attempt, 22 min;
        fixes, release 1.1                                                              markers  SIGNOFF PASS with
                                                                                                 --record and --release
   17   Clock rule kept     527ed54  sign-off,     +74.3       0         +15.0 ps at    0        7,825 um2 of cells; one
        from M3 in the               clean clone,                        FF             router   make signoff from empty,
        ECO route; closing           one go                                             markers  1 h 38 min, SIGNOFF PASS;
        run, release 1.2                                                                         --release at b38113d
   18   Signal-integrity    ccca1fc  sign-off,     +75.2       0         +15.0 ps at    1        crosstalk bound met: hold
        ECO on release               both                                FF; +0.3 ps    Recheck  +0.3 ps at FF (-21.3 in
        1.2, release 1.3             configs                             in the         marker   1.2); 34 clock nets ruled,
                                                                         window                  114 buffers, 32 Vt swaps
   19   Release 1.3 from    ccca1fc  views, one    -           -         -              1        ECO lines equal run 18's;
        empty in one make            go, stopped                                        Recheck  views rebuilt equal; sign-
        signoff, stopped             before                                             marker   off stage not reached
                                     sign-off
   20   Release 1.3 from    ccca1fc  sign-off,     +75.2       0         +15.0 ps at    1        one make signoff, 3 h 13
        empty in one make            clean clone,                        FF; +0.3 ps    Recheck  min, SIGNOFF PASS on both
        signoff                      one go                              in the         marker   configs; --release passes;
                                                                         window                  figures equal run 18's
   21   Release 1.4: scan   e265c8c  final, first  +140.8      0         +13.9 ps at    52       attempts at tree and
        order, leaves,               pass; ECO                           FF; -32.4 ps   router   global route; 2,165 hold
        SRAM lead (work in           route redone                        in the window  markers  buffers, 3.68 mW clock,
        progress)                                                        before ECO              14.19 mW cells, skew 71.4
   21   Release 1.4,        4ec04ba  final, flow   +139.7      0         +14.8 ps at    0        Vt before buffers in the
        second pass (work            database;                           FF             markers  ECO: 45 cells added, 526
        in progress)                 signoff PASS                                                swaps; 1,669 hold buffers,
                                     on it                                                       3.68 mW clock, 14.15 mW
   22   SET_VALID mend;     09f5c82  sign-off      +146.8      0         +15.0 ps at    0        signoff PASS; 1,551 hold
        release 1.4, flow                                                FF; -20.2 ps   router   buffers, 3.68 mW clock,
        database without                                                 in the window  markers  14.34 mW cells, skew 83.9;
        the SI ECO                                                       (missed)                SI ECO stops at its check
   23   SI ECO with delay   59fa098  sign-off,     +116.0      0         +15.0 ps at    0        signoff PASS on both
        cells; release 1.5           both                                FF; +1.8 ps    router   configs; 209 delay cells
                                     configs                             in the window  markers  at 209 endpoints, 95 ruled
                                                                                                 clock nets, 21 Vt swaps
   24   Release 1.5 from    50c5128  sign-off,     +116.0      0         +15.0 ps at    0        one make signoff, 3 h 15
        empty in one make            clean clone,                        FF; +1.8 ps    router   min, SIGNOFF PASS on both
        signoff                      one go                              in the         markers  configs; --release passes;
                                                                         window                  databases equal run 23's
   ===  ==================  =======  ============  ==========  ========  =============  =======  ==========================
