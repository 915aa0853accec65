.. ==============================================================
.. scan_shift.rst  Scan shift simulation through every chain
.. ==============================================================

=================================
Run record: scan shift simulation
=================================

1 Check
=======

``make scan-check`` runs ``tools/scan_shift.sh`` on the routed netlist of
the variant (``SCAN_NETLIST`` names another). The runner traces the chains
in the netlist with ``scripts/scan_chains.py``, from each ``scan_in`` port
through SI, QN and the next SI to its ``scan_out`` port, across the buffers,
inverters and assignments that the layout added. The tracer writes the scan
flop count and, for each chain, its length and number of inversions to a
chain file. It fails on a chain that breaks, forks or ends on the wrong
port, on a scan flop that no chain reaches, and on any flop left without
scan.

The bench ``tb/oncilla_utx_scan_tb.sv`` reads the chain file and holds
``scan_en`` and ``test_mode`` high, with ``clk`` at 10 ns. It first shifts
zeros for the longest chain plus 16 cycles and requires every ``scan_out``
to settle at the polarity that the netlist gives. It then shifts a
pseudo-random pattern into all sixteen chains at once for the longest chain
plus 128 cycles, and requires each output to repeat the pattern after
exactly the chain's length. It also requires the lengths to differ by at
most one and to add up to the scan flop count. The netlist runs from an
unknown start in four states with the kit's cell models and no delays.

The resets are held inactive in the bench, but they do not matter to the
shift. The reset synchronizers are ordinary scan flops on the chains, and with
``scan_en`` high every scan flop takes SI, so no reset path reaches a
register. In the placed netlist 3,713 clock gates take
``scan_en`` as their test enable and the ``cfg_clk`` gate takes
``test_mode``, so every register is clocked during the shift.

2 Pass on the placed netlist
============================

The check was run on the placed netlist of the base revision, after the
chains were stitched (``make scan-check SCAN_NETLIST=placed.v`` with the
build folder outside the repository). The netlist holds 25,757 scan flops
and no plain flop. Chains 0 to 12 hold 1,610 flops and shift their data
unchanged. Chains 13 to 15 hold 1,609 and invert it, as their odd count of
QN outputs requires.

::

   TRACE 25757 scan flops, 25757 on a chain, 0 plain flops
   SCAN chain  0: 1610 flops, non-inverting, flush 0, 129 pattern bits out after 1610 cycles, ok
   SCAN chain  1: 1610 flops, non-inverting, flush 0, 129 pattern bits out after 1610 cycles, ok
   SCAN chain  2: 1610 flops, non-inverting, flush 0, 129 pattern bits out after 1610 cycles, ok
   SCAN chain  3: 1610 flops, non-inverting, flush 0, 129 pattern bits out after 1610 cycles, ok
   SCAN chain  4: 1610 flops, non-inverting, flush 0, 129 pattern bits out after 1610 cycles, ok
   SCAN chain  5: 1610 flops, non-inverting, flush 0, 129 pattern bits out after 1610 cycles, ok
   SCAN chain  6: 1610 flops, non-inverting, flush 0, 129 pattern bits out after 1610 cycles, ok
   SCAN chain  7: 1610 flops, non-inverting, flush 0, 129 pattern bits out after 1610 cycles, ok
   SCAN chain  8: 1610 flops, non-inverting, flush 0, 129 pattern bits out after 1610 cycles, ok
   SCAN chain  9: 1610 flops, non-inverting, flush 0, 129 pattern bits out after 1610 cycles, ok
   SCAN chain 10: 1610 flops, non-inverting, flush 0, 129 pattern bits out after 1610 cycles, ok
   SCAN chain 11: 1610 flops, non-inverting, flush 0, 129 pattern bits out after 1610 cycles, ok
   SCAN chain 12: 1610 flops, non-inverting, flush 0, 129 pattern bits out after 1610 cycles, ok
   SCAN chain 13: 1609 flops, inverting, flush 1, 130 pattern bits out after 1609 cycles, ok
   SCAN chain 14: 1609 flops, inverting, flush 1, 130 pattern bits out after 1609 cycles, ok
   SCAN chain 15: 1609 flops, inverting, flush 1, 130 pattern bits out after 1609 cycles, ok
   SCAN 16 chains of 1609 to 1610 flops, 25757 of 25757 scan flops
   SCAN PASS 16 chains shifted 3364 cycles

3 Bad inputs
============

Two copies of the same netlist were broken on purpose. In the cut copy the
800th flop of chain 6 takes a constant on SI instead of the 799th flop's QN.
In the short copy the 800th flop of chain 14 takes a constant on SI and the
801st takes the 799th's QN, so chain 14 runs around one flop. Both runs
failed with exit 1, the tracer and the bench each for the expected reason:

::

   SCAN FAIL chain 6 broken after 799 flops at net \u_regs._0196_: 0 scan inputs, 0 scan outputs (nothing)
   SCAN chain  6: 799 flops traced to a break, inverting, flush 1, 461 bits wrong from cycle 800, pattern not found, FAIL
   SCAN FAIL chain 6 not traced to scan_out; chain 6 pattern not found; chain lengths 799 to 1610; 24946 of 25757 scan flops on the chains

   SCAN FAIL 1 scan flops on no chain, first \u_buffer.macro_wdata[490]$_DFFE_PP_
   SCAN chain 14: 1608 flops, non-inverting, flush 0, 131 pattern bits out after 1608 cycles, ok
   SCAN FAIL chain lengths 1608 to 1610; 25756 of 25757 scan flops on the chains

In the short copy chain 14 itself shifts correctly over its 1,608 flops,
so only the balance and the flop count fail, which is what a flop missed by
the stitch looks like. The bench was also run alone on the good netlist
with a chain file that made chain 2 one flop longer and gave chain 3 the
wrong polarity. Both chains failed the flush and the pattern:

::

   SCAN FAIL chain 2 flushes to 0, polarity 1 expected; chain 2 pattern out after 1610 cycles; chain 3 flushes to 0, polarity 1 expected; chain 3 pattern out after 1610 cycles; chain lengths 1609 to 1611; 25758 of 25757 scan flops on the chains

A copy of the bench with its watchdog cut to ten cycles ended with
``SCAN FAIL watchdog`` and exit 1.

4 Run times
===========

The table gives the run times on 4 threads. The trace was timed on its own.
The simulation time is whole seconds as the runner reports it, build
included, and the total is the wall time of the runner.

==================  ======  =========  ==============  =========  ===========
Netlist             Result  Trace (s)  Simulation (s)  Total (s)  Memory (MB)
==================  ======  =========  ==============  =========  ===========
placed, base        pass    3.0        3               5.6        557
cut chain 6         fail    2.8        2               4.8        555
short chain 14      fail    2.8        2               4.6        556
==================  ======  =========  ==============  =========  ===========

5 Limits
========

The cells run without delays, so the check proves the connection and order
of the chains and says nothing about hold in the shift, which is left to
timing. Because every clock buffer and gate then costs no time, a small
case with a clock gate and thirty buffers in the clock of the middle one of
three chained flops was run first. The middle flop took its neighbour's old
value, so a deep clock tree in the routed netlist does not pass data
through two flops in one edge. Capture (``scan_en`` low with
``test_mode`` high) is not simulated. The routed netlist does not exist yet
and has not been run. The bench has not been tried in Verilator.

Clock inverters on a chain
==========================

On the routed netlist of run 9 the check failed on chain 10:

::

   SCAN FAIL chain 10 broken after 1309 flops at net \u_back._00304_:
        0 scan inputs, 0 scan outputs (nothing)
   SCAN chain 10: ... pattern out inverted after 1610 cycles, FAIL

The routed repair had buffered that flop's output with a clock inverter
(``CKINVDCx16``), which neither tracer took for an inverter. The simulation
found the whole chain of 1,610 flops, inverted against the traced polarity.
Both tracers now take ``CKINV`` cells as inverters, and the check passes on
that netlist. The floorplan check failed on the same chain for the same
reason, and passes too.
