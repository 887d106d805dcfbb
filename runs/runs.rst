..
   ==========================================================================
   runs.rst : table of flow runs of level rcb
   ==========================================================================

=================
Flow Runs of rcb
=================

Each row is one run of the flow on the RTL of the commit named. Timing is at
the slow corner (1.08 V, 125 C) with the 5% derates and the specification's
uncertainties, from the flow's own reports. Placement rows have ideal clocks,
so their hold figures show the macro inputs before the clock tree. Area is
the flow's design area (cells and macros).

.. table:: Runs

   =====  ======= ===================  ============  ========  =======  =========  ========  =====  ===========  ===========================
   BINS   Commit  Core (um)            Stage         WNS (ns)  TNS      Hold (ns)  Overflow  DRC    Area (um2)   Record
   =====  ======= ===================  ============  ========  =======  =========  ========  =====  ===========  ===========================
   4      97cbe43 1,915 x 1,277        placement     +0.44     0        -0.60      n/a       n/a    1,483,244    2026-12-24-trial-place
   4      a391842 2,046 x 1,364        placement     +0.55     0        -0.60      n/a       n/a    1,495,570    2026-12-24-trial-place
   3      a391842 1,915 x 1,277        placement     +0.38     0        -0.60      n/a       n/a    1,220,000    2026-12-24-trial-place
   3      40b7308 1,851 x 1,234        placement     +0.26     0        -0.60      n/a       n/a    1,219,951    2026-12-24-bins3-place
   3      40b7308 1,851 x 1,234        clock tree    -0.48     -8.72    n/r        n/a       n/a    1,297,484    2026-12-24-bins3-place
   3      40b7308 1,851 x 1,234        global route  -0.05     -0.3     n/r        0         n/a    n/r          2026-12-24-bins3-place
   3      6542e59 1,851 x 1,234        placement     +0.59     0        n/r        n/a       n/a    1,221,308    2026-12-24-power-trial
   3      0269cc9 1,851 x 1,234        placement     +0.62     0        n/r        n/a       n/a    1,223,560    2026-12-24-power-trial
   3      26b0fb2 1,851 x 1,234        clock tree    +0.33     0        +0.05      n/a       n/a    1,299,714    2026-12-25-first-pass
   3      26b0fb2 1,851 x 1,234        global route  +0.05     0        +0.05      0         n/a    1,301,622    2026-12-25-first-pass
   3      26b0fb2 1,851 x 1,234        route         n/r       n/r      n/r        n/a       0      n/r          2026-12-25-first-pass
   3      b898ad4 1,867 x 1,244        global route  +0.18     0        n/r        0         n/a    n/r          2026-12-25-first-pass
   3      b898ad4 1,867 x 1,244        route (a)     +2.07     0        -0.32      n/a       0      n/r          2026-12-25-first-pass
   3      9af83a8 1,867 x 1,244        global route  +0.01     0        +0.40 (b)  0         n/a    1,404,611    2026-12-25-first-pass
   3      9af83a8 1,867 x 1,244        sign-off      -3.46     -71.11   met        n/a       0      1,405,319    2026-12-25-first-pass
   3      d207167 1,867 x 1,244        global route  +0.30     0        +0.15 (b)  0         n/a    1,282,854    2026-12-25-wire-model
   3      d207167 1,867 x 1,244        route         n/r       n/r      n/r        n/a       0      1,283,453    2026-12-25-wire-model
   3      d207167 1,867 x 1,244        sign-off (c)  +0.69     0        +0.018     n/a       n/r    1,283,453    2026-12-25-wire-model
   3      5d87eac 1,867 x 1,244        global route  +0.25     0        +0.25 (b)  0         n/a    1,323,261    2026-12-25-wire-model
   3      5d87eac 1,867 x 1,244        route         n/r       n/r      n/r        n/a       0      1,323,925    2026-12-25-wire-model
   3      f62ff2d 1,867 x 1,244        sign-off      +0.73     0        +0.093     n/a       0      1,323,925    2026-12-25-wire-model
   3      f5d3786 1,867 x 1,244        global route  +0.21     0        +0.25 (b)  0         n/a    n/r          2026-12-25-clean-run
   3      f5d3786 1,867 x 1,244        route         n/r       n/r      n/r        n/a       0      1,324,818    2026-12-25-clean-run
   3      f5d3786 1,867 x 1,244        sign-off      +0.75     0        +0.104     n/a       0      1,324,818    2026-12-25-clean-run
   3      87f30da 1,867 x 1,244        global route  +0.10     0        +0.25 (b)  0         n/a    n/r          2026-12-25-clean-run
   3      87f30da 1,867 x 1,244        route         n/r       n/r      n/r        n/a       0      1,324,858    2026-12-25-clean-run
   3      87f30da 1,867 x 1,244        sign-off      +0.58     0        +0.080     n/a       0      1,324,858    2026-12-25-clean-run
   3      (d) a1  1,867 x 1,244        clock tree    +0.03     n/r      n/r        n/a       n/a    1,325,946    2026-12-25-power-attempts
   3      (d) a2  1,867 x 1,244        clock tree    -0.01     n/r      n/r        n/a       n/a    1,322,699    2026-12-25-power-attempts
   3      (d) b   1,867 x 1,244        clock tree    -0.04     n/r      n/r        n/a       n/a    1,261,098    2026-12-25-power-attempts
   3      (d) c   1,867 x 1,244        clock tree    +0.02     n/r      n/r        n/a       n/a    1,307,554    2026-12-25-power-attempts
   3      (d) abc 1,867 x 1,244        clock tree    +0.11     n/r      n/r        n/a       n/a    1,249,936    2026-12-25-power-attempts
   3      (d) abc 1,867 x 1,244        global route  +0.32     n/r      n/r        0         n/a    1,250,843    2026-12-25-power-attempts
   3      0f07827 1,867 x 1,244        global route  +0.30     0        +0.10 (b)  0         n/a    1,254,296    2026-12-25-closing-run
   3      0f07827 1,867 x 1,244        route         n/r       n/r      n/r        n/a       0      1,254,845    2026-12-25-closing-run
   3      0f07827 1,867 x 1,244        sign-off      +0.78     0        +0.051     n/a       0      1,254,846    2026-12-25-closing-run
   3      1ce5abd 1,867 x 1,244        global route  +0.30     0        +0.10 (b)  0         n/a    n/r          2026-12-25-closing-run
   3      1ce5abd 1,867 x 1,244        route         n/r       n/r      n/r        n/a       0      1,255,179    2026-12-25-closing-run
   3      1ce5abd 1,867 x 1,244        sign-off      +0.74     0        +0.101     n/a       0      1,255,179    2026-12-25-closing-run
   3      1ce5abd 1,867 x 1,244        release       +0.74     0        +0.101     n/a       0      1,255,179    2026-12-25-closing-run
   3      (e) b0  1,867 x 1,244        clock tree    n/r       n/r      n/r        n/a       n/a    1,247,664    2026-12-26-power-recovery
   3      (e) t1  1,867 x 1,244        clock tree    n/r       n/r      n/r        n/a       n/a    1,246,142    2026-12-26-power-recovery
   3      (e) t2  1,867 x 1,244        clock tree    n/r       n/r      n/r        n/a       n/a    1,246,858    2026-12-26-power-recovery
   3      ca3ce56 1,867 x 1,244        global route  +0.32     0        +0.10 (b)  0         n/a    1,254,960    2026-12-26-power-recovery
   3      ca3ce56 1,867 x 1,244        route         n/r       n/r      n/r        n/a       0      1,255,390    2026-12-26-power-recovery
   3      ca3ce56 1,867 x 1,244        sign-off (f)  +0.59     0        +0.099     n/a       0      1,255,820    2026-12-26-power-recovery
   3      e535f25 1,867 x 1,244        global route  +0.32     0        +0.10 (b)  0         n/a    1,254,960    2026-12-26-power-recovery
   3      e535f25 1,867 x 1,244        route         n/r       n/r      n/r        n/a       0      1,255,390    2026-12-26-power-recovery
   3      e535f25 1,867 x 1,244        sign-off      +0.59     0        +0.099     n/a       0      1,255,842    2026-12-26-power-recovery
   3      e535f25 1,867 x 1,244        release       +0.59     0        +0.099     n/a       0      1,255,842    2026-12-26-power-recovery
   3      74c67a6 1,867 x 1,244        global route  +0.13     0        +0.22 (b)  0         n/a    1,262,947    2026-12-27-repairs
   3      74c67a6 1,867 x 1,244        route (g)     +0.58     0        +0.01      n/a       0      1,263,290    2026-12-27-repairs
   3      ad4b757 1,867 x 1,244        global route  stopped   n/r      n/r        n/r       n/a    n/r          2026-12-27-repairs
   3      9a77f37 1,867 x 1,244        global route  +0.28     0        +0.23 (b)  0         n/a    1,262,649    2026-12-27-repairs
   3      9a77f37 1,867 x 1,244        route (g)     +0.46     0        +0.03      n/a       0      1,262,976    2026-12-27-repairs
   3      9a77f37 1,867 x 1,244        sign-off      +0.46     0        +0.099     n/a       0      1,263,560    2026-12-27-repairs
   =====  ======= ===================  ============  ========  =======  =========  ========  =====  ===========  ===========================

n/a: the stage has no such figure. n/r: not read from this run's reports.
Rows from 26b0fb2 on are the post-tree repair read by a timing session of
the database, one corner at a time, hold at the fast corner. (a) is the
routed database with the extraction held in the timer's memory, which
leaves out coupling capacitance and reads setup far better than sign-off.
(b) is the hold margin that the repair reached on the estimate. (c) is
``signoff run --only slack,electrical`` on the final layout of trial v1,
with the working tree of d207167 and the fitted wire model. The DRC
column of route rows counts the router's violations, that of the sign-off
row the kit's deck.
The clock-tree row is the stage report, which ORFS writes before the
project's own post-tree repair, so it shows the slack before that repair.
(d) marks the power trials a1, a2, b, c and their combination abc, run from
working trees on the placement of 87f30da (a1, a2, b) or on a placement of
their own (c, abc). Their clock-tree rows are read after the post-tree
repair, on the estimate at the slow corner without margin, and their area
is that of the cells and macros in the database.

(e) marks the trials of the fourth power attempt: b0 is the RTL of release
1.0 and t1 an earlier working tree of the flag-group change, each run to
the clock tree on the flow of 04571c3, and t2 is a clone of ca3ce56 run to
the clock tree. (f)
failed the electrical check on one buffer's load (run c13). The rows of
e535f25 are run c14, release 1.1; its route is that of c13.

(g) is the route before the ECO. The rows of 74c67a6 are trial t15, in
the working build, stopped in the ECO. The row of ad4b757 is run c15,
whose first global route stopped with GRT-0228. The rows of 9a77f37 are
run c16.

The BINS = 3 runs on the 1,851 x 1,234 um core were synthesized from the
working tree of commit 40b7308 while the DETECT best-bin write of cdda4ec was
being changed in ``rcb_screen``; that change alters no register outside the
DETECT records.
