.. ==============================================================
.. fourstate.rst  Four-state check of the control outputs
.. ==============================================================

====================================
Run record: four-state reset check
====================================

The four-state run (``tools/fourstate.sh``, bench
``tb/oncilla_utx_xcheck_tb.sv``) starts every register and memory unknown,
holds both resets for their minimum length, passes one record and checks
for 200 cycles that no handshake or status output is unknown.

Its first run, on the working tree before commit 51bb990, failed:

::

   XCHECK unknown control output at cycle 41: in_tready 1 out_tvalid 0 aw 0 w 0 b 0 ar 0 r 0 busy x irq 0
   XCHECK FAIL 188 cycles with an unknown control output

A probe showed every core-side part of ``sts_busy`` known and
``TABLE_BUSY`` unknown. The tree of that moment held a change to the table
arbiter, made for the cancel race, that kept its done flag out of the core
reset. The arbiter now returns to idle during reset once the register block
has dropped its request, which gives the flag a known value. On
commit 51bb990 the check passes on the RTL and on the synthesized netlist
(kit cell models, no delays):

::

   XCHECK PASS no control output unknown in 200 cycles after reset

The final routed netlist has not been run yet.
