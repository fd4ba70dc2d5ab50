Scan shift through every chain
==============================

The own shift check (``scripts/scan_shift.py``) ran on the netlist written from the stitched placement of run scan-01
(``make scan-shift SCAN_DB=build/backend/scan.odb``): 17 chains, 12,736 flops, 815 shift cycles at 10 ns in Icarus,
with the kit's cell models (the RVT models renamed for the LVT and SLVT cells) and the project's macro models. It
checks each scan output in every cycle once the chain is full, and the state of every flop after the last edge,
counting the inversion at each SDFH stage::

   SCAN PASS
   scan_shift: 17 chains, 12736 flops, 815 shift cycles: pass

The same run with the second and third flops of chain 0 listed in each other's place (``make scan-shift-bad``, input
``tests/cases/scan_swap.awk``) fails as it should::

   SCAN flop 1 of scan_in[0] holds the wrong bit
   SCAN flop 2 of scan_in[0] holds the wrong bit
   SCAN FAIL 2 mismatches

Not yet run on the routed netlist; each run takes about two minutes.
