Trial trial-01: recovery measures at placement and at the tree stage
===================================================================

The first trial of the recovery after release 1.2 took release 1.2's synthesis, floorplan and grid and ran placement
and the tree stage with every measure of the first budget (specification, section Recovery budget): the verdict
output registers moved to their pins, the scan chains stitched again in the order of the tree, delay chains of SLVT
hold buffers, LVT tap buffers, leaves and clones below taps that need 15 ps or more, and the kit's RVT hold buffers
let into hold repair. It ran on four threads (cores 8 to 11) from the working tree after commit de174ce. The routing
stage was not reached, since it was started without its thread count and stopped at once.

Results
-------

.. list-table:: Tree stage, release 1.2 against trial-01
   :header-rows: 1

   * - figure
     - release 1.2
     - trial-01
   * - setup WNS at SS after repair, placement parasitics
     - +1.3 ps
     - -66.0 ps (1,631 ps TNS, 32 endpoints)
   * - spread of the taps' latest arrivals after balance and trim
     - 9.7 and 10.8 ps
     - 30.0 and 36.1 ps
   * - sinks at SS after trim
     - 328.8 to 361.1 ps
     - 320.4 to 378.9 ps
   * - delay stages
     - 465
     - 228
   * - taps with LVT buffers, leaves and clones
     - 0
     - 135
   * - hold endpoints and buffers of the tree stage's repair
     - 2,613 and 4,822
     - 832 and 870
   * - scan hops within a leaf, between leaves of a tap, between taps
     - 5,440, 4,274, 3,485
     - 11,454, 1,385, 360
   * - wire between scan flops
     - 40,223 um
     - 49,612 um

The scan order and the hold buffers did what run measure-01 predicted. Hops between taps fell from 3,485 to 360 and
the tree stage's hold repair from 4,822 buffers to 870.

The register move failed. Placement left setup at -17.5 ps and the tree stage at -66.0 ps, every violating endpoint
a D pin of a moved ``verdict_data`` register, as in this path at placement::

   500.0  500.0 v input external delay
    10.6  510.6 v verdict_ready (in)
    71.8  605.4 v place23195/Y (BUFx12f_ASAP7_75t_SL)
    85.8  691.2 v _74776_/Y (OA21x2_ASAP7_75t_SL)
    36.0  788.5 ^ _74870_/Y (AOI211x1_ASAP7_75t_SL)
   112.6  942.6 ^ wire23535/Y (BUFx12f_ASAP7_75t_SL)
           945.7 ^ u_verdict_egress.verdict_data[4]$_SDFFE_PN0P_/D
   -17.5   slack (VIOLATED)

The skid mux and its ``verdict_ready`` enable stay in the spine, so the input path runs from the east edge to the
spine and back, and the wire only changed sides. The move is dropped (specification, section Pins).

The balance overshot. Its model took the hold buffers at 26 to 62 ps, where the tree measured 21 to 55 ps for a
hold buffer driving another and 33 to 66 ps for one driving the tap buffer, and the one trim chose each chain again
on the same model, which widened the spread rather than closing it. The model now depends on the stage's load and
the trims take each tap's measured error (specification, section Balancing).

Not checked
-----------

The routing stage and its global route were not run. Setup and hold on the routed wires, the insertion by the own
clock check, overflow and scan shift on the new chains were not measured on this trial.
