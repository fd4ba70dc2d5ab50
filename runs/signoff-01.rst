First sign-off runs on routed layouts
=====================================

Two runs of the sign-off command were made on routed layouts, each on a copy of the database, GDS and synthesized
netlist so that later flow runs could not change them under it.

- signoff-01: ``signoff run signoff/sav.toml -D flow=build/snap-01 -D backend=build/snap-01`` on the layout of run
  route-01b (placement flow-02, before the per-bank stations). All checks were started; the run was stopped after
  an hour, before its clock, constraint, power and IR checks, to free the machine for a CI run, so the checks below
  are the ones it finished.
- signoff-02: ``--only timing,crossings,structure,equiv`` and ``--only rtl,size,antenna`` on the layout of run
  route-02 (commit 89fa757, the current RTL), with the scan port constraints of the following commit.

Results
-------

==============  ====================================================  ============================================
check           signoff-01 (route-01b)                                signoff-02 (route-02)
==============  ====================================================  ============================================
lock, design    pass                                                  not run
bench           pass, 595 verdicts per 1,000 cycles                   not run
coverage        pass, 99.4% lines, 99.1% branches                     not run
mutants         pass, 28 of 30 and 16 of 20                           not run
gatesim         pass on synthesized and final netlists                not run
size            pass, 49,123 logic cells                              pass
structure       pass                                                  pass
equiv           pass                                                  pass
rtl             fail: the layout predates the per-bank stations       fail: 6,233 registers unmatched, see below
placement       pass                                                  not run
grid            pass                                                  not run
antenna         pass (the kit has no antenna rules)                   pass
lvs             pass (metal and vias traced to every pin)             not run
drc             pass (167,386 markers in the rules that stock         not run
                blocks break too, on 250 of 1,248 windows)
crossings       fail: scan_out[16] timed on core_clk                  pass, after the scan port fix
parasitics      pass                                                  pass
corners         pass                                                  pass
slack           setup -16.8 ps SS, hold -30.4 ps SS                   setup -15.9 ps SS (one endpoint), hold
                                                                      -34.9 ps SS and -23.9 ps FF
electrical      99 slew pins over, 18 ports without a buffer          103 slew pins over, 85 ports without a buffer
sdc             not reached                                           pass
constrained     not reached                                           pass
exceptions      not reached                                           pass
clocks          not reached                                           fail: clock-pin slew 149.6 ps at TT (288
                                                                      pins), one port register 51 ps off the
                                                                      mean; mean arrival 428 ps, skew 122 ps at SS
==============  ====================================================  ============================================

The lines of the command for the current layout::

   fail setup/func/SS: -0.015938 ns (at least 0), g_lane[1].u_lane.g_context[1].state[0]$_DFF_P_/QN to g_lane[1].u_lane.g_context[5].u_payload_gate.u_icg/ENA; 1 of 30258 endpoints miss
   fail hold/func/SS: -0.034896 ns (at least 0), scan_in[12] to g_host[7].u_bank.bank_data[188]$_DFF_P_/SI; 8 of 30256 endpoints miss
   fail port_buffers: 85 ports meet logic with no buffer or pad between: ctl_req, lease_data[11], ...

Diagnosis and next steps
------------------------

The crossing fault was in the constraints: chain 16 holds ``mgmt_clk`` flops, but its ports were timed on
``core_clk``, so the command read ``scan_out[16]`` as an unsynchronized crossing (and timed it at -2.2 ns in shift
mode). Each chain's ports now take their own clock, and the check passes.

The port buffers are missing because the flow runs no port buffering; placement needs ``buffer_ports`` (and
``insert_buffer`` for inputs under case analysis). The hold misses at the scan inputs come from the same cause, since
``scan_in`` drives the first flop of each chain directly. The remaining setup miss and the slew misses are the work of
the ECO stage, whose detailed route diverged in run eco-01.

The rtl check cannot match about half of the registers, although equiv (final against synthesized netlist) and
gatesim pass, which points at the matching rather than the logic: 378 RTL registers have no partner in the
netlist (bits that synthesis removed or merged). Keeping register names through synthesis, as the command's help
recommends, is the next step.

Not judged on the current layout: routing, macros, power, ir, goals and record.
