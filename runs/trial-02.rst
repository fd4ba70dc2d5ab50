Trial trial-02: recovery measures at the tree stage and on the global route
===========================================================================

The second trial took release 1.2's synthesis, floorplan and grid and ran placement, the tree stage and the
routing stage up to its repair on the global routes, on eight threads (cores 0 to 7), from the working tree between
commits 904f71c and fd08335. It carried every measure of the first trial but the register move, the tree stage's
model measured on trial-01's tree with two trims, and power recovery on the global routes down to 25 ps of setup. The
closing run signoff-14 (commit 15293d7) takes the same placement and is listed beside it at the tree stage and on the
global route. Its tree stage keeps the best of the three balance passes, and its routing stage has no power
recovery.

Power on the global routes is the estimate of ``scripts/trial_power.tcl``, the workload's activity of release 1.2's
sign-off run at TT on the global-route parasitics, which read release 1.2's own global route at 29.22 mW against
29.43 mW at sign-off. The insertion and skew are those of ``scripts/clock_report.tcl`` on the guides
(``CLOCK_PARASITICS=global_route``).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - trial-02
     - signoff-14
   * - hold buffers of placement
     - 99
     - 99
     - 99
   * - tree stage: delay stages
     - 465
     - 162
     - 160
   * - tree stage: sinks at SS
     - 328.8 to 361.1 ps
     - 318.1 to 371.6 ps (second trim)
     - 317.3 to 363.0 ps (balance kept)
   * - tree stage: hold endpoints and buffers
     - 2,613 and 4,822
     - 867 and 234
     - 894 and 250
   * - tree stage: scan hops within a leaf, between leaves of a tap, between taps (release 1.2: its own order on the new tree)
     - 5,410, 4,307, 3,482
     - 11,453, 1,397, 349
     - 11,453, 1,397, 349
   * - global route: overflow
     - 0
     - 0
     - 0
   * - global route: setup at SS before and after repair
     - -3.8 and +16.3 ps
     - -12.1 and +6.4 ps
     - +8.4 and +12.5 ps
   * - global route: hold at FF after repair
     - +12.5 ps
     - +15.0 ps
     - +15.0 ps
   * - global route: hold buffers of the repair
     - 405
     - 4
     - 284
   * - global route: cells resized by power recovery
     -
     - 20,230
     -
   * - global route: cell power, estimate
     - 29.22 mW
     - 26.25 mW
     - 26.87 mW
   * - global route: insertion and skew at SS
     - 363.6 and 46.6 ps
     -
     - 363.0 and 45.4 ps
   * - global route: insertion and skew at FF
     - 269.9 and 46.6 ps
     -
     - 266.5 and 54.1 ps

Scan shift passes on signoff-14's global route with its chains in the order of the tree (``make scan-shift``,
17 chains, 13,306 flops, 850 shift cycles).

The scan order and the kit's hold buffers took the tree stage's hold repair from 4,822 buffers to 234 and 250. The
hold-buffer delay stages and the LVT taps took the estimated cell power on the global route from 29.22 to 26.87 mW,
2.35 mW, against 2.7 mW in the budget for these three measures. The ECO stage's balance and hold repair come after this point.

Power recovery saved a further 0.61 mW of estimate, 0.35 mW of it in the registers, but ran 35 minutes and left
setup at +6.4 ps at SS against the 25 ps that it was given, below the 15 ps floor. It is not in the flow
(specification, section Recovery budget).

The two trims of the tree stage overshot in trial-02: taps 10 to 15 ps early after the balance landed up to 15 ps
late after the first trim and early again after the second. Signoff-14 keeps the balance, whose trims overshot in
the same way.

Not checked
-----------

Trial-02's clock was not reported on its guides, since its tree was superseded by signoff-14's. The estimate counts
hold buffers by the repair's instance names and is not the floorplan note's count.
