Run signoff-14: closing run of the recovery
===========================================

The closing run of the recovery after release 1.2 ran ``make signoff NUM_CORES=8 CPUS=7-14 SIGNOFF_JOBS=8`` in a
clone at commit 15293d7 with release 1.2's synthesis, floorplan and grid and trial-02's placement and scan stage,
whose inputs are unchanged at that commit. It carries the scan order by clock tap, hold-buffer delay chains at the
tree stage with the best balance pass kept, LVT taps, the kit's hold buffers in hold repair with 15 ps of setup kept,
and the ECO stage's setup margin of 18 ps. Its routing stage was started once with power recovery and stopped, and
then ran again from the tree stage's database without it.

The build
---------

==================================  ==============  ==========================================================
stage                               time            result
==================================  ==============  ==========================================================
clock tree                          05:08 to 05:15  94 taps with LVT cells; balance kept (spread 21.5 ps,
                                                    trims 26.8 and 24.2 ps); 160 delay stages; hold repair
                                                    894 endpoints, 250 buffers; setup +7.2 ps at SS
routing                             05:32 to 06:14  global route overflow 0; setup +8.4 and +12.5 ps at SS
                                                    before and after repair; 90 and 194 hold buffers;
                                                    detailed route to 1 marker in 36.7 minutes
marker route and fill               06:14 to 06:31  second route to 0 markers; no antenna violation
ECO                                 06:32 to 07:12  balance on the extraction: sinks 295.2 to 358.3 ps at SS,
                                                    target 358.3 ps, chains at 1.004 of nominal, 139 of 145
                                                    taps trimmed, 166 stages laid; 167 and 235 hold buffers;
                                                    1,201 nets rerouted; incremental route stopped with
                                                    DRT-1231 (markers 1,801, 76), and its second route
                                                    stalled at 69 markers
ECO resume                          07:12 to 07:28  69 markers and 1 pin without access: 70 nets rerouted,
                                                    markers 476, 36, 30, 2, 2, 0
hold pass                           07:29 to 07:49  2 hold buffers; markers 31, 0
finish, GDS                         07:49 to 07:52
sign-off                            from 07:52      see below
==================================  ==============  ==========================================================

::

   repaired func  slow setup WNS    13.1 ps  hold WNS    23.6 ps
   repaired func  fast setup WNS   221.2 ps  hold WNS     8.0 ps
   repaired shift slow setup WNS    24.9 ps  hold WNS    36.1 ps
   repaired shift fast setup WNS   337.4 ps  hold WNS    14.1 ps

Recovery figures
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - signoff-14
   * - repair buffers by the floorplan note's count
     - 17,209
     - 10,305
   * - hold buffers by the floorplan note's count
     - 8,509
     - 1,619
   * - placement, slew, wire, port buffers (``place``, ``load_slew``, ``wire``, ``input`` and ``output``)
     - 6,778, 1,256, 351, 247, 68
     - 6,778, 1,255, 338, 247, 68
   * - delay stages after the ECO stage
     - 643
     - 326
   * - clock insertion and skew at SS, own check
     - 364.5 and 36.2 ps
     - 378.5 and 65.5 ps
   * - clock insertion and skew at FF, own check
     - 273.5 and 48.2 ps
     - 269.9 and 60.2 ps

The clock insertion broke the figure kept from release 1.2. The latest sinks are range bank 7's data registers,
whose tap the ECO stage's trim gave one SLVT HB2xp67 in front of its tap buffer::

   252.0 ^ clkbuf_feed_119_2/Y (BUFx16f_ASAP7_75t_SL)
    61.7  313.7 ^ clkbuf_delay_eco_79/Y (HB2xp67_ASAP7_75t_SL)
    29.4  343.1 ^ clkbuf_tap_119/Y (BUFx16f_ASAP7_75t_SL)
    34.5  377.6 ^ g_range[7].u_bank.u_data_gate.u_icg_clone_12/GCLK (ICGx5_ASAP7_75t_SL)
          378.5 ^ g_range[7].u_bank.bank_data[35]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_R)

The trim counted that stage at 36.6 ps, the delay of an HB2xp67 driving a BUFx6f, but it drives the tap buffer's
large input over the wire to it and reads 61.7 ps on the extraction. The trim now lays BUFx6f stages only, as in
release 1.2 (``flow/clock_balance.tcl``, after this run), which a later build has to confirm.

Sign-off
--------

Sign-off's power item reads 129.95 mW on the workload at TT against 132.36 mW in release 1.2, with 27.02 mW of
cells against 29.43 mW, and 102.9 mW of macros unchanged.

The other sign-off items had not ended when the session stopped, and the build was lost with the machine, so the
verdict, the timing and electrical figures and the record comparison of this run are not recorded.

Not checked
-----------

The stages before the tree stage came from trial-02's build and not from this run. The fix of the ECO stage's trim
has not run.
