Scan enable in the flow constraints
===================================

The flow swaps every plain flop for its scan twin after the first global placement and leaves ``scan_en`` free, so
that repair buffers its net and sees the shift paths. The sign-off modes hold it by case analysis.

Given only an input delay on ``core_clk``, the scan enable was timed at 1 ns against every SE pin::

   0* | ... | -1439.727 | -1439.7 | -3475364.5 | 5668 | g_range\[7\].u_bank.data\[5\]$_DFF_P_/SE

A multicycle of ten core cycles then moved the hold edge of the SE pins in ``mgmt_clk`` by nine management cycles::

   0 | ... | -80127.781 | -7127932.000 | u_ctl_port.ctl_rdata[15]$_DFFE_PP_/SE

The enable now gets ``set_max_delay 10000`` and ``set_min_delay 0`` from its port in the flow only, which is the shift
period in either clock.

=====================  ====================  ===================
scan enable timing     worst setup on SE     worst hold on SE
=====================  ====================  ===================
1 ns                   -1440 ps              met
multicycle 10 and 9    met                   -80128 ps
max 10 ns, min 0       met                   met
=====================  ====================  ===================

These runs were made on the bring-up netlist. The shift mode itself has not been timed.
